# Run as: klayout -zz -r flow/mimo_detector/render.py -rd layout_file=DEF -rd lefs="LEF ..." -rd out=PNG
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

# LAYER COLOURS
# Cell and partition outlines, placement blockages (notch and plain channels), the notch's routing
# blockage on M9 and the pins. Supply straps and other layers are left out.
colours = {
    "OUTLINE": (0x606060, 0xd8d8d8, 0),
    "PLACEMENT_BLK": (0xc00000, 0xff8080, 5),
    "M9.BLK": (0x404040, 0x808080, 9),
    "M4.PIN": (0x0020c0, 0x0020c0, 0),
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

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 480, 720)
