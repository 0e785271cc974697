import os

import pya

# LIBRARY VIEWS
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False

# RENDER
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.save_image(os.environ["LAYOUT_PNG"], 1400, 900)
