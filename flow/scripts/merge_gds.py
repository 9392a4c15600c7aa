# GDS merge

# Run as: klayout -zz -rd design=TOP -rd def_file=X.def -rd gds_file=X.gds -r merge_gds.py
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEF and cell GDS files are given here with full paths instead.
import glob
import os
import re
import sys

import pya


# Stop with a message and a failing exit code
# KLayout drops the message that sys.exit carries and then exits with 0.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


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
lef_files += [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
cell_gds += [os.path.abspath(path) for path in os.environ.get("MACRO_GDS", "").split()]
lefdef.lef_files = lef_files
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

# Read the routed design with every cell taken from its layout
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: {def_file} has no cell {design}")
print(f"gds: read {def_file} with {len(cell_gds)} cell layouts")

# Fail on a cell that no layout filled
# Macros whose kit ships no layout may stay empty where GDS_ALLOW_EMPTY names them.
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
left_empty = [name for name in empty if allowed and re.fullmatch(allowed, name)]
if left_empty:
    print(f"gds: {', '.join(sorted(left_empty))} left empty, as the kit has no layout of them")
empty = [name for name in empty if name not in left_empty]
if empty:
    fail(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Join the copies of cells that a partition's layout brings along
# The reader renames each cell of a partition whose name the top already holds, such as the
# kit's logic, tap and fill cells and the LEF vias (INVx1_ASAP7_75t_R$1, VIA_VIA12$1). Each
# copy whose shapes equal the original's is replaced by it, so every cell keeps its library
# name.
joined = 0
moved = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    original = layout.cell(match.group(1)) if match else None
    if original is None:
        continue
    same = all(
        (pya.Region(cell.begin_shapes_rec(layer)) ^ pya.Region(original.begin_shapes_rec(layer))).is_empty()
        for layer in layout.layer_indexes()
    )
    if not same:
        continue
    # Move each instance of the copy over to the original before the copy goes
    # ParentInstArray.inst() is the parent seen from the child, a detached object, and
    # delete_cell drops every instance that still points at the copy.
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        moved += instance.size()
        instance.cell_index = original.cell_index()
    if not cell.is_top():
        fail(f"gds: {cell.name} is still placed after its instances were moved to {original.name}")
    layout.delete_cell(cell.cell_index())
    joined += 1
if joined:
    print(f"gds: joined {joined} copies of cells to their originals, {moved} instances moved")

# Fail on a copy that differs from the cell whose name it shares
renamed = sorted(cell.name for cell in layout.each_cell() if re.fullmatch(r".+\$\d+", cell.name))
if renamed:
    fail(f"gds: {len(renamed)} cells differ from the cells whose names they share, such as {', '.join(renamed[:5])}")

# Write the merged layout with the cells kept as instances
layout.write(gds_file)
print(f"gds: wrote {gds_file}, {top.child_instances()} instances in {design}")
