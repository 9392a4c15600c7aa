# Router timer, wire estimates

# Estimate wires from the extraction rules
# The router's estimates otherwise go by the layer values of the platform alone. Placed on
# the rules, they come closer to the extracted layout, most of all on the divided clocks'
# trees, whose placed estimate left crossings into clk_h and clk_q up to 24 ps short of
# sign-off's hold at FF. The tree stage keeps the old estimate, which its balance was set by.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
