# Plain constraints for the hand-off

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/handoff_common.tcl
set final $::env(BUILD_DIR)/6_final
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set plain_sdc $::env(HANDOFF_SDC)

# Open the routed layout at the slow corner
# The constraints are read before the parasitics, as the flow's reports and sign-off read
# them. The mean clock arrival that picks each reference pin then comes out the same, and
# so do the slacks.
read_db $final.odb
load_libraries SS
set ::clock_tree_built 1
read_constraints $source_sdc
source $platform_dir/setRC.tcl
read_spef $final.spef

# Write the constraints as plain SDC
# Every query and budget is resolved to ports, leaf pins and numbers, so the file needs
# nothing of the flow or of the sign-off command.
file mkdir [file dirname $plain_sdc]
write_sdc -digits 6 $plain_sdc
puts "handoff: $plain_sdc written from [file tail $source_sdc]"

# Record the timing that the plain file must give again
set summary [open $::env(HANDOFF_TIMING) w]
foreach line [timing_summary] {
    puts "handoff: $line"
    puts $summary $line
}
close $summary
