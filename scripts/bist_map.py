"""BIST map of the engine's macros: instance, placement, March engine, APB fail bit and share of the run."""

import argparse
import hashlib
import os
import re
import sys
import textwrap

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--partition-db", default="build/tfe_partition/6_final.odb")
parser.add_argument("--engine-db", default="build/tfe_engine/6_final.odb")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--bench-log", default="build/signoff/tfe_engine/bench/run.test=bist.log",
                    help="log of the engine bench's BIST run")
parser.add_argument("--inject-log", default="build/checks/bist_inject/none.log",
                    help="log of the injection bench's run without a fault")
parser.add_argument("--output", default="doc/bist_map.rst")
args = parser.parse_args()

PARTITION_MASTER = "tfe_partition"
MACRO_NAME = re.compile(r"fake(?:ram7|ram|regfile)_(\d+)x(\d+)$")

# March operations per row, from the March engines: March C- is 10N, and the PEND register files get a mask
# element of two writes and two reads per row.
MARCH_OPERATIONS = 10
MASK_OPERATIONS = 4


def stop(message):
    print(f"bist_map: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    return open(path).read()


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def load(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def figures(path, names):
    text = read(path)
    values = {}
    for name in names:
        match = re.search(rf"^FIGURE {name} (-?\d+)$", text, re.M)
        if not match:
            stop(f"{path} has no FIGURE {name}")
        values[name] = int(match.group(1))
    return values


# Sizes from the package
package = read(os.path.join(args.rtl, "tfe_pkg.sv"))
sizes = {}
for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", package):
    sizes[name] = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(sizes))
for name in ("CLIENTS", "PARTITIONS", "LVS_MACROS", "SUB_MACROS", "PEND_MACROS", "ORD_MACROS", "MACROS"):
    if name not in sizes:
        stop(f"tfe_pkg.sv defines no {name}")

# Fail bit order of the partition, least significant group first
partition_rtl = re.sub(r"//[^\n]*", "", read(os.path.join(args.rtl, "partition", "tfe_partition.sv")))
concatenation = re.search(r"bist_fail\s*<=\s*\{([^}]*)\}\s*;", partition_rtl)
if not concatenation:
    stop("tfe_partition.sv has no concatenation that drives bist_fail")
groups = [name.strip() for name in concatenation.group(1).split(",")][::-1]
group_sizes = {"lvs_fail": "LVS_MACROS", "sub_fail": "SUB_MACROS", "pend_fail": "PEND_MACROS",
               "ord_fail": "ORD_MACROS"}
if sorted(groups) != sorted(group_sizes):
    stop(f"bist_fail is built from {groups}, expected {sorted(group_sizes)}")
group_base = {}
base = 0
for group in groups:
    group_base[group] = base
    base += sizes[group_sizes[group]]
if base != sizes["MACROS"]:
    stop(f"bist_fail groups add up to {base} bits, MACROS is {sizes['MACROS']}")

# Each macro's place in its group, from the generate names of its instance path
MEMORIES = (
    (re.compile(r"^u_store\.g_bank\[(\d+)\]\."), "lvs_fail", "LVS bank {0}", lambda match: int(match.group(1))),
    (re.compile(r"^u_flags\.g_sub\[(\d+)\]\."), "sub_fail", "SUB {0}", lambda match: int(match.group(1))),
    (re.compile(r"^u_flags\.g_set\[(\d+)\]\.g_bank\[(\d+)\]\."), "pend_fail", "PEND bank {0}",
     lambda match: 4 * int(match.group(1)) + int(match.group(2))),
    (re.compile(r"^u_lists\.g_macro\[(\d+)\]\."), "ord_fail", "ORD {0}", lambda match: int(match.group(1))),
)

# Register map
interface = read(args.interface)
addresses = {}
for address, name in re.findall(r"\*\s+-\s+(0x[0-9A-Fa-f]+)(?:\s*\+\s*4\w)?\s*\n\s+-\s+([A-Z_]+)", interface):
    addresses[name] = int(address, 16)
for name in ("STATUS", "BIST_CONTROL", "BIST_FAIL_TOP", "BIST_FAIL_PART"):
    if name not in addresses:
        stop(f"the register table has no {name}")

# Bit fields of BIST_FAIL_PART at this CLIENTS, as the interface description gives them
field = r"\s*\n\s+-\s+\[(\d+)(?::(\d+))?\]"
row = re.search(rf"\*\s+-\s+{sizes['CLIENTS']}{field}{field}{field}{field}\s*\n\s+-\s+(\d+)", interface)
if not row:
    stop(f"the BIST_FAIL_PART bit table has no row for {sizes['CLIENTS']} clients")
documented = {}
for index, group in enumerate(("lvs_fail", "sub_fail", "pend_fail", "ord_fail")):
    high, low = row.group(2 * index + 1), row.group(2 * index + 2)
    documented[group] = (int(low if low is not None else high), int(high))
for group in groups:
    expected = (group_base[group], group_base[group] + sizes[group_sizes[group]] - 1)
    if documented[group] != expected:
        stop(f"{group} is bits {expected[1]}:{expected[0]} in the RTL, {documented[group][1]}:{documented[group][0]} "
             "in the interface description")

# Partition macros, in partition coordinates
partition = load(args.partition_db)
die = partition.getDieArea()
partition_macros = []
for inst in partition.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = plain(inst.getName())
    for pattern, group, label, place in MEMORIES:
        match = pattern.match(name)
        if match:
            break
    else:
        stop(f"partition macro {name} belongs to no BIST group")
    index = place(match)
    if index >= sizes[group_sizes[group]]:
        stop(f"partition macro {name} is number {index} of {group}, which has {sizes[group_sizes[group]]}")
    box = inst.getBBox()
    partition_macros.append({
        "path": name, "master": master.getName(), "orient": inst.getOrient(), "memory": label.format(index),
        "bit": group_base[group] + index, "box": (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                  box.xMax() - die.xMin(), box.yMax() - die.yMin()),
    })
partition_macros.sort(key=lambda macro: macro["bit"])
if [macro["bit"] for macro in partition_macros] != list(range(sizes["MACROS"])):
    stop(f"partition has fail bits {[macro['bit'] for macro in partition_macros]}, expected 0 to {sizes['MACROS'] - 1}")

# Orientations as mirror pairs (about the y axis, about the x axis)
MIRRORS = {"R0": (0, 0), "MY": (1, 0), "MX": (0, 1), "R180": (1, 1)}
ORIENTS = {value: key for key, value in MIRRORS.items()}


def combine(outer, inner):
    if outer not in MIRRORS or inner not in MIRRORS:
        stop(f"orientation {outer} or {inner} is not handled")
    return ORIENTS[(MIRRORS[outer][0] ^ MIRRORS[inner][0], MIRRORS[outer][1] ^ MIRRORS[inner][1])]


def place(box, location, orient, width, height):
    x_min, y_min, x_max, y_max = box
    mirror_y, mirror_x = MIRRORS[orient]
    if mirror_y:
        x_min, x_max = width - x_max, width - x_min
    if mirror_x:
        y_min, y_max = height - y_max, height - y_min
    return location[0] + x_min, location[1] + y_min


# Engine placement
engine = load(args.engine_db)
engine_die = engine.getDieArea()
spine_x = (engine_die.xMin() + engine_die.xMax()) / 2
rows = []
partitions = {}
for inst in engine.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = plain(inst.getName())
    if master.getName() == PARTITION_MASTER:
        match = re.match(r"^u_part(\d+)$", name)
        if not match:
            stop(f"partition instance {name} is not named u_partN")
        partitions[int(match.group(1))] = inst
        continue
    match = re.match(r"^u_directory\.g_way\[(\d+)\]\.", name)
    if not match:
        stop(f"engine macro {name} is neither a partition nor a directory way")
    way = int(match.group(1))
    rows.append({
        "path": name, "master": master.getName(), "unit": "directory", "side": "spine",
        "memory": f"directory way {way}", "x": microns(inst.getLocation()[0], engine),
        "y": microns(inst.getLocation()[1], engine), "orient": inst.getOrient(), "engine": "u_directory.u_march",
        "bit": way, "register": "BIST_FAIL_TOP", "address": addresses["BIST_FAIL_TOP"],
    })
rows.sort(key=lambda row: row["bit"])
if sorted(partitions) != list(range(sizes["PARTITIONS"])):
    stop(f"engine has partitions {sorted(partitions)}, expected 0 to {sizes['PARTITIONS'] - 1}")

for number in sorted(partitions):
    inst = partitions[number]
    master = inst.getMaster()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        stop(f"{PARTITION_MASTER} is {master.getWidth()} x {master.getHeight()} in the engine, "
             f"{die.dx()} x {die.dy()} in the partition database")
    box = inst.getBBox()
    side = "west" if (box.xMin() + box.xMax()) / 2 < spine_x else "east"
    for macro in partition_macros:
        x, y = place(macro["box"], inst.getLocation(), inst.getOrient(), master.getWidth(), master.getHeight())
        rows.append({
            "path": f"u_part{number}.{macro['path']}", "master": macro["master"], "unit": f"u_part{number}",
            "side": side, "memory": macro["memory"], "x": microns(x, engine), "y": microns(y, engine),
            "orient": combine(inst.getOrient(), macro["orient"]), "engine": f"u_part{number}.u_march",
            "bit": macro["bit"], "register": f"BIST_FAIL_PART[{number}]",
            "address": addresses["BIST_FAIL_PART"] + 4 * number,
        })

total = 2 + sizes["PARTITIONS"] * sizes["MACROS"]
if len(rows) != total:
    stop(f"{len(rows)} macros found, expected {total}")

# Run figures
bench = figures(args.bench_log, ["bist_cycles"])
steps = figures(args.inject_log, [
    "bist_start_to_done_cycles", "bist_start_to_service_cycles", "bist_drain_cycles", "bist_settle_cycles",
    "bist_run_cycles", "bist_exit_cycles", "bist_init_cycles", "bist_partition_march_cycles",
    "bist_directory_march_cycles",
])
if "RESULT PASS" not in read(args.inject_log):
    stop(f"{args.inject_log} is not a passing run")


# Macros that a passing injection run found at their own fail bit, from every log beside the run without a fault
checked = set()
folder = os.path.dirname(args.inject_log) or "."
for name in sorted(os.listdir(folder)):
    if not name.endswith(".log"):
        continue
    text = open(os.path.join(folder, name)).read()
    injected = re.search(r"^inject: (\S+) row \d+ column \d+ stuck at \d, (\S+)$", text, re.M)
    result = re.search(r"^RESULT PASS bist_inject: (\S+) reads fail", text, re.M)
    if injected and result and injected.group(1) == result.group(1):
        checked.add(injected.group(2))


def access_cycles(master, partition_rows):
    match = MACRO_NAME.search(master)
    if not match:
        stop(f"macro {master} has no size in its name")
    depth = int(match.group(1))
    cycles = MARCH_OPERATIONS * min(depth, partition_rows)
    if master.startswith("fakeregfile"):
        cycles += MASK_OPERATIONS * depth
    return cycles


for row in rows:
    row["checked"] = "yes" if row["path"] in checked else "no"
    if row["unit"] == "directory":
        row["access"] = access_cycles(row["master"], 2048)
        row["run"] = steps["bist_directory_march_cycles"]
    else:
        row["access"] = access_cycles(row["master"], 256)
        row["run"] = steps["bist_partition_march_cycles"]

# Document
masters = {}
for row in rows:
    masters.setdefault(row["master"], []).append(row)


WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five"}


def count(value):
    return f"{value:,}"


lines = [
    ".. Generated by scripts/bist_map.py (make bist-map) from tfe_partition/6_final.odb sha256 "
    f"{digest(args.partition_db)}",
    f"   and tfe_engine/6_final.odb sha256 {digest(args.engine_db)}, the RTL, the register map and the logs of two",
    "   bench runs. Do not edit.",
    "",
    "Sumbing-TFE BIST map",
    "====================",
    "",
    f"Sumbing-TFE has {total} SRAM macros under memory BIST: {sizes['MACROS']} in each of the "
    f"{sizes['PARTITIONS']} partitions and the two directory ways in the spine. Each partition has its own March "
    "engine (``u_partN.u_march``) that drives all of its macros from one address generator, and the directory has "
    "one more (``u_directory.u_march``). The core starts every engine in the same cycle, so the 2,048-row directory "
    "sets the length of the run. Every macro has a sticky fail bit that the host reads over APB once the run is done.",
    "",
    "Programming sequence",
    "--------------------",
    "",
    "The host runs BIST with one write and then polls. The cycle counts are core cycles of 943 ps, measured on an idle "
    "engine in the injection bench (``make check-bist-inject``, the run without a fault). The engine bench's own BIST "
    f"run measures {count(bench['bist_cycles'])} cycles from its START write to the poll that sees "
    "``STATUS.bist_done``, which differs from the figure below only by where the APB polls fall.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 12 30 42 16",
    "",
    "   * - Step",
    "     - Host access",
    "     - Engine",
    "     - Cycles",
    "   * - Enter",
    f"     - Write 1 to ``BIST_CONTROL.START`` (0x{addresses['BIST_CONTROL']:03X}) while ``STATUS.bist_busy`` is 0",
    "     - DRAIN: the feed stops, and the engine waits for the lookup pipeline, the pair stations and any "
    "subscription request or flush, then 32 cycles",
    f"     - {count(steps['bist_drain_cycles'])}",
    "   * - Start",
    "     - None",
    "     - SETTLE: ``bist_enable`` rises and the macro muxes switch, then ``bist_start`` pulses to every engine",
    f"     - {count(steps['bist_settle_cycles'])}",
    "   * - Poll",
    f"     - Read ``STATUS`` (0x{addresses['STATUS']:03X}) until ``bist_done`` [2] is 1. ``bist_state`` [6:4] "
    "reads 3 meanwhile",
    f"     - RUN: the partitions' March ends after {count(steps['bist_partition_march_cycles'])} cycles and the "
    f"directory's after {count(steps['bist_directory_march_cycles'])}",
    f"     - {count(steps['bist_run_cycles'])}",
    "   * - Read",
    f"     - Read ``BIST_FAIL_TOP`` (0x{addresses['BIST_FAIL_TOP']:03X}) and ``BIST_FAIL_PART[0]`` to ``[7]`` "
    f"(0x{addresses['BIST_FAIL_PART']:03X} to 0x{addresses['BIST_FAIL_PART'] + 4 * (sizes['PARTITIONS'] - 1):03X})."
    " ``STATUS.bist_fail_any`` [3] is their OR",
    "     - EXIT: ``bist_enable`` falls 8 cycles after the last done, and INIT starts 8 cycles later",
    f"     - {count(steps['bist_exit_cycles'])}",
    "   * - Exit",
    "     - Read ``STATUS`` until ``bist_busy`` [1] is 0, then reload the directory and the subscriptions",
    "     - INIT: directory sweep and partition initialization, then back in service",
    f"     - {count(steps['bist_init_cycles'])}",
    "",
    f"From the START write, ``STATUS.bist_done`` was seen after {count(steps['bist_start_to_done_cycles'])} cycles "
    f"and the engine was back in service after {count(steps['bist_start_to_service_cycles'])}. The fail registers "
    "can be read as soon as ``bist_done`` is 1, because the core serves them during EXIT and INIT. They hold their "
    "values until the next START.",
    "",
    "Macro types",
    "-----------",
    "",
    f"The engine uses {WORDS.get(len(masters), len(masters))} macro types. "
    "A macro's share of the run is the number of cycles in which its engine accesses it. A partition's 256-row macros "
    f"take the {MARCH_OPERATIONS} operations of March C- on every row. Its 128-row PEND register files take part while "
    f"the address is below 128 and get {MASK_OPERATIONS} more operations per row for the bit mask. The two directory "
    "ways run March C- side by side.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 24 24 10 26 16",
    "",
    "   * - Macro",
    "     - Memories",
    "     - Count",
    "     - Access cycles",
    "     - Engine run (cycles)",
]
for master in sorted(masters):
    group = masters[master]
    memories = sorted({re.sub(r" \d+$", "", row["memory"]) for row in group})
    engines = "directory" if group[0]["unit"] == "directory" else "partition"
    lines += [
        f"   * - ``{master}``",
        f"     - {', '.join(memories)}",
        f"     - {len(group)}",
        f"     - {count(group[0]['access'])}",
        f"     - {count(group[0]['run'])} ({engines})",
    ]
lines += [
    "",
    "Map",
    "---",
    "",
    "Paths are flat instance paths in the engine. The position is the lower-left corner of the placed macro in the "
    "engine's coordinates, in um, and the orientation is the macro's in the engine, which combines the partition's "
    "placement (R0 on the west side, MY on the east) with the macro's own. The fail bit is bit *Bit* of the "
    "register at *Address*, and it is also the macro's index in its engine. *Access* is the macro's share of the run "
    "and *Run* the length of its engine's March, both in cycles.",
    "",
    ".. csv-table::",
    "   :header: Instance, Macro, Memory, Partition, Side, X, Y, Orient, Engine, Bit, Register, Address, "
    "Access, Run, Injected",
    "   :widths: 40, 14, 10, 7, 5, 6, 6, 5, 12, 3, 12, 6, 5, 5, 5",
    "",
]
for row in rows:
    lines.append(
        f"   {row['path']}, {row['master']}, {row['memory']}, {row['unit']}, {row['side']}, {row['x']:.3f}, "
        f"{row['y']:.3f}, {row['orient']}, {row['engine']}, {row['bit']}, \"{row['register']}\", "
        f"0x{row['address']:03X}, {row['access']}, {row['run']}, {row['checked']}")
lines.append("")
lines += [
    "Injection check",
    "---------------",
    "",
    "``make check-bist-inject`` runs BIST on the engine RTL in Verilator with a stuck bit held in the array of one "
    "macro model at a time, and reads over APB that exactly that macro's fail bit is set. Its default runs cover "
    "one macro of each type in ``u_part0`` (west) and ``u_part1`` (east) and both directory ways, and "
    "``BIST_INJECT_ALL=1`` covers every macro in turn. In the runs that this map was generated from, "
    f"{len([row for row in rows if row['checked'] == 'yes'])} of the {total} macros were checked this way (column "
    "*Injected*).",
    "",
]

# Prose wrapped at 118 columns; table rows stay on one line
wrapped = []
for line in lines:
    if line.startswith((" ", "..", "=", "-")) or len(line) <= 118:
        wrapped.append(line)
    else:
        wrapped += textwrap.wrap(line, 118, break_on_hyphens=False)
for index, line in enumerate(wrapped):
    if line.startswith("     - ") and len(line) > 118:
        wrapped[index] = "\n".join(textwrap.wrap(line, 118, subsequent_indent="       ", break_on_hyphens=False))

with open(args.output, "w") as output:
    output.write("\n".join(wrapped))
print(f"bist_map: {len(rows)} macros in {args.output} (partition {args.partition_db}, engine {args.engine_db})")
