# Router timer, wire estimates

# Estimate wires from the extraction rules
# The router's estimates otherwise go by the layer values of the platform alone, which price
# the clock trunks at normal spacing and ran 7 to 31 ps late against the routed trees (run
# R36). On the rules every clock net is priced on the layers and spacing that the router gives
# it. The tree stage and the repair passes after the scan stitch take it.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
