import os
import re
import sys

import pya

build = os.environ["BUILD"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
level = os.environ.get("LEVEL", "lane")
top = f"lmf_{level}"

# the technology file names its LEF relative to the DEF's folder, which would drop every via from a DEF
# streamed out of the build folder, so the LEFs are given here by absolute path
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_64x256.lef"]
if level == "slice":
    config.lef_files = config.lef_files + [f"{build}/lane/lmf_lane.lef"]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/{level}/6_final.def", options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
if level == "slice":
    layout.read(f"{build}/lane/6_final.gds")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# the SRAM model has no layout in the kit
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"{sum(1 for _ in merged.each_cell())} cells, {vias} via cells")
if vias == 0:
    print("no via cells in the stream")
    sys.exit(1)

merged.write(f"{build}/{level}/6_final.gds")
print(f"wrote {build}/{level}/6_final.gds")
