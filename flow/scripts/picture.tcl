# Layout picture

source $::env(FLOW_DIR)/common.tcl
load_technology
read_def $::env(DEF_FILE)

# Draw cells and pins without the power grid
set resolution 0.05
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNG_FILE)
puts "picture: $::env(PNG_FILE)"
