"""Clock insertion and skew, SRAM-path slack, SLVT share and flat timing across both levels."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CORNER_NAMES, Results, describe, find_database, find_spef, partition_constants_tcl  # noqa: E402
from checklib import cell_libraries as kit_libraries  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--stage", help="stage name, e.g. 3_place; default the latest that exists")
parser.add_argument("--build", default="build")
parser.add_argument("--partition-db")
parser.add_argument("--top-db")
parser.add_argument("--partition-views", help="folder of the partition's Liberty views (default BUILD/tfe_partition)")
parser.add_argument("--spef-dir", help="folder holding LEVEL_CORNER.spef files, searched first")
parser.add_argument("--work", default="build/checks/timing")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
parser.add_argument("--max-insertion", type=float, default=600.0, help="ps")
parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
parser.add_argument("--min-sram-slack", type=float, default=47.0, help="ps")
parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
parser.add_argument("--no-flat", action="store_true", help="leave out flat timing (reported as FAIL)")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one tool session")
parser.add_argument("--assume-tree", action="store_true",
                    help="propagate clocks even where no tree is found (the figures then include an unbuffered clock net)")
args = parser.parse_args()

results = Results("check_timing")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)


# Kit views and extraction
def cell_libraries(corner):
    return kit_libraries(corner, work)


def spef_for(level, corner, stage):
    return find_spef(args.build, level, corner, stage, args.spef_dir)


def run(tool, script, log, env_extra=None):
    env = dict(os.environ)
    env.update(env_extra or {})
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    if tool == "sta":
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return code, open(log).read()


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# Level session: clock arrivals at every sink, SRAM pin slack, cell and area counts
LEVEL_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_db {database}
set block [ord::get_db_block]
set dbu [[$block getDataBase] getDbuPerMicron]

# Clock tree present: the clock port drives no register or macro directly beyond a few
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$clock_net getITerms] {{
  set master [[$iterm getInst] getMaster]
  if {{ [$master isBlock] || [string match SDFH* [$master getName]] || [string match DLL* [$master getName]] }} {{ incr direct }}
}}
set tree [expr {{ $direct <= 16 || {assume_tree} }}]
puts "MEASURE tree $tree $direct"
set ::clock_tree_built $tree
read_sdc {sdc}
{block_constants}
if {{ "{spef}" ne "" }} {{
  read_spef {spef}
  puts "MEASURE parasitics spef"
}} else {{
  source {platform}/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "MEASURE parasitics placement"
}}

# Clock sinks: registers, latches and macro clock pins
set sinks [all_registers -clock_pins]
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
foreach pin [get_pins -quiet -of_objects $macros] {{
  if {{ [lsearch {{clk rclk wclk}} [get_property $pin lib_pin_name]] >= 0 }} {{ lappend sinks $pin }}
}}
set seen [dict create]
foreach pin $sinks {{
  set name [get_full_name $pin]
  if {{ [dict exists $seen $name] }} {{ continue }}
  if {{ [get_property [get_cells -of_objects $pin] ref_name] eq "tfe_partition" }} {{ continue }}
  dict set seen $name 1
  set clock_names [join [lsort [get_property [get_property $pin clocks] full_name]] ","]
  puts "SINK $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $clock_names"
}}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tfe_partition"] -filter "lib_pin_name == clk"] {{
  puts "BLOCKCLK [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}

# Setup slack at every macro data pin: inputs end paths, outputs start them
foreach pin [get_pins -quiet -of_objects $macros] {{
  if {{ [lsearch {{clk rclk wclk}} [get_property $pin lib_pin_name]] >= 0 }} {{ continue }}
  puts "SRAM [get_full_name $pin] [get_property $pin direction] [get_property $pin slack_max]"
}}

# Cells and areas
set core [$block getCoreArea]
puts "MEASURE core_um2 [expr {{ double([$core dx]) * [$core dy] / $dbu / $dbu }}]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts "CELL [$master getName] [expr {{ double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }}] [$inst getName]"
}}
"""

# Netlist of a level, for flat timing
NETLIST_TCL = r"""
read_db {database}
write_verilog {netlist}
"""

# Flat session: both netlists, the top linked, each level's parasitics, one mode and corner
FLAT_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_verilog {partition_netlist}
read_verilog {top_netlist}
link_design tfe_engine
set ::clock_tree_built {tree}
read_sdc {sdc}
# The partition's macros have typical views only, and flat timing gives them the derate of the partition's own SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {{*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {{*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}}]
{spef}
puts "MEASURE setup [sta::format_time [sta::worst_slack_cmd max] 2]"
puts "MEASURE hold [sta::format_time [sta::worst_slack_cmd min] 2]"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {{slew cap}} -digits 1
report_checks -path_delay min -digits 1
"""


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def parse_level(log):
    data = {"sinks": {}, "blocks": {}, "sram": [], "cells": [], "measure": {}}
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MEASURE":
            data["measure"][fields[1]] = fields[2:]
        elif fields[0] == "SINK" and len(fields) in (4, 5):
            # Only the core clock's sinks count toward its insertion and skew
            if len(fields) == 5 and "clk" in fields[4].split(","):
                data["sinks"][fields[1]] = (number(fields[2]), number(fields[3]))
            elif len(fields) == 5:
                data["other_sinks"] = data.get("other_sinks", 0) + 1
            else:
                data["unclocked"] = data.get("unclocked", []) + [fields[1]]
        elif fields[0] == "BLOCKCLK" and len(fields) == 4:
            data["blocks"][fields[1].rsplit("/", 1)[0]] = (number(fields[2]), number(fields[3]))
        elif fields[0] == "SRAM" and len(fields) == 4:
            data["sram"].append((fields[1], fields[2], number(fields[3])))
        elif fields[0] == "CELL" and len(fields) == 4:
            data["cells"].append((fields[1], float(fields[2]), fields[3]))
    return data


def level_session(level, database, corner, stage):
    libraries = cell_libraries(corner)
    env = {}
    if level == "tfe_engine":
        views = args.partition_views or os.path.join(args.build, "tfe_partition")
        view = os.path.join(views, f"tfe_partition_{CORNER_NAMES[corner][1]}.lib")
        if not os.path.isfile(view):
            return None, f"no partition view {view}"
        libraries.append(os.path.abspath(view))
        constants = os.path.join(views, "tfe_partition_constants.txt")
        block_constants = partition_constants_tcl(constants) if os.path.isfile(constants) else ""
    else:
        # The partition's insertion is taken from its clock pin, which the top drives, so the SDC leaves the pin undriven.
        env["TFE_TIMING_VIEWS"] = "1"
        block_constants = ""
    spef = spef_for(level, corner, stage)
    script = os.path.join(work, f"{level}_{corner}.tcl")
    with open(script, "w") as out:
        out.write(LEVEL_TCL.format(libraries=tcl_list(libraries), database=os.path.abspath(database),
                                   sdc=os.path.abspath(f"constraints/{level}_func.sdc"), spef=spef or "",
                                   block_constants=block_constants, platform=platform,
                                   assume_tree=int(args.assume_tree)))
    code, log = run("openroad", script, os.path.join(work, f"{level}_{corner}.log"), env)
    if code != 0:
        return None, f"session ended with {code}, see {work}/{level}_{corner}.log"
    return parse_level(log), spef


def netlist_session(level, database):
    netlist = os.path.join(work, f"{level}.v")
    script = os.path.join(work, f"{level}_netlist.tcl")
    with open(script, "w") as out:
        out.write(NETLIST_TCL.format(database=os.path.abspath(database), netlist=netlist))
    code, _ = run("openroad", script, os.path.join(work, f"{level}_netlist.log"))
    return netlist if code == 0 and os.path.isfile(netlist) else None


def flat_session(mode, corner, netlists, stages, tree):
    libraries = cell_libraries(corner)
    spef_lines = []
    notes = []
    top_spef = spef_for("tfe_engine", corner, stages["tfe_engine"])
    part_spef = spef_for("tfe_partition", corner, stages["tfe_partition"])
    if top_spef:
        spef_lines.append(f"read_spef {top_spef}")
    else:
        notes.append("no top SPEF")
    if part_spef:
        spef_lines.append("foreach inst [get_cells -filter \"ref_name == tfe_partition\"] "
                          f"{{ read_spef -path [get_full_name $inst] {part_spef} }}")
    else:
        notes.append("no partition SPEF")
    script = os.path.join(work, f"flat_{mode}_{corner}.tcl")
    with open(script, "w") as out:
        out.write(FLAT_TCL.format(libraries=tcl_list(libraries), partition_netlist=netlists["tfe_partition"],
                                  top_netlist=netlists["tfe_engine"], tree=tree,
                                  sdc=os.path.abspath(f"constraints/tfe_engine_{mode}.sdc"),
                                  spef="\n".join(spef_lines)))
    log_path = os.path.join(work, f"flat_{mode}_{corner}.log")
    code, log = run("sta", script, log_path)
    measure = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "MEASURE":
            measure[fields[1]] = number(fields[2])
    links = [line for line in log.splitlines() if re.search(r"(STA-\d+).*(not found|unknown|cannot)", line)]
    return code, measure, notes, links, log_path


# Databases
stages = {}
databases = {}
for level, override in (("tfe_partition", args.partition_db), ("tfe_engine", args.top_db)):
    path = override or find_database(args.build, level, args.stage)
    if path is None or not os.path.isfile(path):
        results.fail(f"{level} database", f"none found (stage {args.stage or 'latest'})")
        continue
    databases[level] = path
    stages[level] = os.path.basename(path)[:-4]
    print(f"read  {level}: {describe(path)}", flush=True)
if len(databases) < 2:
    results.finish()

# Plain Liberty copies first, since the sessions share them
for corner in args.corners:
    cell_libraries(corner)

pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)
level_jobs = {(level, corner): pool.submit(level_session, level, databases[level], corner, stages[level])
              for level in databases for corner in args.corners}
netlist_jobs = {} if args.no_flat else {level: pool.submit(netlist_session, level, databases[level]) for level in databases}

levels = {}
for key, job in level_jobs.items():
    data, extra = job.result()
    if data is None:
        results.fail(f"{key[0]} {key[1]} session", extra)
    else:
        levels[key] = data
        print(f"read  {key[0]} at {key[1]}: parasitics {'from ' + extra if extra else 'estimated from placement'}, "
              f"{len(data['sinks'])} clock sinks, {len(data['sram'])} macro pins", flush=True)

# (a) Clock insertion and skew
for corner in args.corners:
    part = levels.get(("tfe_partition", corner))
    top = levels.get(("tfe_engine", corner))
    if part is None or top is None:
        results.fail(f"clock insertion {corner}", "a level's session failed")
        continue
    trees = {level: levels[(level, corner)]["measure"].get("tree", ["0", "?"]) for level in databases}
    missing = [f"{level} (clk drives {value[1]} sinks directly)" for level, value in trees.items() if value[0] != "1"]
    if missing:
        results.fail(f"clock insertion {corner}", "no clock tree in " + ", ".join(missing))
        continue
    internal = [value[0] for value in part["sinks"].values() if value[0] is not None]
    unclocked = part.get("unclocked", []) + top.get("unclocked", []) + \
        [name for name, value in list(part["sinks"].items()) + list(top["sinks"].items()) if value[0] is None]
    if unclocked or not internal:
        results.fail(f"clock sinks {corner}", f"{len(unclocked)} without a clock or an arrival, e.g. {unclocked[:2]}")
        continue
    print(f"      partition internal insertion at {corner}: {min(internal):.1f} to {max(internal):.1f} ps "
          f"over {len(internal)} sinks", flush=True)
    arrivals = [(value[0], name) for name, value in top["sinks"].items() if value[0] is not None]
    if len(top["blocks"]) != 8:
        results.fail(f"clock insertion {corner}", f"{len(top['blocks'])} partition clock pins found at the top")
        continue
    for inst, value in sorted(top["blocks"].items()):
        if value[0] is None:
            results.fail(f"clock insertion {corner}", f"no arrival at {inst}/clk")
            continue
        print(f"      {inst}/clk at {corner}: {value[0]:.1f} ps, with the partition {value[0] + min(internal):.1f} "
              f"to {value[0] + max(internal):.1f} ps", flush=True)
        arrivals.append((value[0] + max(internal), f"{inst} latest sink"))
        arrivals.append((value[0] + min(internal), f"{inst} earliest sink"))
    latest = max(arrivals)
    earliest = min(arrivals)
    results.check(f"clock insertion {corner}", latest[0] <= args.max_insertion,
                  f"{latest[0]:.1f} ps at {latest[1]}", f"{args.max_insertion:.0f} ps")
    results.check(f"clock skew {corner}", latest[0] - earliest[0] <= args.max_skew,
                  f"{latest[0] - earliest[0]:.1f} ps ({earliest[1]} {earliest[0]:.1f} to {latest[1]} {latest[0]:.1f})",
                  f"{args.max_skew:.0f} ps")

# (b) Functional SRAM paths at SS
for level in databases:
    data = levels.get((level, "ss"))
    if data is None:
        results.fail(f"{level} SRAM slack", "no SS session")
        continue
    slacks = [(slack, pin, direction) for pin, direction, slack in data["sram"] if slack is not None and abs(slack) < 1e20]
    untimed = [pin for pin, direction, slack in data["sram"] if slack is None or abs(slack) >= 1e20]
    if not slacks:
        results.fail(f"{level} SRAM slack", "no macro pin timed")
        continue
    clocks = "propagated" if data["measure"].get("tree", ["0"])[0] == "1" else "ideal (no tree yet)"
    for direction, label in (("input", "paths into the macros"), ("output", "paths out of the macros")):
        group = [entry for entry in slacks if entry[2] == direction]
        if not group:
            results.fail(f"{level} SRAM {label}", "none timed")
            continue
        worst = min(group)
        results.check(f"{level} SRAM {label} at ss, clocks {clocks}", worst[0] >= args.min_sram_slack,
                      f"worst {worst[0]:.1f} ps at {worst[1]} ({len(group)} pins)", f"{args.min_sram_slack:.0f} ps")
    if untimed:
        print(f"      {level}: {len(untimed)} macro pins without a timed path (e.g. {untimed[0]})", flush=True)


# (c) SLVT share and (d) utilization
def physical_only(master):
    return master.startswith(("TAPCELL", "FILLER", "FILLERxp", "DECAP"))


def flow_added(name, master):
    return master.startswith(("BUF", "INV", "HB")) and not re.match(r"^_\d+_$", name)


counts = {}
for level in databases:
    data = levels.get((level, "ss"))
    if data is None:
        results.fail(f"{level} cell count", "no SS session")
        continue
    cells = [(master, area, name) for master, area, name in data["cells"]
             if not physical_only(master) and master not in ("tfe_partition",) and not master.startswith("fake")]
    slvt = sum(1 for master, _, _ in cells if master.endswith("_ASAP7_75t_SL"))
    counts[level] = (len(cells), slvt)
    share = 100.0 * slvt / len(cells) if cells else 0.0
    results.check(f"{level} SLVT share", cells and share <= args.max_slvt,
                  f"{slvt} of {len(cells)} cells, {share:.1f}%", f"{args.max_slvt:.0f}%")
if len(counts) == 2:
    total = 8 * counts["tfe_partition"][0] + counts["tfe_engine"][0]
    slvt = 8 * counts["tfe_partition"][1] + counts["tfe_engine"][1]
    results.check("engine SLVT share", 100.0 * slvt / total <= args.max_slvt,
                  f"{slvt} of {total} cells with eight partitions, {100.0 * slvt / total:.1f}%", f"{args.max_slvt:.0f}%")

part = levels.get(("tfe_partition", "ss"))
if part is not None and part["measure"].get("core_um2"):
    core = float(part["measure"]["core_um2"][0])
    macros = sum(area for master, area, _ in part["cells"] if master.startswith("fake"))
    standard = sum(area for master, area, _ in part["cells"] if not master.startswith("fake") and not physical_only(master))
    logic = sum(area for master, area, name in part["cells"]
                if not master.startswith("fake") and not physical_only(master) and not flow_added(name, master))
    stage_util = 100.0 * (macros + standard) / core
    freeze_util = 100.0 * (macros + logic) / core
    print(f"      partition core {core:.0f} um2, macros {macros:.0f} um2, cells {standard:.0f} um2 "
          f"({logic:.0f} um2 without flow buffers)", flush=True)
    print(f"      partition utilization at {stages['tfe_partition']}: {stage_util:.1f}% with every cell", flush=True)
    print(f"      partition utilization at {stages['tfe_partition']} without flow buffers: {freeze_util:.1f}% "
          "(the specification's figure comes from scripts/check_utilization.py)", flush=True)
else:
    results.fail("partition core", "no core area read")

# (e) Flat timing across both levels
if args.no_flat:
    results.fail("flat timing", "left out (--no-flat)")
else:
    netlists = {level: job.result() for level, job in netlist_jobs.items()}
    if None in netlists.values() or len(netlists) < 2:
        results.fail("flat timing", f"a netlist could not be written, see {work}/*_netlist.log")
    else:
        tree = int(all(levels.get((level, "ss"), {"measure": {}})["measure"].get("tree", ["0"])[0] == "1"
                       for level in databases))
        if not tree:
            print("      flat timing with ideal clocks, since a level has no clock tree yet", flush=True)
        flat_jobs = {(mode, corner): pool.submit(flat_session, mode, corner, netlists, stages, tree)
                     for mode in args.modes for corner in args.corners}
        for (mode, corner), job in flat_jobs.items():
            code, measure, notes, links, log_path = job.result()
            label = f"flat {mode} {corner}"
            if code != 0 or measure.get("setup") is None or measure.get("hold") is None:
                results.fail(label, f"session ended with {code} and no slack, see {log_path}")
                continue
            if links:
                print(f"      {label}: {len(links)} link or constraint warnings, e.g. {links[0].strip()}", flush=True)
            if notes:
                print(f"      {label}: {', '.join(notes)}, so wires are left out", flush=True)
            results.check(f"{label} setup WNS", measure["setup"] >= 0, f"{measure['setup']:.1f} ps", "0 ps")
            results.check(f"{label} hold WNS", measure["hold"] >= 0, f"{measure['hold']:.1f} ps", "0 ps")

pool.shutdown()
results.finish()
