"""Floorplan and scan targets on the placed partition and the flow's settings, run with openroad -python."""

import argparse
import glob
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="placed partition database")
parser.add_argument("--top-netlist", help="synthesized top netlist, for the chain length estimate")
parser.add_argument("--top-db", help="placed top database, where one exists")
parser.add_argument("--flow-dir", default="flow")
parser.add_argument("--build-dir", default="build")
parser.add_argument("--utilization", type=float, nargs=2, default=[0.45, 0.60], metavar=("MIN", "MAX"))
args = parser.parse_args()

# Targets of the plan
UTILIZATION_TARGET = 0.52
CHANNEL_MAX_UM = 10.0
PARTITION_CHAINS = 12
TOP_CHAINS = 4
CHAIN_SPREAD = 0.10
SPINE_PINS = re.compile(r"^(tick_|cfg_|bist_|scan_|clk$|rst_n$|test_mode$)")
OUTER_PINS = re.compile(r"^(egress_|client_ready)")
PARTITION_SIGNAL_LAYERS = 6
TOP_SIGNAL_LAYERS = 7
PARTITION_SUPPLY_LAYERS = 7

failures = []


def result(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    if not ok:
        failures.append(name)


def info(name, text):
    print(f"INFO  {name}: {text}")


def plain(name):
    return name.replace("\\", "")


def level_of(layer):
    match = re.match(r"^M(\d+)$", layer.getName())
    return int(match.group(1)) if match else None


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def read_db(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design.getBlock()


if not os.path.isfile(args.partition):
    result(False, "partition database", f"{args.partition} does not exist")
    print("FLOORPLAN CHECK FAIL")
    sys.exit(1)

tech, block = read_db(args.partition)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
print(f"partition {args.partition}: {len(cells)} cells, {len(macros)} macros, "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")

# Utilization
# Cells and macros over the core, as the floorplan sizes it.
core_um2 = core.dx() * core.dy() / dbu / dbu
cell_um2 = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
macro_um2 = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
utilization = (cell_um2 + macro_um2) / core_um2
low, high = args.utilization
result(low <= utilization <= high, "utilization",
       f"{100 * utilization:.1f}% (cells {cell_um2:.0f} um2 + macros {macro_um2:.0f} um2 over core {core_um2:.0f} um2), "
       f"target {100 * UTILIZATION_TARGET:.0f}%, allowed {100 * low:.0f}% to {100 * high:.0f}%")

# Keep-outs
# The halo is the tap cell step's, unless the database carries one on the instance.
pdn_script = os.path.join(args.flow_dir, "pdn_partition.tcl")
keepout = {}
if os.path.isfile(pdn_script):
    for axis in ("x", "y"):
        match = re.search(rf"^\s*set\s+keepout_{axis}\s+([0-9.]+)", open(pdn_script).read(), re.M)
        if match:
            keepout[axis] = float(match.group(1))
if len(keepout) != 2:
    result(False, "keep-outs", f"no keepout_x and keepout_y in {pdn_script}")
else:
    rows = list(block.getRows())
    row_hits = []
    for macro in macros:
        box = macro.getBBox()
        halo = macro.getHalo()
        if halo is not None:
            margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
        else:
            margins = (round(keepout["x"] * dbu), round(keepout["y"] * dbu)) * 2
        zone = odb.Rect(box.xMin() - margins[0], box.yMin() - margins[1],
                        box.xMax() + margins[2], box.yMax() + margins[3])
        row_hits += [(row.getName(), plain(macro.getName())) for row in rows if overlap(row.getBBox(), zone)]
    result(not row_hits, "keep-outs, rows",
           f"{len(row_hits)} rows inside a halo of {keepout['x']} x {keepout['y']} um"
           + (f", first {row_hits[0][0]} at {row_hits[0][1]}" if row_hits else f" over {len(rows)} rows"))


def cells_on_macros(block):
    hits = []
    boxes = [(plain(inst.getName()), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        x = (cell.xMin() + cell.xMax()) / 2
        y = (cell.yMin() + cell.yMax()) / 2
        for name, box in boxes:
            if overlap(cell, box):
                depth = max(0, min(x - box.xMin(), box.xMax() - x, y - box.yMin(), box.yMax() - y))
                hits.append((plain(inst.getName()), name, depth / block.getDbUnitsPerMicron()))
    return hits


def later_stage(level_dir, after, skip):
    # The newest stage database past the given one, where the flow has gone further.
    stages = sorted(glob.glob(os.path.join(level_dir, "[3-6]_*.odb")))
    stages = [path for path in stages if not re.match(skip, os.path.basename(path)) and os.path.getmtime(path) >= after]
    return stages[-1] if stages else None


# Cells off the macros
# Global placement leaves cells unlegalized, so they are held to this only from detailed placement on, where
# every cell sits on a row. Before that the overlaps are reported.
unlegalized = r"^(2_|3_[12]_)"
hits = cells_on_macros(block)
if re.match(unlegalized, os.path.basename(args.partition)):
    info("keep-outs, cells", f"{len(hits)} unlegalized cells overlap a macro in {args.partition}, "
         f"up to {max([depth for _, _, depth in hits], default=0):.2f} um deep")
    legal_db = later_stage(os.path.dirname(args.partition), os.path.getmtime(args.partition), unlegalized)
    if legal_db:
        _, legal_block = read_db(legal_db)
        hits = cells_on_macros(legal_block)
        result(not hits, "keep-outs, cells", f"{len(hits)} cells over a macro in {legal_db}"
               + (f", first {hits[0][0]} on {hits[0][1]}" if hits else ""))
    else:
        info("keep-outs, cells", "no legalized placement yet, so no cell is held to the macros")
else:
    result(not hits, "keep-outs, cells", f"{len(hits)} cells over a macro"
           + (f", first {hits[0][0]} on {hits[0][1]}" if hits else ""))

# Pin sides
# In the west master the spine edge is east and the outer edge west.
wrong, unknown = [], []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    box = bterm.getBBox()
    if SPINE_PINS.match(name):
        side, ok = "east", box.xMax() == die.xMax()
    elif OUTER_PINS.match(name):
        side, ok = "west", box.xMin() == die.xMin()
    else:
        unknown.append(name)
        continue
    if not ok:
        wrong.append(f"{name} (x {box.xMin() / dbu:.3f} um, wanted {side})")
result(not wrong, "pin sides", f"{len(wrong)} pins off their edge" + (": " + ", ".join(wrong[:5]) if wrong else ""))
result(not unknown, "pin sides, assignment",
       f"{len(unknown)} ports belong to neither edge" + (": " + ", ".join(unknown[:5]) if unknown else ""))


# Macro pin edges and channels
# A macro's pin edge is the side of its box nearest to its signal pins, in the placed orientation.
def pin_edge(macro):
    box = macro.getBBox()
    xs, ys = [], []
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return None
    distance = {"west": sum(x - box.xMin() for x in xs), "east": sum(box.xMax() - x for x in xs),
                "south": sum(y - box.yMin() for y in ys), "north": sum(box.yMax() - y for y in ys)}
    return min(distance, key=distance.get)


edges = {macro.getName(): pin_edge(macro) for macro in macros}
axes = {"east": "x", "west": "x", "north": "y", "south": "y"}
pin_axes = {axes[edge] for edge in edges.values() if edge}
if None in edges.values() or len(pin_axes) != 1:
    result(False, "macro orientation", f"pin edges do not share one axis: {sorted(set(map(str, edges.values())))}")
else:
    axis = pin_axes.pop()

    def span(box, along):
        return (box.xMin(), box.xMax()) if along == "x" else (box.yMin(), box.yMax())

    # Columns: macros whose extents along the pin axis meet or overlap, back to back
    extents = sorted((span(macro.getBBox(), axis) + (macro,) for macro in macros), key=lambda e: e[0])
    columns = []
    for start, stop, macro in extents:
        if columns and start <= columns[-1][1] + 2 * round(keepout.get(axis, 0) * dbu):
            columns[-1][1] = max(columns[-1][1], stop)
            columns[-1][2].append(macro)
        else:
            columns.append([start, stop, [macro]])
    core_low, core_high = span(core, axis)
    channels = [(columns[k][1], columns[k + 1][0]) for k in range(len(columns) - 1)]
    widths = [(stop - start) / dbu for start, stop in channels]
    strips = [(columns[0][0] - core_low) / dbu, (core_high - columns[-1][1]) / dbu] if columns else []
    wide = [f"{width:.3f}" for width in widths if width > CHANNEL_MAX_UM]
    result(not wide, "channels",
           f"{len(channels)} channels between macro columns, {', '.join(f'{w:.3f}' for w in widths)} um, "
           f"limit {CHANNEL_MAX_UM:.0f} um" + (f", {len(wide)} over" if wide else "")
           + f"; edge strips {', '.join(f'{s:.3f}' for s in strips)} um")

    # Each pin edge looks into a channel or an edge strip that holds standard cell rows.
    rows = list(block.getRows())
    blind = []
    for macro in macros:
        box = macro.getBBox()
        edge = edges[macro.getName()]
        outward = edge in ("east", "north")
        facing = [span(other.getBBox(), axis) for other in macros if other is not macro
                  and span(other.getBBox(), "y" if axis == "x" else "x")[0] < span(box, "y" if axis == "x" else "x")[1]
                  and span(box, "y" if axis == "x" else "x")[0] < span(other.getBBox(), "y" if axis == "x" else "x")[1]]
        if outward:
            near = span(box, axis)[1]
            far = min([start for start, _ in facing if start >= near] + [core_high])
        else:
            near = span(box, axis)[0]
            far = max([stop for _, stop in facing if stop <= near] + [core_low])
        low_edge, high_edge = sorted((near, far))
        across = span(box, "y" if axis == "x" else "x")
        window = odb.Rect(low_edge, across[0], high_edge, across[1]) if axis == "x" \
            else odb.Rect(across[0], low_edge, across[1], high_edge)
        has_rows = high_edge > low_edge and any(overlap(row.getBBox(), window) for row in rows)
        if not has_rows:
            blind.append(f"{plain(macro.getName())} ({macro.getOrient()}, pins {edge}, "
                         f"{(high_edge - low_edge) / dbu:.3f} um to the next macro or core edge)")
    result(not blind, "macro orientation",
           f"{len(macros) - len(blind)} of {len(macros)} macros face a channel or strip with cell rows"
           + (": " + "; ".join(blind[:4]) if blind else ""))


# Scan chains
# The chain counts come from the flow's own recipes, as make would run them.
def recipe_setting(target, name):
    command = ["make", "--no-print-directory", "-n", "-B", f"BUILD_DIR={args.build_dir}", target]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if "scan_stitch.py" in line and f"OUTPUT_DB={target} " in line]
    values = {match for line in lines for match in re.findall(rf"\b{name}=(\S+)", line)}
    return values.pop() if len(values) == 1 else None


def scan_ports(block, kind):
    ports = [plain(bterm.getName()) for bterm in block.getBTerms()]
    return sorted(int(m.group(1)) for m in (re.match(rf"^{kind}\[(\d+)\]$", p) for p in ports) if m)


for level, chains, target in (("partition", PARTITION_CHAINS, f"{args.build_dir}/tfe_partition/3_2_scan.odb"),
                              ("top", TOP_CHAINS, f"{args.build_dir}/tfe_engine/3_2_scan.odb")):
    configured = recipe_setting(target, "SCAN_CHAINS")
    result(configured == str(chains), f"scan chains, {level} setting",
           f"the flow stitches {configured} chains, the plan asks for {chains}")

first = recipe_setting(f"{args.build_dir}/tfe_partition/3_2_scan.odb", "SCAN_FIRST_PORT")
ports_in = scan_ports(block, "scan_in")
ports_out = scan_ports(block, "scan_out")
wanted = list(range(int(first or 0), int(first or 0) + PARTITION_CHAINS))
result(first is not None and ports_in == wanted and ports_out == wanted, "scan chains, partition ports",
       f"scan_in {len(ports_in)} and scan_out {len(ports_out)} ports for chains {wanted[0]} to {wanted[-1]}")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def next_scan_input(net, depth=8):
    # The SI pins that a net reaches, directly or through buffers and lockup latches
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(iterm)
        elif depth and not is_flop(inst) and not inst.getMaster().isBlock() and pin in ("A", "D"):
            outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
            if len(outputs) == 1:
                found += next_scan_input(outputs[0].getNet(), depth - 1)
    return found


def reaches_port(net, port, depth=8):
    if any(plain(bterm.getName()) == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if depth and iterm.isInputSignal() and not is_flop(inst) and iterm.getMTerm().getName() in ("A", "D"):
            outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
            if len(outputs) == 1 and reaches_port(outputs[0].getNet(), port, depth - 1):
                return True
    return False


def trace_chains(block):
    # Follow each scan_in port from flop to flop until the chain's scan_out port.
    lengths = {}
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", plain(bterm.getName()))
        if not match:
            continue
        chain = int(match.group(1))
        net = bterm.getNet()
        count = 0
        while net is not None and count <= len(insts) and not reaches_port(net, f"scan_out[{chain}]"):
            sinks = next_scan_input(net)
            if len(sinks) != 1:
                net = None
                break
            count += 1
            outputs = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        lengths[chain] = count if net is not None else None
    return lengths


# Chain lengths once stitched, else the flop counts that the chains will hold
all_lengths = {}
stitched = later_stage(os.path.dirname(args.partition), os.path.getmtime(args.partition), r"^3_1_")
if stitched:
    _, stitched_block = read_db(stitched)
    lengths = trace_chains(stitched_block)
    broken = [chain for chain, length in lengths.items() if length is None]
    result(not broken and len(lengths) == PARTITION_CHAINS, "scan chains, partition stitched",
           f"{len(lengths)} chains traced in {stitched}" + (f", broken {broken}" if broken else ""))
    all_lengths.update({f"partition {k}": v for k, v in lengths.items() if v is not None})
else:
    flops = sum(1 for inst in cells if is_flop(inst))
    info("scan chains, partition", f"not stitched before {args.build_dir}/tfe_partition/3_2_scan.odb; "
         f"{flops} scan flops make chains of {flops / PARTITION_CHAINS:.0f}")
    all_lengths["partition (expected)"] = flops / PARTITION_CHAINS

if args.top_db and os.path.isfile(args.top_db):
    _, top_block = read_db(args.top_db)
    lengths = {k: v for k, v in trace_chains(top_block).items() if k >= 96}
    all_lengths.update({f"top {k}": v for k, v in lengths.items() if v is not None})
    result(len(lengths) == TOP_CHAINS and None not in lengths.values(), "scan chains, top stitched",
           f"{len(lengths)} chains traced in {args.top_db}")
elif args.top_netlist:
    if not os.path.isfile(args.top_netlist):
        result(False, "scan chains, top", f"{args.top_netlist} does not exist")
    else:
        flops = len(re.findall(r"^\s*(?:DFFHQN|SDFH)\w*\s", open(args.top_netlist).read(), re.M))
        info("scan chains, top", f"{flops} flops in {args.top_netlist} make chains of {flops / TOP_CHAINS:.0f}")
        all_lengths["top (expected)"] = flops / TOP_CHAINS



def chain_order(item):
    level, number = item[0].split(" ", 1)
    return level, int(number) if number.isdigit() else -1


if len(all_lengths) > 1 or stitched:
    shortest = min(all_lengths.values())
    longest = max(all_lengths.values())
    spread = (longest - shortest) / shortest if shortest else float("inf")
    result(spread <= CHAIN_SPREAD, "scan chain lengths",
           f"{shortest:.0f} to {longest:.0f} flops ({', '.join(f'{k} {v:.0f}' for k, v in sorted(all_lengths.items(), key=chain_order))}), "
           f"spread {100 * spread:.1f}%, limit {100 * CHAIN_SPREAD:.0f}%")


# Routing layers
# Signal pins and supply shapes in the database, then the layers that the flow's routing settings name.
def layer_use(block):
    signal, supply = set(), set()
    for bterm in block.getBTerms():
        target = supply if bterm.getSigType() in ("POWER", "GROUND") else signal
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                target.add(level_of(box.getTechLayer()))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        supply.add(level_of(box.getTechLayer()))
        elif net.getWire() is not None:
            for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
                signal.add(level_of(shape.getTechLayer()))
    return {level for level in signal if level}, {level for level in supply if level}


signal, supply = layer_use(block)
result(bool(signal) and max(signal) <= PARTITION_SIGNAL_LAYERS, "routing layers, partition signals",
       f"signal pins and wires on M{min(signal, default=0)} to M{max(signal, default=0)}, "
       f"limit M{PARTITION_SIGNAL_LAYERS}")
result(bool(supply) and max(supply) <= PARTITION_SUPPLY_LAYERS, "routing layers, partition supply",
       f"supply shapes on M{min(supply, default=0)} to M{max(supply, default=0)}, limit M{PARTITION_SUPPLY_LAYERS}")

if args.top_db and os.path.isfile(args.top_db):
    _, top_block = read_db(args.top_db)
    signal, supply = layer_use(top_block)
    result(bool(signal) and max(signal) <= TOP_SIGNAL_LAYERS, "routing layers, top signals",
           f"signal pins and wires on M{min(signal, default=0)} to M{max(signal, default=0)}, "
           f"limit M{TOP_SIGNAL_LAYERS}")

# The flow's routing settings: set_routing_layers, as the router and parasitic estimates read it.
# A script that takes its top layer from ROUTING_TOP_LAYER is held to the value flow.mk passes for each level.
make_text = open(os.path.join(args.flow_dir, "flow.mk")).read()
level_layers = {}
for level, variable in (("partition", "PART_TOP_LAYER"), ("top", "TOP_TOP_LAYER")):
    match = re.search(rf"^{variable}\s*[:?]?=\s*(M\d+)\s*$", make_text, re.M)
    level_layers[level] = match.group(1) if match else None
result(level_layers["partition"] is not None and int(level_layers["partition"][1:]) <= PARTITION_SIGNAL_LAYERS,
       "routing layers, partition setting",
       f"PART_TOP_LAYER {level_layers['partition']} in flow.mk (limit M{PARTITION_SIGNAL_LAYERS})")
result(level_layers["top"] is not None and int(level_layers["top"][1:]) <= TOP_SIGNAL_LAYERS,
       "routing layers, top setting",
       f"TOP_TOP_LAYER {level_layers['top']} in flow.mk (limit M{TOP_SIGNAL_LAYERS})")

settings = []
for path in sorted(glob.glob(os.path.join(args.flow_dir, "*.tcl"))):
    text = open(path).read()
    from_env = re.search(r"^\s*set\s+top_layer\s+\$::env\(ROUTING_TOP_LAYER\)", text, re.M) is not None
    for line in text.splitlines():
        if re.match(r"^\s*set_routing_layers\b", line):
            settings.append((os.path.basename(path), line.strip(), from_env))
if not settings:
    result(False, "routing layers, flow settings",
           f"no set_routing_layers in {args.flow_dir}/*.tcl, so nothing holds routing to "
           f"M{PARTITION_SIGNAL_LAYERS} in the partition and M{TOP_SIGNAL_LAYERS} at the top")
else:
    for path, line, from_env in settings:
        ranges = re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", line)
        highs = [high_layer for _, _, high_layer in ranges]
        if from_env and all(high in ("$top_layer", "${top_layer}") for high in highs):
            levels = ("partition", "top")
            tops = {level: level_layers[level] for level in levels}
            good = all(tops[level] is not None for level in levels)
            result(bool(ranges) and good, f"routing layers, {path}",
                   f"{line} with top_layer from ROUTING_TOP_LAYER: partition {tops['partition']}, top {tops['top']}")
            continue
        unresolved = [value for _, low_layer, high_layer in ranges for value in (low_layer, high_layer)
                      if not re.match(r"^M\d+$", value)]
        numbers = [int(high[1:]) for high in highs if re.match(r"^M\d+$", high)]
        limit = TOP_SIGNAL_LAYERS if "top" in path else PARTITION_SIGNAL_LAYERS
        result(bool(ranges) and not unresolved and max(numbers, default=99) <= limit, f"routing layers, {path}",
               f"{line} (limit M{limit})")

print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
