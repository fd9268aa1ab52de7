# Run as: klayout -zz -r flow/det_tile/render.py -rd layout_file=... -rd lefs="..." -rd out=... [-rd heatmap=...]
import csv
import sys

import pya

# LAYOUT FROM DEF AND LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
index = view.load_layout(layout_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# LAYER COLOURS
# Cell outlines, the SRAM bodies (M4 obstruction) and pins, the supply straps
# on M5 and M6 and the soft blockages. Other layers are left out.
colours = {
    "OUTLINE": (0xb0b0b0, 0xf0f0f0, 0),
    "M4.OBS": (0x2040c0, 0x6080ff, 5),
    "M4.PIN": (0x001080, 0x001080, 0),
    "M5": (0xc09010, 0xc09010, 0),
    "M6": (0x108040, 0x108040, 0),
    "PLACEMENT_BLK": (0xd00000, 0xd00000, 1),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in colours:
        continue
    frame, fill, dither = colours[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# CONGESTION MAP
# The global-route cells are averaged over squares of 5.4 um, the strap
# pitch, and coloured by the usage of their tracks: blue to 40%, green to
# 60%, yellow to 80%, orange to 100% and red beyond. Only the SRAM outlines
# are drawn over it.
if "heatmap" in globals() and heatmap:
    bands = [(40.0, 0x4060d0), (60.0, 0x40b040), (80.0, 0xe0d020), (100.0, 0xff8000), (1.0e9, 0xff0000)]
    step = 5.4
    with open(heatmap) as table:
        rows = list(csv.reader(table))
    if len(rows) < 2 or not rows[0][0].startswith("x0"):
        sys.exit(f"render: {heatmap} is not a heat map")
    sums = {}
    for row in rows[1:]:
        x0, y0, x1, y1, value = (float(field) for field in row)
        key = (int((x0 + x1) / 2 / step), int((y0 + y1) / 2 / step))
        total, count = sums.get(key, (0.0, 0))
        sums[key] = (total + value, count + 1)

    view.clear_layers()
    dbu = layout.dbu
    for number, (limit, colour) in enumerate(bands):
        target = layout.layer(pya.LayerInfo(1000 + number, 0))
        node = pya.LayerPropertiesNode()
        node.source = f"{1000 + number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        lower = bands[number - 1][0] if number else -1.0
        for (bx, by), (total, count) in sums.items():
            if lower < total / count <= limit:
                top.shapes(target).insert(pya.Box(int(bx * step / dbu), int(by * step / dbu),
                                                  int((bx + 1) * step / dbu), int((by + 1) * step / dbu)))
    for name, frame in (("M4.OBS", 0x000000),):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.name == name:
                node = pya.LayerPropertiesNode()
                node.source = f"{info.layer}/{info.datatype}@{index + 1}"
                node.frame_color = frame
                node.fill_color = frame
                node.dither_pattern = 1
                node.width = 2
                view.insert_layer(view.end_layers(), node)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1200, int(height) if "height" in globals() else 900)
print(f"render: wrote {out}")
