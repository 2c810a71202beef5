# Arbon-EKD GDS stream

import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ.get("BUILD_DIR", "build/arbon_ekd")
design = "arbon_ekd"

# Load the platform's layer map, with LEF paths made absolute, because the
# technology file counts them from the DEF's folder and the GDS would lose its vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]

# Read the final DEF and empty every cell but the top and its vias
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from the kit's GDS
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    print("stream: reading %s" % name)
    layout.read(os.path.join(platform, "gds", name))

# Copy the top cell's tree alone, so unused kit cells stay out
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM has no layout in the kit and stays a black box
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

output = os.path.join(build, "6_final.gds")
result.write(output)
print("stream: wrote %s with %d cells" % (output, result.cells()))
