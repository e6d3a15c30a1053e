# Picture of the placed srp layout, from the DEF and the LEFs
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit = os.path.join(build, "kit")
lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit)) if name.endswith(".lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Power straps would hide the cells at this scale.
# Only the macros, blockages and port pins are drawn. Wires and the
# power grid would hide the cells at this scale.
shown = ("met2.PIN", "met4.OBS", "PLACEMENT_BLK")
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = layout.get_info(properties.layer_index()).name in shown
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1200, 760)
