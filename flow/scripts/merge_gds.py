# GDS merge

# Run as: klayout -zz -rd design=TOP -rd def_file=X.def -rd gds_file=X.gds -r merge_gds.py
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEF and cell GDS files are given here with full paths instead.
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the layer map and reader settings of the platform
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Point the reader at the views and the cell layouts
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lef_files += os.environ.get("MACRO_LEFS", "").split()
cell_gds += os.environ.get("MACRO_GDS", "").split()
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

# Read the routed design with every cell taken from its layout
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")
print(f"gds: read {def_file} with {len(cell_gds)} cell layouts")

# Fail on a cell that no layout filled
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Write the merged layout with the cells kept as instances
layout.write(gds_file)
print(f"gds: wrote {gds_file}, {top.child_instances()} instances in {design}")
