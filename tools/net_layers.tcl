# Router commands, layers of single nets

# Keep nets on a range of routing layers
# The router's own command. The range is kept in the database, so the later stages, the
# estimates at placement and both routers follow it.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
    puts "layers: [llength $nets] nets kept on $layers"
}
