#!/usr/bin/env python3
"""Print the top's [power] sources: modelled bumps on the M9 straps of a placed database.

Run as: openroad -python -exit flow/power_bumps.py build/tfe_engine/2_floorplan.odb OUTPUT [FIRST_ROW_UM [CONFIG]]
With CONFIG, OUTPUT is a copy of that sign-off configuration whose sources are replaced by these.
"""
import sys

import odb

PITCH_UM = 50.0
PAD_UM = 16.0
EDGE_UM = 20.0


def straps(block, net_name):
    """x of the centre of every M9 strap of the net, in um."""
    found = set()
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != "M9":
                continue
            found.add((box.xMin() + box.xMax()) / 2000.0)
    return sorted(found)


def columns(xs, start, width):
    """Straps at least one bump pitch apart, from start onwards."""
    chosen = []
    for x in xs:
        if x < start or x > width - EDGE_UM:
            continue
        if not chosen or x - chosen[-1] >= PITCH_UM:
            chosen.append(x)
    return chosen


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = die.xMax() / 1000.0
height = die.yMax() / 1000.0

# Each rail has its own array of bumps at least 50 um apart. VSS sits half a pitch east of VDD on the same rows, so
# each row holds pads of both rails 25 um apart.
# A pad is modelled by three points along each strap of its rail that lies beneath it.
vdd_straps = straps(block, "VDD")
vss_straps = straps(block, "VSS")
vdd_columns = columns(vdd_straps, EDGE_UM, width)
vss_columns = columns(vss_straps, vdd_columns[0] + PITCH_UM / 2, width)
first_row = float(sys.argv[3]) if len(sys.argv) > 3 else EDGE_UM
rails = {"VDD": (vdd_columns, vdd_straps, first_row), "VSS": (vss_columns, vss_straps, first_row)}
span = PAD_UM * 3 / 8

lines = [f"# {len(vdd_columns)} VDD and {len(vss_columns)} VSS bump columns on the {width:.1f} x {height:.1f} um die,"
         f" rows from y = {first_row:g} um"]
for net, (xs, all_straps, first_y) in rails.items():
    points = []
    for x in xs:
        beneath = [s for s in all_straps if abs(s - x) <= PAD_UM / 2]
        y = first_y
        while y <= height - EDGE_UM:
            for dy in (-span, 0.0, span):
                for strap in beneath:
                    points.append(f'["M9", {strap:.3f}, {y + dy:.3f}]')
            y += PITCH_UM
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[start:start + 4]) + ",")
    lines.append("]")

text = "\n".join(lines) + "\n"

# Splice into a copy of a configuration, in place of its summary line and both source lists
if len(sys.argv) > 4:
    config = open(sys.argv[4]).read().splitlines()
    summary = [i for i, line in enumerate(config) if " bump columns on the " in line]
    starts = [i for i, line in enumerate(config) if line.startswith("sources.")]
    if len(summary) != 1 or len(starts) != 2:
        sys.exit(f"{sys.argv[4]}: expected one bump summary line and two source lists")
    end = next(i for i in range(starts[1], len(config)) if config[i] == "]")
    kept = config[:summary[0]] + config[summary[0] + 1:starts[0]] + config[end + 1:]
    insert = starts[0] - 1
    kept[insert:insert] = lines[1:]
    kept.insert(summary[0], lines[0])
    text = "\n".join(kept) + "\n"

with open(sys.argv[2], "w") as output:
    output.write(text)
