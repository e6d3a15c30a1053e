# Picture of the routed srp GDS: signal metals met2 to met4 and the met5 straps
# usage: python3 flow/gds_image.py GDS PNG [WIDTH]
# Needs the klayout Python module; it draws in batch mode, without a display.
import sys

import klayout.db as kdb
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# sky130 drawing layers (GDS layer, datatype) with the colour of each
# met1 is left out: its supply rails cover every row and hide the wires above.
layers = [
    ("met2", 69, 20, 0xe04040),
    ("met3", 70, 20, 0x30b030),
    ("met4", 71, 20, 0x4060ff),
    ("met5", 72, 20, 0x909090),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
cell_view = view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell

view.clear_layers()
for name, layer, datatype, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    # the straps are wide: keep them light so the signal layers show through
    if name == "met5":
        props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)

# every level of the hierarchy, without cell frames
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px of {box.width():.1f} x {box.height():.1f} um")
