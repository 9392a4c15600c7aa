# Router timer, wire estimates

# Estimate wires from the extraction rules
# The router's estimates otherwise go by the layer values of the platform alone. Placed on
# the rules, they come closer to the extracted layout, most of all on the divided clocks'
# trees, whose placed estimate gave crossings into clk_h and clk_q up to 24 ps more hold at FF
# than sign-off. Only the repair passes after the scan stitch take it. On the rules the tree
# stage balanced the partition 27 ps later, and the route stage left a neighbor hop over the
# slew limit at sign-off.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
