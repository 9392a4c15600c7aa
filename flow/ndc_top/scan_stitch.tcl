# Top scan chains

# Stitch the top's own two chains
# The partitions' chains already reach scan_in[7:0] and scan_out[7:0] through the top netlist.
set scan_in_ports {scan_in[8] scan_in[9]}
set scan_out_ports {scan_out[8] scan_out[9]}
