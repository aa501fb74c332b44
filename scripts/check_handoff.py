"""Hand-off set as a user reads it: manifest, layout hierarchy of both levels, and the partition's pins in every view.

Run as: $PYTHON_EXE scripts/check_handoff.py HANDOFF_DIR (a Python with KLayout's module)
"""

import argparse
import csv
import hashlib
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--empty-cells", default="^fake(ram|regfile)",
                    help="cells that may have no layout: the SRAM macros, as flow/stream.py allows")
parser.add_argument("--partitions", type=int, default=8)
parser.add_argument("--chains", type=int, default=100)
parser.add_argument("--macros", type=int, default=106)
args = parser.parse_args()

results = Results("check_handoff")
folder = args.folder
PARTITION = "tfe_partition"
ENGINE = "tfe_engine"
CORNERS = ("slow", "typical", "fast")
EXPECTED = [f"{PARTITION}/{PARTITION}.{kind}" for kind in ("gds", "lef", "v")]
EXPECTED += [f"{PARTITION}/{PARTITION}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
EXPECTED += [f"{ENGINE}/{ENGINE}.{kind}" for kind in ("gds", "v")]
EXPECTED += [f"{ENGINE}/{ENGINE}_{corner}.spef" for corner in CORNERS]
EXPECTED += [f"{level}/{level}_{mode}.sdc" for level in (PARTITION, ENGINE) for mode in ("func", "bist", "shift")]
EXPECTED += [f"{PARTITION}/port_budgets.sdc", f"{PARTITION}/port_budgets.csv", "chain_map.csv", "bist_map.rst"]


def path(name):
    return os.path.join(folder, name)


def sha256(name):
    digest = hashlib.sha256()
    with open(name, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# Manifest
def check_manifest():
    manifest = path("manifest.csv")
    if not os.path.isfile(manifest):
        results.fail("manifest", f"no {manifest}")
        return
    rows = list(csv.DictReader(open(manifest)))
    listed = {row.get("file") for row in rows}
    missing = [name for name in EXPECTED if name not in listed]
    results.check("manifest lists the set", not missing, f"{len(rows)} files" +
                  (f", missing {', '.join(missing[:4])}" if missing else ""), f"{len(EXPECTED)} files")
    wrong = []
    for row in rows:
        name = path(row.get("file") or "")
        if not os.path.isfile(name):
            wrong.append(f"{row.get('file')} absent")
        elif sha256(name) != row.get("sha256"):
            wrong.append(f"{row.get('file')} sha256 differs")
    results.check("files match the manifest", not wrong, "; ".join(wrong[:4]) or f"{len(rows)} sha256 sums agree",
                  "every file present with its sha256")
    origins = {(row.get("run"), row.get("commit")) for row in rows}
    results.check("run and commit", len(origins) == 1 and all(all(origin) for origin in origins),
                  ", ".join(f"run {run} at {commit}" for run, commit in sorted(origins, key=str)), "one of each")


# Layout
def load_gds(name, top):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(name)
    tops = [cell.name for cell in layout.top_cells()]
    results.check(f"{os.path.basename(name)} top cell", tops == [top], ", ".join(tops) or "none", top)

    # A cell that is referenced but never defined reads as a ghost cell. Only the SRAM macros, which have no
    # layout in the kit, may be empty or undefined.
    allowed = re.compile(args.empty_cells)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
    bad = [cell for cell in empty if not allowed.search(cell)]
    results.check(f"{os.path.basename(name)} cells defined", not bad,
                  f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}",
                  f"only cells matching {args.empty_cells}")
    return layout


def cell_signature(layout, cell):
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()}
    return {
        "box": cell.dbbox().to_s(),
        "children": sum(1 for _ in cell.each_inst()),
        "called": sorted(layout.cell(index).name for index in cell.called_cells()),
        "shapes": {layer: count for layer, count in shapes.items() if count},
    }


def check_layout(lef_size, netlist_instances):
    partition_gds = path(f"{PARTITION}/{PARTITION}.gds")
    engine_gds = path(f"{ENGINE}/{ENGINE}.gds")
    for name in (partition_gds, engine_gds):
        if not os.path.isfile(name):
            results.fail(f"{os.path.basename(name)}", "missing")
            return

    own = load_gds(partition_gds, PARTITION)
    own_cell = own.cell(PARTITION)
    engine = load_gds(engine_gds, ENGINE)
    cell = engine.cell(PARTITION)
    top = engine.cell(ENGINE)
    if cell is None or cell.is_ghost_cell() or top is None:
        results.fail("engine layout", f"no {PARTITION} layout inside {ENGINE}")
        return

    # Placements: eight instances, west ones R0 and east ones mirrored about the spine axis (MY, which KLayout
    # calls m90)
    names = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m90": "MY"}
    placements = []
    for inst in top.each_inst():
        if inst.cell_index == cell.cell_index():
            transform = inst.dcplx_trans
            rotation = transform.to_s().split()[0]
            steps = [(0, 0)]
            if inst.is_regular_array():
                steps = [(i, j) for i in range(inst.na) for j in range(inst.nb)]
            for i, j in steps:
                place = transform.disp + inst.da * i + inst.db * j
                placements.append((place.to_s(), names.get(rotation, rotation), transform.mag))
    orientations = [name if magnification == 1 else f"{name} scaled" for _, name, magnification in placements]
    distinct = len({place for place, _, _ in placements}) == len(placements)
    figure = f"{len(placements)} in {ENGINE}: " + ", ".join(
        f"{orientations.count(kind)} {kind}" for kind in sorted(set(orientations)))
    results.check("partition placements", len(placements) == args.partitions and distinct
                  and orientations.count("R0") == orientations.count("MY") == args.partitions // 2,
                  figure + ("" if distinct else ", two at one place"), f"{args.partitions}, half of them MY")
    results.check("partition instances in the netlist", netlist_instances == len(placements),
                  f"{netlist_instances} in {ENGINE}.v, {len(placements)} in {ENGINE}.gds", "equal")

    # The partition inside the engine is the partition's own layout
    merged = cell_signature(engine, cell)
    alone = cell_signature(own, own_cell)
    differ = [key for key in merged if merged[key] != alone[key]]
    results.check("partition merged unchanged", not differ,
                  f"{merged['children']} instances, {len(merged['called'])} cells, box {merged['box']}" +
                  (f", differs in {', '.join(differ)}" if differ else ""), f"as in {PARTITION}.gds")
    box = own_cell.dbbox()
    if lef_size is None:
        results.fail("partition outline", "no SIZE read from the LEF")
        return
    results.check("partition outline", box.left == 0 and box.bottom == 0
                  and abs(box.width() - lef_size[0]) < 1e-3 and abs(box.height() - lef_size[1]) < 1e-3,
                  f"{box.width():g} x {box.height():g} um", f"LEF SIZE {lef_size[0]:g} x {lef_size[1]:g}")


# Pins
def lef_pins(name):
    pins = {}
    supplies = set()
    size = None
    macro = None
    pin = None
    for line in open(name):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == PARTITION and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif macro == PARTITION and words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return {pin: direction for pin, direction in pins.items() if pin not in supplies}, supplies, size


# Liberty groups are read as a tree of (kind, name, attributes, children). Bus members without pin groups of
# their own take the bus direction over the bits of its type.
def liberty_pins(name):
    text = re.sub(r"/\*.*?\*/", "", open(name).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;?\s*\n')
    root = ("root", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError(f"{name}: unbalanced braces")
            stack.pop()
        else:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f"{name}: {len(stack) - 1} groups left open")

    libraries = [group for group in root[3] if group[0] == "library"]
    types = {}
    cell = None
    for library in libraries:
        for group in library[3]:
            if group[0] == "type":
                types[group[1]] = group[2]
            elif group[0] == "cell" and group[1] == PARTITION:
                cell = group
    if cell is None:
        raise ValueError(f"{name}: no cell {PARTITION}")
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1]] = group[2].get("direction")
        elif group[0] == "bus":
            members = [member for member in group[3] if member[0] == "pin"]
            if members:
                for member in members:
                    pins[member[1]] = member[2].get("direction", group[2].get("direction"))
            else:
                kind = types.get(group[2].get("bus_type"), {})
                for bit in bits(group[1], kind.get("bit_from"), kind.get("bit_to")):
                    pins[bit] = group[2].get("direction")
    return pins


def verilog_ports(name, module):
    text = open(name).read()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if match is None:
        raise ValueError(f"{name}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2),
                                   re.M):
        direction, msb, lsb, names = declaration.groups()
        for port in names.split(","):
            for bit in bits(port.strip().lstrip("\\"), msb, lsb):
                ports[bit] = direction
    listed = {port.strip().lstrip("\\") for port in match.group(1).split(",")}
    undeclared = listed - {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if undeclared:
        raise ValueError(f"{name}: ports without a declaration: {', '.join(sorted(undeclared)[:4])}")
    return ports, text


def compare(reference_name, reference, other_name, other):
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    flipped = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    faults = []
    if only_reference:
        faults.append(f"only in {reference_name}: {', '.join(only_reference[:4])}")
    if only_other:
        faults.append(f"only in {other_name}: {', '.join(only_other[:4])}")
    if flipped:
        faults.append("direction differs: " + ", ".join(f"{pin} {reference[pin]}/{other[pin]}" for pin in flipped[:4]))
    results.check(f"pins {reference_name} against {other_name}", not faults,
                  "; ".join(faults) or f"{len(reference)} pins agree in name and direction", "equal")


def check_pins():
    lef, supplies, size = lef_pins(path(f"{PARTITION}/{PARTITION}.lef"))
    results.check("LEF pins", lef and all(lef.values()),
                  f"{len(lef)} signal pins, supplies {', '.join(sorted(supplies)) or 'none'}",
                  "every pin with a direction")
    netlist, _ = verilog_ports(path(f"{PARTITION}/{PARTITION}.v"), PARTITION)
    compare("LEF", lef, "netlist", netlist)

    # write_timing_model lists the supply pins as inputs, so they are held to the LEF's supply names alone.
    for corner in CORNERS:
        name = f"{PARTITION}_{corner}.lib"
        liberty = liberty_pins(path(f"{PARTITION}/{name}"))
        present = {pin for pin in supplies if pin in liberty}
        results.check(f"{name} supply pins", present == supplies, ", ".join(sorted(present)) or "none",
                      ", ".join(sorted(supplies)))
        compare("LEF", lef, name, {pin: direction for pin, direction in liberty.items() if pin not in supplies})

    # The engine's netlist connects only pins that the partition has
    _, engine_text = verilog_ports(path(f"{ENGINE}/{ENGINE}.v"), ENGINE)
    instances = re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\((.*?)\);", engine_text, re.M | re.S)
    names = {re.sub(r"\[\d+\]$", "", pin) for pin in lef}
    unknown = sorted({pin for _, body in instances for pin in re.findall(r"\.(\w+)\s*\(", body)} - names)
    results.check("engine connections to the partition", instances and not unknown,
                  f"{len(instances)} instances ({', '.join(sorted(name for name, _ in instances))})" +
                  (f", unknown pins {', '.join(unknown[:4])}" if unknown else ""), "pins of the LEF")
    return size, len(instances)


# Parasitics: each SPEF is of its level, and every net it describes is a net or port of that level's netlist
def check_parasitics():
    for level in (PARTITION, ENGINE):
        _, text = verilog_ports(path(f"{level}/{level}.v"), level)
        known = set()
        for declaration in re.finditer(r"^\s*(?:wire|input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text,
                                       re.M):
            msb, lsb, names = declaration.groups()
            for net in names.split(","):
                known.update(bits(net.strip().lstrip("\\"), msb, lsb))
        for corner in CORNERS:
            name = path(f"{level}/{level}_{corner}.spef")
            design = None
            mapping = {}
            nets = []
            with open(name) as stream:
                for line in stream:
                    if line.startswith("*DESIGN "):
                        design = line.split(None, 1)[1].strip().strip('"')
                    elif line.startswith("*D_NET "):
                        nets.append(line.split()[1])
                    elif line.startswith("*") and not nets:
                        words = line.split()
                        if len(words) == 2 and words[0][1:].isdigit():
                            mapping[words[0]] = words[1]
            unknown = [mapping.get(net, net) for net in nets
                       if mapping.get(net, net).replace("\\", "") not in known]
            results.check(f"{os.path.basename(name)}", design == level and nets and not unknown,
                          f"design {design}, {len(nets)} nets" +
                          (f", {len(unknown)} not in {level}.v ({', '.join(unknown[:3])})" if unknown else ""),
                          f"{level}, nets of its netlist")


def check_chain_map():
    name = path("chain_map.csv")
    with open(name) as stream:
        header = stream.readline()
        rows = list(csv.DictReader(stream))
    chains = sorted(int(row["chain"]) for row in rows if row.get("chain", "").isdigit())
    results.check("chain map", header.startswith("# ") and "generated by" in header
                  and chains == list(range(args.chains)),
                  f"{len(rows)} chains", f"chains 0 to {args.chains - 1} under the generator's line")


def check_bist_map():
    with open(path("bist_map.rst")) as stream:
        text = stream.read()
    macros = len(re.findall(r"^   u_\S+, fake", text, re.M))
    results.check("BIST map", text.startswith(".. Generated by") and macros == args.macros,
                  f"{macros} macro rows", f"{args.macros} macro rows under the generator's line")


def guarded(step, *arguments):
    try:
        return step(*arguments)
    except Exception as error:
        traceback.print_exc()
        results.fail(step.__name__, f"could not run: {error}")
        return None


try:
    import klayout.db  # noqa: F401
except ImportError:
    results.fail("KLayout", f"{sys.executable} has no klayout module (set PYTHON_EXE)")
    results.finish()

guarded(check_manifest)
pins = guarded(check_pins) or (None, 0)
guarded(check_parasitics)
guarded(check_chain_map)
guarded(check_bist_map)
guarded(check_layout, *pins)
results.finish()
