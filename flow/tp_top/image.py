# ============================================================================
# image.py  Picture of the placed top
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# Frame colour, fill colour and stipple of each kind of box
styles = {
    "die": (0x000000, 0xffffff, 1),
    "partition": (0x404040, 0xd8d8d8, 0),
    "fence": (0xe08020, 0xffffff, 1),
    "tap": (0xb0b0b0, 0xb0b0b0, 0),
    "free": (0xd02020, 0xd02020, 0),
}
fence_colours = [0x2060c0, 0x20a060, 0x8040c0, 0xc04080, 0x2090a0, 0xa08000, 0x606060, 0x4080ff]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tp_top")
layers = {}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "tp_top"

# Partitions and taps first, member cells above them, fence outlines on top
order = ["die", "partition", "tap"] + sorted(k for k in layers if k not in styles) + ["free", "fence"]
member = 0
for kind in order:
    if kind not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0@{index + 1}"
    properties.source_layer_index = layers[kind]
    properties.source_cellview = index
    if kind in styles:
        frame, fill, stipple = styles[kind]
    else:
        frame = fill = fence_colours[member % len(fence_colours)]
        stipple = 0
        member += 1
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.max_hier()
view.save_image(picture, 800, 880)
