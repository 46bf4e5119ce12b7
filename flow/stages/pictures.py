import os
import pya

# LOAD
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# KLayout looks for relative LEF paths beside the DEF.
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# LAYERS
# Rails and signal wires would hide the floorplan, so by default only cell
# outlines, pins, straps, the mesh and blockages are drawn. With
# PICTURE_MODE=route the wires on M2 to M7 are drawn over the cells
# instead (M2 pale, since it also carries the rails), and M8 and M9, which
# carry only the mesh, are hidden. Partitions show their M5 supply pins.
route = os.environ.get("PICTURE_MODE", "floorplan") == "route"
if route:
    colors = {"M2": 0xd0d0ff, "M3": 0x40a0e0, "M4": 0x3060ff, "M5": 0x20a040, "M6": 0xe0a000, "M7": 0xa000a0}
else:
    colors = {"M4": 0x3060ff, "M5": 0x20a040, "M7": 0xa000a0, "M8": 0xe08000, "M9": 0xd02020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    source = properties.source_name or ""
    name, _, purpose = source.partition(".")
    if "OUTLINE" in source:
        properties.visible = True
        properties.fill_color = 0xd8d8d8 if route else 0xb0b0b0
        properties.frame_color = 0xd8d8d8 if route else 0x808080
        properties.dither_pattern = 1
    elif name in colors and purpose in {"", "PIN", "VIA"}:
        properties.visible = True
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if purpose == "PIN" else 5
    elif purpose == "BLK" or "BLOCKAGE" in source:
        properties.visible = True
        properties.fill_color = 0xffc0c0 if route else 0xff0000
        properties.frame_color = 0xffc0c0 if route else 0xff0000
        properties.dither_pattern = 9
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()

# In a routing picture the cell outlines go to the head of the list, which
# is drawn first, so that the wires are drawn over them.
if route:
    layers = view.begin_layers()
    while not layers.at_end():
        if "OUTLINE" in (layers.current().source_name or ""):
            outline = layers.current().dup()
            view.delete_layer(layers)
            view.insert_layer(view.begin_layers(), outline)
            break
        layers.next()

view.zoom_fit()
size = int(os.environ.get("PICTURE_PIXELS", "1600"))
view.save_image(os.environ["PICTURE_PNG"], size, size)
print("wrote", os.environ["PICTURE_PNG"])
