"""Engine floorplan on OpenDB: four mirrored partition pairs along the spine, directory macros and ports."""

import math
import os
import re

from openroad import Design, Tech

env = os.environ
tech = Tech()
lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split() + env["BLOCK_LEFS"].split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)

# The floorplan needs no timing views, so the cells' missing Liberty is expected here.
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN"])
block = design.getBlock()
dbu = tech.getDB().getTech().getDbUnitsPerMicron()
design.evalTclString("suppress_message PPL 70")


def plain(name):
    return name.replace("\\", "")


def index_of(inst):
    numbers = re.findall(r"\d+", plain(inst.getName()))
    return int(numbers[-1]) if numbers else 0


def width_of(inst):
    return inst.getMaster().getWidth() / dbu


def height_of(inst):
    return inst.getMaster().getHeight() / dbu


partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tfe_partition"),
                    key=index_of)
directory = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39"),
                   key=index_of)
if len(partitions) != 8 or len(directory) != 2:
    raise SystemExit(f"ERROR: expected 8 partitions and 2 directory macros, found {len(partitions)} and {len(directory)}")

# Die
# Pairs stack from south to north with the spine between their spine edges. Each outer edge keeps a strip
# for the egress and client_ready port buffers.
part_width = width_of(partitions[0])
part_height = height_of(partitions[0])
spine = float(env.get("SPINE_WIDTH", "60.0"))
strip = float(env.get("OUTER_STRIP", "8.1"))
pair_gap = float(env.get("PAIR_GAP", "5.4"))
margin = 4 * 0.270
site_width = 0.054
track_pitch_y = 0.192
die_width = math.ceil((2 * (margin + strip + part_width) + spine) / site_width) * site_width
die_height = math.ceil((2 * margin + 4 * part_height + 3 * pair_gap) / 0.270) * 0.270
print(f"partition {part_width:.3f} x {part_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")


def place_macro(inst, x, y, orient):
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")


# Partition pairs
# u_part{2k} is the west master at R0, u_part{2k+1} its mirror (MY), so both spine edges face the spine.
# Origins sit on a common multiple of the M4 and M6 pitches, which keeps the abstract's pins on tracks.
west_x = math.floor((margin + strip) / site_width) * site_width
spine_x0 = west_x + part_width
east_x = math.ceil((spine_x0 + spine) / site_width) * site_width
spine_x1 = east_x
for inst in partitions:
    pair = index_of(inst) // 2
    y = math.floor((margin + pair * (part_height + pair_gap)) / track_pitch_y + 0.999) * track_pitch_y
    y = min(y, math.floor((die_height - margin - part_height) / track_pitch_y) * track_pitch_y)
    if index_of(inst) % 2 == 0:
        place_macro(inst, west_x, y, "R0")
    else:
        place_macro(inst, east_x, y, "MY")

# Directory macros
# Side by side at the spine's south end, pins facing the channel between them: way 0 west (MY), way 1 east (R0).
channel = float(env.get("DIRECTORY_CHANNEL", "12.0"))
pair_width = width_of(directory[0]) + channel + width_of(directory[1])
left = math.floor(((spine_x0 + spine_x1 - pair_width) / 2) / site_width) * site_width
y = math.ceil(margin / 0.048) * 0.048
place_macro(directory[0], left, y, "MY")
place_macro(directory[1], math.ceil((left + width_of(directory[0]) + channel) / site_width) * site_width, y, "R0")

# Pins
# South edge of the spine: clock in the middle, the rest on M3, M5 and M7 in turn to either side.
# Outer edges: each egress and client_ready port level with the partition pin that it feeds or reads.
outer_pattern = re.compile(r"^(egress_|client_ready)")
layers = {"M3": (0.009, 0.036, 0.018), "M5": (0.012, 0.048, 0.024), "M7": (0.016, 0.064, 0.032),
          "M4": (0.012, 0.048, 0.024), "M6": (0.016, 0.064, 0.032)}


def snap(value, layer):
    offset, pitch, _ = layers[layer]
    return offset + round((value - offset) / pitch) * pitch


def place_pin(name, layer, x, y, vertical):
    width = layers[layer][2]
    size = f"{width:.3f} 0.240" if vertical else f"0.240 {width:.3f}"
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                         f" -pin_size {{{size}}} -force_to_die_boundary")


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", plain(name))
    return match.group(1), int(match.group(2) or 0)


south, outer = [], []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    (outer if outer_pattern.match(plain(bterm.getName())) else south).append(bterm)
south.sort(key=lambda bterm: bus_key(bterm.getName()))

clock = [bterm for bterm in south if plain(bterm.getName()) == "clk"]
others = [bterm for bterm in south if plain(bterm.getName()) != "clk"]
middle = (spine_x0 + spine_x1) / 2
place_pin(clock[0].getName(), "M5", snap(middle, "M5"), 0.0, True)
half = (spine_x1 - spine_x0) / 2 - 1.0
step = 2 * half / (len(others) + 1)
for index, bterm in enumerate(others):
    slot = (index // 2 + 1) * step / 2 * (1 if index % 2 == 0 else -1)
    layer = ("M3", "M5", "M7")[index % 3]
    place_pin(bterm.getName(), layer, snap(middle + slot + (step / 4 if slot > 0 else -step / 4), layer), 0.0, True)


def partition_pin(bterm):
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        if iterm.getInst().getMaster().getName() == "tfe_partition":
            return iterm
    return None


fallback = {}
for bterm in outer:
    iterm = partition_pin(bterm)
    if iterm is None:
        stem, bit = bus_key(bterm.getName())
        fallback.setdefault(stem, []).append((bit, bterm))
        continue
    box = iterm.getBBox()
    y = (box.yMin() + box.yMax()) / 2 / dbu
    west = box.xMin() < (spine_x0 + spine_x1) / 2 * dbu
    layer = "M4" if iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName() == "M4" else "M6"
    place_pin(bterm.getName(), layer, 0.0 if west else die_width, snap(y, layer), False)

# Ports that reach the partitions through logic take their slice's share of the partition's height.
for stem, bits in fallback.items():
    bits.sort(key=lambda item: item[0])
    per_partition = len(bits) // len(partitions)
    for position, (bit, bterm) in enumerate(bits):
        owner = partitions[min(position // max(per_partition, 1), len(partitions) - 1)]
        box = owner.getBBox()
        share = (position % max(per_partition, 1) + 0.5) / max(per_partition, 1)
        y = box.yMin() / dbu + part_height * (0.3 + 0.4 * share)
        layer = "M4" if position % 2 == 0 else "M6"
        place_pin(bterm.getName(), layer, 0.0 if index_of(owner) % 2 == 0 else die_width, snap(y, layer), False)

unplaced = [inst.getName() for inst in partitions + directory if not inst.isFixed()]
if unplaced:
    raise SystemExit("ERROR: macros not placed: " + " ".join(unplaced))
design.writeDb(env["OUTPUT_DB"])
