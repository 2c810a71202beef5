# Arbon-EKD layout picture

import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
build = os.environ.get("BUILD_DIR", "build/arbon_ekd")

# Read the placed DEF with the kit's LEF views in place
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
config.read_lef_with_def = False
config.produce_cell_outlines = True

# Render it, whole, 800 pixels wide
view = pya.LayoutView()
view.load_layout(os.path.join(build, "4_place.def"), options, True)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(800 * box.height() / box.width())
print("image: writing %s/4_place.png, 800 x %d" % (build, height))
view.save_image(os.path.join(build, "4_place.png"), 800, height)
