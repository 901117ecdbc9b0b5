import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# lef views of the kit, then the placed design
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]
config.produce_routing = True
config.produce_pins = True
config.produce_obstructions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
height = int(width * 0.45)
view.save_image(png_file, width, height)
