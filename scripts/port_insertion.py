"""Clock insertion of the engine's registers on each port group, as the table of the integration notes."""

import argparse
import concurrent.futures
import csv
import math
import os
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CORNER_NAMES, cell_libraries, describe, find_database, find_spef,  # noqa: E402
                      partition_constants_tcl)

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--run", required=True, help="run name for the table, e.g. r29")
parser.add_argument("--work", default="build/checks/insertion", help="folder for the session scripts and logs")
parser.add_argument("--csv", help="default WORK/port_insertion.csv")
parser.add_argument("--rst", default="doc/insertion_table.rst")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one tool session")
args = parser.parse_args()

STAGE = "6_final"
CORNERS = ("ss", "ff")
GROUPS = {"feed": ("clk", "feed_valid feed_data*"),
          "apb": ("apb_clk", "apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*")}
PLACEMENTS = [f"u_part{k}" for k in range(8)]
work = os.path.abspath(args.work)


def fail(message):
    print(f"port_insertion: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Engine session: the first registers of the feed and APB inputs, and each placement's clock pin
ENGINE_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_db {database}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc {sdc}
{block_constants}
read_spef {spef}
foreach clock {{clk apb_clk}} {{
  puts "PROPAGATED $clock [get_property [get_clocks $clock] is_propagated]"
}}

# Register clock pins by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {{
  set cell [get_cells -of_objects $pin]
  dict set clock_pins [get_full_name $cell] [list $pin [get_property $cell ref_name]]
}}

# First registers of each group
# Every timed path from an input ends at the first register it meets, so one path to each endpoint names them all.
# The endpoints are taken before any arrival is asked for, since that search frees the path ends.
foreach {{group ports}} {{{groups}}} {{
  set endpoints {{}}
  set starts [dict create]
  foreach path_end [find_timing_paths -from [get_ports $ports] -path_delay max -unique_paths_to_endpoint \
      -group_path_count 1000000 -endpoint_path_count 1] {{
    lappend endpoints [get_property $path_end endpoint]
    dict set starts [get_full_name [get_property $path_end startpoint]] 1
  }}
  set loaded 0
  foreach port [get_ports $ports] {{
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {{ $net ne "NULL" && [llength [$net getITerms]] > 0 }} {{
      incr loaded
    }}
  }}
  puts "PATHS $group [llength $endpoints] [llength [get_ports $ports]] $loaded [dict size $starts]"

  set seen [dict create]
  foreach endpoint $endpoints {{
    if {{ [catch {{ get_full_name [get_cells -of_objects $endpoint] }} name] || ![dict exists $clock_pins $name] }} {{
      puts "OTHER $group [get_full_name $endpoint]"
      continue
    }}
    if {{ [dict exists $seen $name] }} {{
      continue
    }}
    dict set seen $name 1
    lassign [dict get $clock_pins $name] pin ref_name
    set clock_names [join [lsort [get_property [get_property $pin clocks] full_name]] ","]
    if {{ $clock_names eq "" }} {{
      set clock_names none
    }}
    puts "REGISTER $group [get_full_name $pin] $ref_name [expr {{ ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }}] $clock_names"
  }}
}}

# Partition clock pins and sides
set die [$block getDieArea]
set middle [expr {{ ([$die xMin] + [$die xMax]) / 2.0 }}]
foreach cell [get_cells -filter "ref_name == tfe_partition"] {{
  set name [get_full_name $cell]
  set box [[$block findInst $name] getBBox]
  set side [expr {{ ([$box xMin] + [$box xMax]) / 2.0 < $middle ? "west" : "east" }}]
  puts "PLACEMENT $name $side [expr {{ ([get_property [get_pins $name/clk] arrival_max_rise] + [get_property [get_pins $name/clk] arrival_min_rise]) / 2.0 }}]"
}}
puts "DONE"
"""

# Partition session: every register's clock arrival from the partition's own clock pin
PARTITION_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
puts "PROPAGATED clk [get_property [get_clocks clk] is_propagated]"
foreach pin [all_registers -clock_pins] {{
  set ref_name [get_property [get_cells -of_objects $pin] ref_name]
  set clock_names [join [lsort [get_property [get_property $pin clocks] full_name]] ","]
  if {{ $clock_names eq "" }} {{
    set clock_names none
  }}
  puts "REGISTER partition [get_full_name $pin] $ref_name [expr {{ ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }}] $clock_names"
}}
puts "DONE"
"""


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run(name, text, env_extra=None):
    script = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(script, "w") as out:
        out.write(text)
    env = dict(os.environ)
    env.update(env_extra or {})
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"{name} session timed out after {args.timeout} s, see {log}"
    if code < 0:
        return f"{name} session ended on signal {-code}, see {log}"
    if code != 0:
        return f"{name} session ended with {code}, see {log}"
    return parse(name, open(log).read(), log)


def arrival(text):
    value = float(text)
    if not math.isfinite(value) or value <= 0.0 or value > 1e6:
        raise ValueError(text)
    return value


def parse(name, log_text, log):
    data = {"propagated": {}, "paths": {}, "registers": [], "other": [], "placements": {}}
    done = False
    for line in log_text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("PROPAGATED", "PATHS", "REGISTER", "OTHER", "PLACEMENT", "DONE"):
            continue
        try:
            if fields[0] == "PROPAGATED" and len(fields) == 3:
                data["propagated"][fields[1]] = fields[2] == "1"
            elif fields[0] == "PATHS" and len(fields) == 6:
                data["paths"][fields[1]] = tuple(int(field) for field in fields[2:])
            elif fields[0] == "REGISTER" and len(fields) == 6:
                data["registers"].append((fields[1], fields[2], fields[3], arrival(fields[4]), fields[5].split(",")))
            elif fields[0] == "OTHER" and len(fields) == 3:
                data["other"].append((fields[1], fields[2]))
            elif fields[0] == "PLACEMENT" and len(fields) == 4 and fields[2] in ("west", "east"):
                data["placements"][fields[1]] = (fields[2], arrival(fields[3]))
            elif fields[0] == "DONE" and len(fields) == 1:
                done = True
            else:
                raise ValueError(line)
        except ValueError:
            return f"{name} session: cannot parse '{line}' (a time in ps where one is due) in {log}"
    if not done:
        return f"{name} session stopped before its end, see {log}"
    return data


def engine_session(corner):
    views = os.path.join(args.build, "tfe_partition")
    view = os.path.abspath(os.path.join(views, f"tfe_partition_{CORNER_NAMES[corner][1]}.lib"))
    constants = os.path.join(views, "tfe_partition_constants.txt")
    groups = " ".join(f"{group} {{{ports}}}" for group, (_, ports) in GROUPS.items())
    text = ENGINE_TCL.format(libraries=tcl_list(cell_libraries(corner, work) + [view]),
                             database=databases["tfe_engine"], sdc=os.path.abspath("constraints/tfe_engine_func.sdc"),
                             block_constants=partition_constants_tcl(constants) if os.path.isfile(constants) else "",
                             spef=spefs[("tfe_engine", corner)], groups=groups)
    return run(f"tfe_engine_{corner}", text)


def partition_session(corner):
    text = PARTITION_TCL.format(libraries=tcl_list(cell_libraries(corner, work)), database=databases["tfe_partition"],
                                sdc=os.path.abspath("constraints/tfe_partition_func.sdc"),
                                spef=spefs[("tfe_partition", corner)])

    # The top drives the partition's clock pin, so the SDC leaves the pin undriven as it does for the timing views.
    return run(f"tfe_partition_{corner}", text, {"TFE_TIMING_VIEWS": "1"})


# Databases, extractions and views
databases = {}
spefs = {}
for level in ("tfe_engine", "tfe_partition"):
    path = find_database(args.build, level, STAGE)
    if path is None:
        fail(f"no routed database {os.path.join(args.build, level, STAGE + '.odb')}")
    databases[level] = os.path.abspath(path)
    print(f"read  {level}: {describe(path)}", flush=True)
    for corner in CORNERS:
        spef = find_spef(args.build, level, corner, STAGE)
        if spef is None:
            fail(f"no extraction of {level} at {corner} in {os.path.join(args.build, level)}")
        spefs[(level, corner)] = spef
for corner in CORNERS:
    view = os.path.join(args.build, "tfe_partition", f"tfe_partition_{CORNER_NAMES[corner][1]}.lib")
    if not os.path.isfile(view):
        fail(f"no partition timing view {view}")

# Sessions
# Each session loads one level at one corner. The kit's plain copies are made first, since the sessions share them.
os.makedirs(work, exist_ok=True)
for corner in CORNERS:
    cell_libraries(corner, work)
with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
    jobs = {(level, corner): pool.submit(engine_session if level == "tfe_engine" else partition_session, corner)
            for corner in CORNERS for level in ("tfe_engine", "tfe_partition")}
    sessions = {key: job.result() for key, job in jobs.items()}
errors = [outcome for outcome in sessions.values() if isinstance(outcome, str)]
if errors:
    fail("\n  ".join(errors))

# Figures by group and corner
figures = {}
for corner in CORNERS:
    engine = sessions[("tfe_engine", corner)]
    partition = sessions[("tfe_partition", corner)]
    for level, data in (("tfe_engine", engine), ("tfe_partition", partition)):
        stopped = [clock for clock, propagated in data["propagated"].items() if not propagated]
        if not data["propagated"] or stopped:
            fail(f"{level} at {corner}: clocks not propagated {stopped or '(none read)'}")

    for group, (clock, _) in GROUPS.items():
        if group not in engine["paths"]:
            fail(f"{group} group at {corner}: no path search read")
        paths, ports, loaded, starts = engine["paths"][group]
        found = [entry for entry in engine["registers"] if entry[0] == group]
        registers = [entry for entry in found if entry[4] == [clock] and not entry[2].startswith("ICG")]
        if not registers:
            fail(f"{group} group at {corner}: no {clock} register reached from its inputs "
                 f"({paths} paths from {starts} of {ports} ports, {len(found)} register endpoints)")
        left_out = len(found) - len(registers)
        other = sum(1 for entry in engine["other"] if entry[0] == group)
        print(f"      {group} at {corner}: {len(registers)} registers on {clock}, reached from {starts} of the "
              f"{loaded} ports with loads ({ports} ports)"
              f"{f', {left_out} clock gates or registers of other clocks left out' if left_out else ''}"
              f"{f', {other} endpoints that are no register' if other else ''}", flush=True)
        times = [entry[3] for entry in registers]
        figures[(group, corner)] = {"clock": clock, "registers": len(times), "mean": sum(times) / len(times),
                                    "min": min(times), "max": max(times)}

    # The partition's mean counts its registers alone, without the SRAM clock pins.
    registers = [entry for entry in partition["registers"] if not entry[2].startswith(("fake", "ICG"))]
    inside = [entry[3] for entry in registers if entry[4] == ["clk"]]
    if not inside:
        fail(f"partition at {corner}: no register on clk")
    inside_mean = sum(inside) / len(inside)
    left_out = len(registers) - len(inside)
    print(f"      partition at {corner}: {len(inside)} registers, mean {inside_mean:.1f} ps, "
          f"{min(inside):.1f} to {max(inside):.1f} ps"
          f"{f', {left_out} registers of other clocks or none left out' if left_out else ''}", flush=True)
    missing = [name for name in PLACEMENTS if name not in engine["placements"]]
    if missing or len(engine["placements"]) != len(PLACEMENTS):
        fail(f"engine at {corner}: placements read {sorted(engine['placements'])}, expected {PLACEMENTS}")
    for k, name in enumerate(PLACEMENTS):
        side, pin = engine["placements"][name]
        figures[(f"egress{k}", corner)] = {"clock": "clk", "registers": len(inside), "mean": pin + inside_mean,
                                           "min": pin + min(inside), "max": pin + max(inside), "side": side,
                                           "placement": name, "pin": pin, "inside": inside_mean}


# Table
def cell(figure):
    text = f"{figure['mean']:.1f} ps"
    if figure["registers"] > 1:
        text += f" ({figure['min']:.1f} to {figure['max']:.1f})"
    return text


labels = {"feed": "Feed, spine's south end", "apb": "APB, spine's south end (``apb_clk``)"}
for k, name in enumerate(PLACEMENTS):
    labels[f"egress{k}"] = f"Egress slice {k}, {figures[(f'egress{k}', 'ss')]['side']} (``{name}``)"
    if figures[(f"egress{k}", "ss")]["side"] != figures[(f"egress{k}", "ff")]["side"]:
        fail(f"{name} reads as {figures[(f'egress{k}', 'ss')]['side']} at ss but not at ff")

build_spefs = sorted({os.path.relpath(path, os.path.abspath(args.build)) for path in spefs.values()})
lines = [".. Generated by scripts/port_insertion.py (make insertion-table) from the routed databases.",
         "   Do not edit it by hand.",
         "",
         ".. list-table:: Clock arrival after the engine's ``clk`` or ``apb_clk`` pin, the mean of early and late",
         "   :header-rows: 1",
         "   :widths: 34 33 33",
         "",
         "   * - Port group",
         "     - Insertion at SS",
         "     - Insertion at FF"]
for group in labels:
    lines += [f"   * - {labels[group]}",
              f"     - {cell(figures[(group, 'ss')])}",
              f"     - {cell(figures[(group, 'ff')])}"]
sources = (f"The figures are those of {args.run}, measured on ``tfe_engine/{STAGE}.odb`` and "
           f"``tfe_partition/{STAGE}.odb`` with their extraction ({', '.join(f'``{path}``' for path in build_spefs)}) "
           "and the partition's timing views.")
lines += [""] + textwrap.wrap(sources, width=118, break_long_words=False, break_on_hyphens=False) + [""]

# Outputs are written whole or not at all
csv_path = args.csv or os.path.join(work, "port_insertion.csv")
columns = ["group", "placement", "side", "clock", "corner", "registers", "mean_ps", "min_ps", "max_ps",
           "clock_pin_ps", "partition_mean_ps"]
rows = []
for group in labels:
    for corner in CORNERS:
        figure = figures[(group, corner)]
        rows.append([group, figure.get("placement", ""), figure.get("side", ""), figure["clock"], corner,
                     figure["registers"], f"{figure['mean']:.2f}", f"{figure['min']:.2f}", f"{figure['max']:.2f}",
                     f"{figure['pin']:.2f}" if "pin" in figure else "",
                     f"{figure['inside']:.2f}" if "inside" in figure else ""])
for path in (csv_path, args.rst):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
with open(csv_path + ".tmp", "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(columns)
    writer.writerows(rows)
with open(args.rst + ".tmp", "w") as out:
    out.write("\n".join(lines))
os.replace(csv_path + ".tmp", csv_path)
os.replace(args.rst + ".tmp", args.rst)
print(f"wrote {csv_path} and {args.rst}", flush=True)
for group in labels:
    print(f"      {labels[group]}: {cell(figures[(group, 'ss')])} at ss, {cell(figures[(group, 'ff')])} at ff",
          flush=True)
