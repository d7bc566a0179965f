import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(kit, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
# PNG_LAYERS (for example "OUTLINE M4.OBS M6 M7") keeps only those layers in view, each named as in the layout or
# by its base name (M4 for M4, M4.PIN and M4.OBS): on a routed and filled layout all layers at once cover the core.
keep = os.environ.get("PNG_LAYERS", "").split()
if keep:
    layout = view.cellview(0).layout()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        index = props.layer_index()
        name = layout.get_info(index).name if index >= 0 else ""
        props.visible = name in keep or name.split(".")[0] in keep
        view.set_layer_properties(layer, props)
        layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_path, 1200, 360)
