import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.produce_placement_blockages = True
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# The abstract brings no walker geometry, so each walker gets a box.
walker_layer = layout.layer(pya.LayerInfo(100, 0, "WALKER"))
for instance in top.each_inst():
    if instance.cell.name == "rast_walker":
        top.shapes(walker_layer).insert(instance.bbox())

# Congested gcells of a global route. The router writes no report when
# nothing is congested.
marker_layer = layout.layer(pya.LayerInfo(101, 0, "CONGESTION"))
if globals().get("congestion") and os.path.exists(congestion):
    scale = 1.0 / layout.dbu
    for line in open(congestion):
        if line.strip().startswith("bbox"):
            x0, y0, x1, y1 = (float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()[2:6])
            box = pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
            top.shapes(marker_layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# LAYER STYLE
# The notch in orange, the walkers in blue, cell outlines in grey, the
# block's pins in red and congested gcells in bright red. Every other layer
# stays hidden.
styles = {
    "PLACEMENT_BLK": (0xd08000, 0xf0b040, 0),
    "M5.PIN": (0xd02020, 0xd02020, 0),
    "OUTLINE": (0x606060, 0x909090, 1),
    "WALKER": (0x3060a0, 0xa0c0e0, 0),
    "CONGESTION": (0xe00000, 0xe00000, 0),
}
view.add_missing_layers()
for props in view.each_layer():
    style = styles.get(layout.get_info(props.layer_index()).name)
    if style is None:
        props.visible = False
        continue
    props.frame_color, props.fill_color, props.dither_pattern = style
    props.width = 1

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, 700, 1400)
