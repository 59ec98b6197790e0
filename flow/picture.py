# ============================================================================
# picture.py: layout picture of the placed design
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["FLOW_BUILD"]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ["asap7_tech_1x_201209.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef",
                 "fakeram7_64x256.lef",
                 "fakeram7_64x28.lef"]]

view = pya.LayoutView()
view.load_layout(os.path.join(build, "4_place.def"), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "4_place.png"), 1400, 1000)
