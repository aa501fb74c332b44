"""Picture of a clock tree over its floorplan, from the segments that the tree stage writes (klayout -zz -r)."""

import pya

source = globals().get("source")
out = globals().get("out")
title = globals().get("title", "")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
colours = {
    "die": 0x808080, "macro": 0x4a6fa5, "sink": 0xb0b0b0, "macro_pin": 0x4a6fa5, "gate": 0xd62728,
    "depth0": 0x000000, "depth1": 0x1f1f8f, "depth2": 0x2ca02c, "depth3": 0xff7f0e, "depth4": 0x9467bd,
    "depth5": 0x8c564b, "depth6": 0xe377c2, "depth7": 0x17becf,
}
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}


def box(x0, y0, x1, y1):
    return pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def line(x0, y0, x1, y1, width):
    return pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)], width)


# Buffers draw their net as an L from driver to load, thicker near the root. Register sinks get a short stub only.
for raw in open(source):
    fields = raw.split()
    if not fields:
        continue
    kind = fields[0]
    if kind == "die":
        x0, y0, x1, y1 = map(float, fields[1:5])
        top.shapes(layers["die"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                    pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.8))
    elif kind == "macro":
        top.shapes(layers["macro"]).insert(box(*map(float, fields[1:5])))
    else:
        depth = int(fields[1])
        x0, y0, x1, y1 = map(float, fields[2:6])
        if kind in ("buffer", "gate"):
            width = max(0.25, 2.0 - 0.35 * depth)
            top.shapes(layers[f"depth{min(depth, 7)}"]).insert(line(x0, y0, x1, y1, width))
            if kind == "gate":
                top.shapes(layers["gate"]).insert(pya.DBox(x1 - 0.8, y1 - 0.8, x1 + 0.8, y1 + 0.8))
        elif kind == "macro_pin":
            top.shapes(layers[f"depth{min(depth, 7)}"]).insert(line(x0, y0, x1, y1, 0.6))
        else:
            top.shapes(layers["sink"]).insert(pya.DBox(x1 - 0.15, y1 - 0.15, x1 + 0.15, y1 + 0.15))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "tree"
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("sink", "gate") or name.startswith("depth") else 5
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
width = 1600
height = max(400, int(width * bbox.height() / max(bbox.width(), 1.0)))
view.save_image(out, width, min(height, 2400))
print(f"{out}: {title}")
