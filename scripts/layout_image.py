"""Layout picture of a placed ppmd."""

import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]
config.read_lef_with_def = False
options.lefdef_config = config

print(f"drawing {def_file} into {out_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show the cells, the macros and the M9 supply straps, and leave the rest of the grid out.
shown = {"OUTLINE", "M1", "M4", "M9"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_name in shown
    view.set_layer_properties(layers, node)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1500, 1000)
