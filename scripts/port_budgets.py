"""Partition port budgets from the eight placements in the routed engine, and the check that every placement fits them."""

import argparse
import concurrent.futures
import csv
import glob
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--work", default="build/checks/port_budgets")
parser.add_argument("--config", default="signoff/tfe_partition.toml", help="sign-off configuration with the budgets")
parser.add_argument("--sdc", help="write the budgets as SDC to this file")
parser.add_argument("--table", help="write every placement's figures against its budget to this CSV file")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

results = Results("port_budgets")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
work = os.path.abspath(args.work)
os.makedirs(os.path.join(work, "lib"), exist_ok=True)
CORNERS = {"ss": ("SS", "slow"), "ff": ("FF", "fast")}
MODES = {"func": 943.0, "bist": 943.0, "shift": 5000.0}
# Setup is judged at SS and hold at FF, as sign-off judges them.
SIDES = {"ss": "max", "ff": "min"}

# Budgets: the partition's [[timing.port]] entries of the sign-off configuration, as the sign-off command reads them
def read_budgets(path):
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                low, high = (1000.0 * value for value in entry[f"{direction}_ns"])
            elif f"{direction}_pct" in entry:
                low, high = entry[f"{direction}_pct"]
                low, high = (None, None) if low is None else (low, high)
                budgets.append((entry["name"], direction, entry.get("modes", list(MODES)), "pct", low, high))
                continue
            else:
                continue
            budgets.append((entry["name"], direction, entry.get("modes", list(MODES)), "ns", low, high))
    return budgets


def budget_of(budgets, port, direction, mode):
    # Every entry that matches counts, as sign-off counts them: a named entry after "*" can only tighten it, that is
    # widen what the partition must accept, so the lowest minimum and the highest maximum stand. The entry named is
    # the last one that matches.
    found = None
    for name, side, modes, unit, low, high in budgets:
        if side == direction and mode in modes and fnmatch.fnmatchcase(port, name):
            if unit == "pct":
                low, high = MODES[mode] * low / 100.0, MODES[mode] * high / 100.0
            found = (name, low, high) if found is None else (name, min(found[1], low), max(found[2], high))
    return found


def cell_libraries(corner):
    tag = CORNERS[corner][0]
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            name = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{date}.lib"
            plain_copy = os.path.join(work, "lib", name)
            if not os.path.isfile(plain_copy):
                with open(plain_copy + ".tmp", "wb") as out:
                    subprocess.run(["gzip", "-dc", os.path.join(nldm, name + ".gz")], stdout=out, check=True)
                os.replace(plain_copy + ".tmp", plain_copy)
            libraries.append(plain_copy)
        libraries.append(os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"))
    return libraries + glob.glob(os.path.join(nldm, "fake*.lib"))


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run(script, log, env_extra=None):
    env = dict(os.environ)
    env.update(env_extra or {})
    try:
        with open(log, "w") as out:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                  stdout=out, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return code, open(log).read()


# Partition alone: its registers' mean clock arrival from its clock pin, the reference of its port budgets
PARTITION_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
puts "MEASURE insertion [format %.2f [mean_clock_arrival clk]]"
"""

# Engine with the partition's timing view: arrival and slack at every partition pin of every placement
ENGINE_TCL = r"""
foreach lib [list {libraries}] {{ read_liberty $lib }}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
{block_constants}
read_spef {spef}
proc ps {{ value }} {{
  if {{ [catch {{ expr {{ abs($value) > 1e20 }} }} far] || $far }} {{
    return nan
  }}
  return [format %.2f $value]
}}
foreach inst [get_cells -filter "ref_name == tfe_partition"] {{
  set name [get_full_name $inst]
  set clock [get_pins $name/clk]
  puts "CLOCK $name [ps [get_property $clock arrival_max_rise]] [ps [get_property $clock arrival_min_rise]]"
  foreach pin [get_pins -of_objects $inst] {{
    set port [get_property $pin lib_pin_name]
    if {{ $port eq "clk" }} {{
      continue
    }}
    if {{ [catch {{ expr {{ max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }} }} arrival_max] }} {{
      set arrival_max ""
    }}
    if {{ [catch {{ expr {{ min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }} }} arrival_min] }} {{
      set arrival_min ""
    }}
    puts "PIN $name $port [get_property $pin direction] [ps $arrival_max] [ps $arrival_min] [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]"
  }}
}}
# The same slacks without the removal of the clock's common pessimism: the difference at an input pin is the credit
# that the engine's own check gives the common part of the launch and capture clock paths.
sta::set_crpr_enabled 0
sta::arrivals_invalid
foreach inst [get_cells -filter "ref_name == tfe_partition"] {{
  set name [get_full_name $inst]
  foreach pin [get_pins -of_objects $inst] {{
    set port [get_property $pin lib_pin_name]
    if {{ $port eq "clk" }} {{
      continue
    }}
    puts "PLAIN $name $port [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]"
  }}
}}
"""


def number(text):
    return float("nan") if text == "nan" else float(text)


def partition_session(corner):
    database = os.path.join(args.build, "tfe_partition", "6_final.odb")
    spef = os.path.join(args.build, "tfe_partition", "6_final.spef")
    script = os.path.join(work, f"partition_{corner}.tcl")
    with open(script, "w") as out:
        out.write(PARTITION_TCL.format(libraries=tcl_list(cell_libraries(corner)), database=os.path.abspath(database),
                                       sdc=os.path.abspath("constraints/tfe_partition_func.sdc"),
                                       spef=os.path.abspath(spef)))
    code, log = run(script, os.path.join(work, f"partition_{corner}.log"), {"TFE_TIMING_VIEWS": "1"})
    match = re.search(r"^MEASURE insertion (\S+)$", log, re.M)
    if code != 0 or not match:
        return None
    return float(match.group(1))


def engine_session(mode, corner):
    views = os.path.join(args.build, "tfe_partition")
    view = os.path.abspath(os.path.join(views, f"tfe_partition_{CORNERS[corner][1]}.lib"))
    constants = os.path.abspath(os.path.join(views, "tfe_partition_constants.txt"))
    block_constants = (f"foreach line [split [read [open {constants}]] \"\\n\"] {{\n"
                       "  if {[llength $line] == 2} {\n"
                       "    foreach pin [get_pins -quiet -of_objects [get_cells -filter \"ref_name == tfe_partition\"] "
                       "-filter \"lib_pin_name == [lindex $line 0]\"] { set_case_analysis [lindex $line 1] $pin }\n"
                       "  }\n}")
    script = os.path.join(work, f"engine_{mode}_{corner}.tcl")
    with open(script, "w") as out:
        out.write(ENGINE_TCL.format(libraries=tcl_list(cell_libraries(corner) + [view]),
                                    database=os.path.abspath(os.path.join(args.build, "tfe_engine", "6_final.odb")),
                                    sdc=os.path.abspath(f"constraints/tfe_engine_{mode}.sdc"),
                                    block_constants=block_constants,
                                    spef=os.path.abspath(os.path.join(args.build, "tfe_engine", "6_final.spef"))))
    code, log = run(script, os.path.join(work, f"engine_{mode}_{corner}.log"))
    if code != 0:
        return None
    clocks = {}
    pins = []
    plain = {}
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks[fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[:1] == ["PIN"] and len(fields) == 8:
            pins.append((fields[1], fields[2], fields[3], *map(number, fields[4:])))
        elif fields[:1] == ["PLAIN"] and len(fields) == 5:
            plain[(fields[1], fields[2])] = (number(fields[3]), number(fields[4]))
        elif fields[:1] in (["CLOCK"], ["PIN"], ["PLAIN"]):
            return f"unparsed line: {line}"
    if len(plain) != len(pins):
        return f"{len(pins)} pins but {len(plain)} slacks without pessimism removal"
    return clocks, pins, plain


# Plain copies of the kit's views are made once, ahead of the sessions that share them.
for corner in CORNERS:
    cell_libraries(corner)
pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)
insertion_jobs = {corner: pool.submit(partition_session, corner) for corner in CORNERS}
engine_jobs = {(mode, corner): pool.submit(engine_session, mode, corner) for mode in MODES for corner in CORNERS}
insertion = {corner: job.result() for corner, job in insertion_jobs.items()}

# Each placement's figure, relative to that placement's own mean register arrival (its clock pin plus the
# partition's insertion at the corner), in the terms of the partition's constraints: for an input its arrival
# after the edge, for an output the time taken outside before the next edge (setup) or the hold it must give.
# An input's figure counts from the clock at the pin as the engine's own check sees it: the early arrival plus the
# common pessimism removed for setup, the late arrival less it for hold. An output's figure comes from the required
# time at the pin, which carries the removal already.
budgets = read_budgets(args.config)
rows = []
for (mode, corner), job in engine_jobs.items():
    outcome = job.result()
    if outcome is None or isinstance(outcome, str) or insertion[corner] is None:
        results.fail(f"{mode} {corner} session", outcome if isinstance(outcome, str) else f"no figures, see {work}")
        continue
    clocks, pins, plain = outcome
    if len(clocks) != 8:
        results.fail(f"{mode} {corner} placements", f"{len(clocks)} partition clock pins read, 8 expected")
        continue
    period = MODES[mode]
    side = SIDES[corner]
    for instance, port, direction, arrival_max, arrival_min, slack_max, slack_min in pins:
        clock_late, clock_early = clocks[instance]
        reference = clock_late + insertion[corner]
        if direction == "input":
            # An input is captured inside on the pin's early clock for setup and its late clock for hold, less the
            # common pessimism that the engine's check removes (zero where either slack is missing).
            plain_max, plain_min = plain[(instance, port)]
            credit_max = slack_max - plain_max if not math.isnan(slack_max - plain_max) else 0.0
            credit_min = slack_min - plain_min if not math.isnan(slack_min - plain_min) else 0.0
            if side == "max":
                figure = arrival_max - (clock_early + credit_max + insertion[corner])
            else:
                figure = arrival_min - (clock_late - credit_min + insertion[corner])
        elif side == "max":
            figure = period + reference - (arrival_max + slack_max)
        else:
            figure = reference - (arrival_min - slack_min)
        budget = budget_of(budgets, port, direction, mode)
        if budget is None:
            # Test controls under case analysis have neither a path nor a budget in the functional modes.
            if not math.isnan(figure):
                results.fail(f"{instance}/{port} {mode}", "timed, but no budget in the configuration")
            continue
        entry, low, high = budget
        limit = high if side == "max" else low
        rows.append((mode, corner, side, entry, direction, instance, port, figure, limit))

# A pin with no path in a mode (a constant, a test port outside shift) has no figure there.
timed = [row for row in rows if not math.isnan(row[7])]
untimed = len(rows) - len(timed)

if args.table:
    with open(args.table, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mode", "corner", "check", "budget", "direction", "instance", "pin", "figure_ps", "budget_ps"])
        for row in sorted(rows):
            figure = "no path" if math.isnan(row[7]) else f"{row[7]:.1f}"
            writer.writerow([*row[:7], figure, f"{row[8]:.0f}"])

# Worst placement of every budget entry, mode and check
worst = {}
for mode, corner, side, entry, direction, instance, port, figure, limit in timed:
    key = (entry, direction, mode, side)
    if key not in worst or (figure > worst[key][0] if side == "max" else figure < worst[key][0]):
        worst[key] = (figure, limit, instance, port)
for (entry, direction, mode, side), (figure, limit, instance, port) in sorted(worst.items()):
    fits = figure <= limit if side == "max" else figure >= limit
    results.check(f"{direction} {entry} {mode} {'setup' if side == 'max' else 'hold'}", fits,
                  f"worst {figure:.1f} ps at {instance}/{port}", f"budget {limit:.0f} ps")

# The budgets as SDC, for the hand-off
if args.sdc:
    with open(args.sdc, "w") as out:
        out.write(f"# Partition port budgets of {args.config} (ps, against the partition's mean register arrival),\n")
        out.write("# generated by scripts/port_budgets.py\n")
        out.write("source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n")
        for mode in MODES:
            out.write(f"\n# {mode}\nif {{$tfe_mode eq \"{mode}\"}} {{\n")
            for name, direction, modes, unit, low, high in budgets:
                if mode not in modes:
                    continue
                scale = MODES[mode] / 100.0 if unit == "pct" else 1.0
                command = "set_input_delay" if direction == "input" else "set_output_delay"
                ports = f"[get_ports -quiet {{{name}}}]" if direction == "input" else f"[get_ports -quiet {{{name}}}]"
                out.write(f"  {command} {{*}}$outside -max {high * scale:.0f} {ports}\n")
                out.write(f"  {command} {{*}}$outside -min {low * scale:.0f} {ports}\n")
            out.write("}\n")

results.info(f"{len(timed)} pin figures timed, {untimed} pins without a path in their mode")
if not timed:
    results.fail("figures", "no pin was timed")
results.finish()
