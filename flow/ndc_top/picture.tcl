# Top floorplan picture

source $::env(FLOW_DIR)/common.tcl
load_technology
read_def $::env(DEF_FILE)

# Draw outline, partitions, SRAMs, channels and pins
# The M9 straps would cover every macro, so the supply nets stay hidden.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG_FILE)
puts "picture: $::env(PNG_FILE)"
