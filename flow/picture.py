import glob
import os

import pya

build = os.environ["BUILD"]
level = os.environ["LEVEL"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_64x256.lef"]
if level == "slice":
    lefs.append(f"{build}/lane/lmf_lane.lef")
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_special_routing = True
config.produce_routing = False

view = pya.LayoutView()
view.load_layout(f"{build}/{level}/3_place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/{level}/3_place.png", 1400, 1000)
print(f"wrote {build}/{level}/3_place.png")
