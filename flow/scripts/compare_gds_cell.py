# GDS cell comparison

# Run as: klayout -zz -rd gds_file=TOP.gds -rd reference_gds=PART.gds -rd cell=PART -r compare_gds_cell.py
# Passes when the cell in gds_file has exactly the child cells, counts, shapes and labels of the
# top cell of that name in the reference.
import collections
import sys

import pya


def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


# Load both layouts
def load(path):
    layout = pya.Layout()
    layout.read(path)
    found = layout.cell(cell)
    if found is None:
        fail(f"compare: {path} has no cell {cell}")
    return layout, found


layout, merged = load(gds_file)
reference_layout, reference = load(reference_gds)
print(f"compare: {cell} of {gds_file} against {reference_gds}")
if abs(layout.dbu - reference_layout.dbu) > 1e-12:
    fail(f"compare: database units differ, {layout.dbu} against {reference_layout.dbu}")


# Count the child instances by cell name
def children(top):
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


merged_children = children(merged)
reference_children = children(reference)
mismatches = 0
print(f"compare: child instances {sum(merged_children.values())} against {sum(reference_children.values())}, "
      f"child cells {len(merged_children)} against {len(reference_children)}")
for name in sorted(set(merged_children) | set(reference_children)):
    if merged_children[name] != reference_children[name]:
        mismatches += 1
        if mismatches <= 20:
            print(f"compare:   {name:40s} {merged_children[name]:7d} against {reference_children[name]:7d}")
if mismatches > 20:
    print(f"compare:   and {mismatches - 20} more child cells")
name_mismatches = mismatches

# Compare the flattened shapes and labels of each layer
# Count shapes by walking the tree, because Region.count multiplies a cell's shapes by its
# instances in the whole layout, not below the cell.
def flatten(top, index):
    if index is None:
        return 0, pya.Region(), []
    count = sum(1 for _ in top.begin_shapes_rec(index).each())
    labels = sorted(str(text) for text in pya.Texts(top.begin_shapes_rec(index)).each())
    return count, pya.Region(top.begin_shapes_rec(index)), labels


layers = {}
for target, side in ((layout, 0), (reference_layout, 1)):
    for index in target.layer_indexes():
        info = target.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

layer_mismatches = 0
compared = 0
for key in sorted(layers):
    merged_count, merged_region, merged_labels = flatten(merged, layers[key][0])
    reference_count, reference_region, reference_labels = flatten(reference, layers[key][1])
    if merged_count == 0 and reference_count == 0:
        continue
    compared += 1
    difference = merged_region ^ reference_region
    verdict = "same"
    if not difference.is_empty() or merged_labels != reference_labels:
        layer_mismatches += 1
        verdict = "DIFFERENT"
    print(f"compare: layer {key[0]:>3d}/{key[1]:<3d} shapes {merged_count:7d} against {reference_count:7d}, "
          f"xor {difference.area() * layout.dbu ** 2:9.3f} um2, "
          f"labels {len(merged_labels):6d} against {len(reference_labels):6d}, {verdict}")

# Report the verdict
if name_mismatches or layer_mismatches:
    fail(f"compare: FAIL {cell}: {name_mismatches} child cells differ in count, {layer_mismatches} layers differ")
print(f"compare: PASS {cell}: same child cells and counts, same shapes and labels on {compared} layers")
