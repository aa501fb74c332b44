"""Cell, flop and area counts of a mapped netlist, with areas from the LEF views."""

import os
import re
import sys
from collections import Counter


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path, top):
    cells = Counter()
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = re.split(r"[ (]", words[1])[0]
        elif module == top and len(words) >= 2 and re.match(r"^[A-Za-z_]\w*$", words[0]) \
                and words[0] not in ("input", "output", "inout", "wire", "assign", "endmodule"):
            cells[words[0]] += 1
    return cells


netlist, top = sys.argv[1], sys.argv[2]
lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("BLOCK_LEFS", "").split()
sizes = lef_sizes(lefs)
cells = netlist_cells(netlist, top)

groups = Counter()
areas = Counter()
vts = Counter()
for master, count in cells.items():
    area = sizes.get(master, 0.0) * count
    if master.startswith(("fakeram", "fakeregfile")):
        kind = "macros"
    elif not master.endswith(("_L", "_R", "_SL")):
        kind = "blocks"
    elif master.startswith(("DFF", "SDF")):
        kind = "flops"
    elif master.startswith("ICG"):
        kind = "clock gates"
    else:
        kind = "logic"
    groups[kind] += count
    areas[kind] += area
    if kind not in ("macros", "blocks"):
        vts[master.rsplit("_", 1)[-1]] += count

standard = sum(groups[k] for k in ("flops", "clock gates", "logic"))
print(f"design          {top}")
print(f"standard cells  {standard}")
for kind in ("flops", "clock gates", "logic", "macros", "blocks"):
    print(f"{kind:<15} {groups[kind]:>7}  {areas[kind]:>10.1f} um2")
print(f"cell area       {sum(areas[k] for k in ('flops', 'clock gates', 'logic')):>18.1f} um2")
print("threshold       " + "  ".join(f"{vt} {n}" for vt, n in sorted(vts.items())))
