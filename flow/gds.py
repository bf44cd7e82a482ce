import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
vt = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
flavors = [vt[name] for name in (os.environ["FLOW_VT"] + " " + os.environ["REPAIR_VT"]).split()]

# the platform's .lyt names its LEFs relative to the DEF's folder, so a DEF
# under build/ would lose its vias with only a warning: the LEFs are given
# here by absolute path instead
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
    + [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeregfile_128x64.lef"]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{flow_dir}/eco.def", options)
top = layout.top_cell()
print(f"top cell {top.name}, {top.child_instances()} instances")

# cell views from the platform's GDS replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(top)

# the SRAMs are abstracts without a layout, and only they may stay empty
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print(f"via cells: {vias}")
if vias == 0:
    print("error: no via cells, so the LEFs were not found")
    errors += 1
final.write(f"{flow_dir}/6_final.gds")

# small picture of the routed block
view = pya.LayoutView()
view.load_layout(f"{flow_dir}/6_final.gds", False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_layer in (30, 40, 50, 60, 70) and layer.source_datatype == 0
view.zoom_fit()
view.save_image(f"{flow_dir}/6_final.png", 900, 570)

sys.exit(1 if errors else 0)
