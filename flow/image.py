# Picture of the placed layout

import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macros = ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef"))
    + [platform + "/lef/" + name + ".lef" for name in macros]
)
config.produce_cell_outlines = True

print("drawing build/flow/3_3_place.def")
view = pya.LayoutView()
view.load_layout("build/flow/3_3_place.def", options, True)
view.max_hier()
view.zoom_fit()
view.save_image("build/flow/reports/place.png", 3200, 900)
print("wrote build/flow/reports/place.png")
