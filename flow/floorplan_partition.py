"""Partition floorplan on OpenDB: outline from the netlist's area, macro columns, keep-outs and pins."""

import math
import os
import re

from openroad import Design, Tech

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)

# The floorplan needs no timing views, so the cells' missing Liberty is expected here.
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN"])
block = design.getBlock()
dbu = tech.getDB().getTech().getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Outline from the mapped area
# Every DFFHQN becomes its SDFH twin after the floorplan, so the twin's area is counted here.
db = tech.getDB()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    twin = db.findMaster(re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)) if name.startswith("DFFHQN") else None
    cell_area += area_um2(twin or master)
macro_area = sum(area_um2(inst.getMaster()) for inst in macros)

utilization = float(env.get("CORE_UTILIZATION", "0.52"))
aspect = float(env.get("CORE_ASPECT", "1.4"))
row_height = 0.270
site_width = 0.054
core_area = (cell_area + macro_area) / utilization
core_height = math.ceil(math.sqrt(core_area / aspect) / row_height) * row_height
core_width = math.ceil(aspect * core_height / site_width) * site_width
margin = 4 * row_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
core = block.getCoreArea()


# Macro roles
# Names come from the wrappers' instances: LVS and SUB share a master and are told apart by name.
def role_of(inst):
    master = inst.getMaster().getName()
    if master.startswith("fakeregfile_128x64"):
        return "PEND"
    if master.startswith("fakeram_256x64"):
        return "ORD"
    if master.startswith("fakeram_256x128"):
        return "SUB" if re.search(r"sub", inst.getName(), re.I) else "LVS"
    return None


def bank_of(inst):
    numbers = re.findall(r"\d+", inst.getName())
    return int(numbers[-1]) if numbers else 0


roles = {}
for inst in macros:
    roles.setdefault(role_of(inst), []).append(inst)
for role in roles:
    roles[role].sort(key=lambda inst: (bank_of(inst), inst.getName()))
print("macros: " + ", ".join(f"{role} {len(insts)}" for role, insts in sorted(roles.items())))

# Macro columns, from the spine edge outward
# Each entry is (role, bank, side, pin edge, stack). A west stack sits back to back with the east stack of its
# side. Pins face east (MY) or west (R0), so every pin edge looks into a channel or an edge strip.
columns = [
    [("SUB", 0, "north", "east", "east"), ("PEND", 3, "south", "east", "east"), ("PEND", 2, "south", "west", "west")],
    [("PEND", 1, "south", "east", "east"), ("PEND", 0, "south", "west", "west")],
    [("LVS", 1, "north", "east", "east"), ("LVS", 0, "north", "west", "west")],
    [("LVS", 3, "south", "east", "east"), ("LVS", 2, "south", "west", "west")],
    [("ORD", 0, "north", "east", "east"), ("ORD", 1, "south", "east", "east"),
     ("ORD", 2, "north", "west", "west"), ("ORD", 3, "south", "west", "west")],
]


def macro_for(role, bank):
    insts = roles.get(role, [])
    return insts[bank] if bank < len(insts) else None


def width_of(inst):
    return inst.getMaster().getWidth() / dbu


def height_of(inst):
    return inst.getMaster().getHeight() / dbu


layout = []
for column in columns:
    entries = [(macro_for(role, bank), side, pins, stack) for role, bank, side, pins, stack in column]
    entries = [entry for entry in entries if entry[0] is not None]
    if entries:
        layout.append(entries)
leftover = [inst for inst in macros if not any(inst is entry[0] for column in layout for entry in column)]
if leftover:
    raise SystemExit("ERROR: macros without a column: " + " ".join(inst.getName() for inst in leftover))


def column_width(column):
    stacks = {}
    for inst, side, _, stack in column:
        stacks[(side, stack)] = max(stacks.get((side, stack), 0.0), width_of(inst))
    return max(stacks.get((side, "east"), 0.0) + stacks.get((side, "west"), 0.0) for side in ("north", "south"))


# Channel widths
# Pin channels are capped at 10 um. The strips at the spine and outer edges take the rest.
# Each column is snapped west to the site grid twice, which can widen a channel by two sites, so the nominal
# width leaves that much room under the cap.
column_widths = [column_width(column) for column in layout]
free = core_width - sum(column_widths)
channel = min(10.0 - 2 * site_width, free / (len(layout) + 1))
strip = (free - channel * (len(layout) - 1)) / 2
if strip < channel:
    raise SystemExit(f"ERROR: core too narrow for the macro columns ({free:.1f} um free)")
print(f"columns {', '.join(f'{w:.2f}' for w in column_widths)} um, channels {channel:.2f} um, strips {strip:.2f} um")

# Placement on the site grid in x and the M4 track grid in y
# Macro pins then sit on M4 tracks. Snapping rounds west, so a west stack can never overlap its east neighbour.
core_x = core.xMin() / dbu
core_top = core.yMax() / dbu
core_bottom = core.yMin() / dbu
track_y = 0.048


def snap_west(x):
    return core_x + math.floor((x - core_x) / site_width + 1e-9) * site_width


east = snap_west(core.xMax() / dbu - strip)
for column in layout:
    west_edge = {}
    column_west = east
    for stack in ("east", "west"):
        for inst, side, pins, entry_stack in column:
            if entry_stack != stack:
                continue
            x = snap_west((east if stack == "east" else west_edge[side]) - width_of(inst))
            if side == "north":
                y = math.floor((core_top - height_of(inst)) / track_y) * track_y
            else:
                y = math.ceil(core_bottom / track_y) * track_y
            orient = "MY" if pins == "east" else "R0"
            design.evalTclString(
                f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
            west_edge[side] = min(west_edge.get(side, x), x)
            column_west = min(column_west, x)
    east = snap_west(column_west - channel)

# Pins
# Spine edge (east): clock at mid-height, ticks to the north, configuration, BIST and scan to the south.
# Outer edge (west): the egress stream and client_ready, centred.
outer_pattern = re.compile(r"^(egress_|client_ready)")
north_order = ["tick_valid", "tick_index", "tick_type", "tick_payload"]
south_order = ["rst_n", "cfg_", "bist_", "test_mode", "scan_en", "scan_in", "scan_out"]


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name.replace("\\", ""))
    return match.group(1), int(match.group(2) or 0)


def group_rank(name, order):
    for rank, prefix in enumerate(order):
        if name.startswith(prefix):
            return rank
    return len(order)


east_north, east_south, west = [], [], []
clock = None
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name == "clk":
        clock = name
    elif outer_pattern.match(name):
        west.append(name)
    elif group_rank(name, north_order) < len(north_order):
        east_north.append(name)
    else:
        east_south.append(name)
east_north.sort(key=lambda n: (group_rank(n, north_order), bus_key(n)))
east_south.sort(key=lambda n: (group_rank(n, south_order), bus_key(n)))
west.sort(key=bus_key)
if clock is None:
    raise SystemExit("ERROR: no clk port")

design.evalTclString("suppress_message PPL 70")
layers = {"M4": (0.012, 0.048, 0.024), "M6": (0.016, 0.064, 0.032)}
die_box = block.getDieArea()
middle = die_box.yMax() / dbu / 2


def place(name, x, y, layer):
    offset, pitch, width = layers[layer]
    y = offset + round((y - offset) / pitch) * pitch
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{0.240 {width:.3f}}} -force_to_die_boundary")


def spread(names, x, start, stop):
    # Alternate M4 and M6 so neighbours on one layer stay two pin pitches apart.
    step = (stop - start) / max(len(names), 1)
    for index, name in enumerate(names):
        place(name, x, start + (index + 0.5) * step, "M4" if index % 2 == 0 else "M6")


east_x = die_box.xMax() / dbu
west_x = die_box.xMin() / dbu
edge_margin = margin + 2.0
pin_gap = 1.0
place(clock, east_x, middle, "M6")
spread(east_north, east_x, middle + pin_gap, die_box.yMax() / dbu - edge_margin)
spread(list(reversed(east_south)), east_x, edge_margin, middle - pin_gap)
west_span = min(die_box.yMax() / dbu - 2 * edge_margin, 0.5 * len(west))
spread(west, west_x, middle - west_span / 2, middle + west_span / 2)

unplaced = [inst.getName() for inst in macros if not inst.isFixed()]
if unplaced:
    raise SystemExit("ERROR: macros not placed: " + " ".join(unplaced))
design.writeDb(env["OUTPUT_DB"])
