"""Budget views of the partition for the engine's repair stages.

The partition's timing view tells the engine only what the partition itself needs, which leaves the engine free to
spend the rest of the cycle on its side of a boundary path: in r23 the engine delivered rst_n 657.5 ps after the
partition's mean register clock against a budget of 424 ps, while its own check passed with 113.5 ps to spare. A
budget view moves each boundary arc to the partition's port budget (the [[timing.port]] entries of the partition's
sign-off configuration, functional mode), so that the engine's repair works every boundary path to the budget:

- an input's setup becomes period - setup uncertainty - insertion - budget maximum, so that the engine's check
  requires the pin's data within the budget after the partition's mean register clock (slow view);
- an input's hold becomes insertion + budget minimum - hold uncertainty (fast view);
- an output's clock-to-output tables rise by a constant, so that the data leaves the pin at insertion + period -
  budget maximum at the smallest load, and the engine keeps the budget for its side (slow view).

An arc is only ever made stricter: where the partition's own figure is the harder one, it stays. The views serve
the flow's repair stages alone; sign-off, the hold ECO and the own checks read the partition's real views.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="the partition's real timing view of the corner")
parser.add_argument("--out", required=True)
parser.add_argument("--config", default="signoff/tfe_partition.toml")
parser.add_argument("--side", choices=("setup", "hold"), required=True, help="setup for the slow view, hold for the fast")
parser.add_argument("--insertion", type=float, required=True, help="partition's mean register clock arrival from its pin, ps")
parser.add_argument("--period", type=float, default=943.0)
parser.add_argument("--setup-uncertainty", type=float, default=28.0)
parser.add_argument("--hold-uncertainty", type=float, default=8.0)
parser.add_argument("--mode", default="func")
parser.add_argument("--pins", nargs="+", default=["*"], help="patterns of the pins whose arcs move (default every pin)")
args = parser.parse_args()


def read_budgets(path, mode):
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                low, high = (1000.0 * value for value in entry[f"{direction}_ns"])
                budgets.append((entry["name"], direction, low, high))
            elif f"{direction}_pct" in entry:
                low, high = (args.period * value / 100.0 for value in entry[f"{direction}_pct"])
                budgets.append((entry["name"], direction, low, high))
    return budgets


def budget_of(budgets, pin, direction):
    # As sign-off combines them: every matching entry counts, the lowest minimum and the highest maximum stand.
    found = None
    for name, side, low, high in budgets:
        if side == direction and fnmatch.fnmatchcase(pin, name):
            found = (low, high) if found is None else (min(found[0], low), max(found[1], high))
    return found


budgets = read_budgets(args.config, args.mode)
if not budgets:
    sys.exit(f"budget_views: no [[timing.port]] budget for mode {args.mode} in {args.config}")

lines = open(args.view).read().split("\n")
out = []
pin = None
direction = None
timing_type = None
changed = {"setup": 0, "hold": 0, "output": 0}
kept = 0
offset = None
table = None
for line in lines:
    match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if match:
        pin, direction, timing_type, offset = match.group(1), None, None, None
    elif re.match(r"\s*bus\(", line):
        pin, direction, timing_type, offset = None, None, None, None
    match = re.match(r"\s*direction : (\w+);", line)
    if match and pin is not None:
        direction = match.group(1)
    if re.match(r"\s*timing\(\)\s*\{", line):
        timing_type, offset, table = None, None, None
    match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", line)
    if match:
        table = match.group(1)
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        timing_type = match.group(1)
    budget = None
    if pin and direction in ("input", "output") and pin != "clk" and any(fnmatch.fnmatchcase(pin, name) for name in args.pins):
        budget = budget_of(budgets, pin, direction)
    values = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', line)
    if values and budget is not None:
        numbers = [float(value) for value in values.group(2).split(",")]
        low, high = budget
        target = None
        if direction == "input" and timing_type == "setup_rising" and args.side == "setup":
            target = args.period - args.setup_uncertainty - args.insertion - high
            new = [max(value, target) for value in numbers]
            key = "setup"
        elif direction == "input" and timing_type == "hold_rising" and args.side == "hold":
            target = args.insertion + low - args.hold_uncertainty
            new = [max(value, target) for value in numbers]
            key = "hold"
        elif (direction == "output" and timing_type == "rising_edge" and args.side == "setup"
              and table in ("cell_rise", "cell_fall")):
            target = args.insertion + args.period - high
            shift = max(0.0, target - numbers[0])
            new = [value + shift for value in numbers]
            key = "output"
        if target is not None:
            if new != numbers:
                changed[key] += 1
            else:
                kept += 1
            line = values.group(1) + ",".join(f"{value:.5f}" for value in new) + values.group(3)
    out.append(line)

if sum(changed.values()) == 0:
    sys.exit(f"budget_views: no arc of {args.view} moved to a budget")
with open(args.out, "w") as stream:
    stream.write("\n".join(out))
print(f"budget view {args.out}: {changed['setup']} setup, {changed['hold']} hold and {changed['output']} "
      f"clock-to-output tables moved to the budgets, {kept} left at the partition's own harder figure")
