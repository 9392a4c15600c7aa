# Clock insertion and clock cells of a checkpoint

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/clock_insertion.tcl
set ::clock_tree_built 1
set corner $::env(CLOCK_REPORT_CORNER)
open_checkpoint $corner
read_corner_views $corner
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
set prefix $::env(CLOCK_REPORT_PREFIX)

# Write the insertion by sink group on the tree stage's estimate
# The estimate follows the extraction rules, as in the tree stage itself.
foreach file $::env(TIMER_ESTIMATES) {
    source $file
}
estimate_parasitics -placement
write_clock_insertion ${prefix}_clocks_${mode}_$corner.tsv "tree stage estimate, $mode mode, $corner"

# Write the cells on the clock network with their masters and places
if {$corner eq "SS"} {
    set file [open ${prefix}_clock_cells_$mode.txt w]
    dict for {cell master} [lindex [clock_network] 0] {
        set inst [odb::dbBlock_findInst [ord::get_db_block] $cell]
        puts $file "$cell $master [join [$inst getLocation] { }]"
    }
    close $file
    puts "clocks: cells on the clock network in $mode mode written to ${prefix}_clock_cells_$mode.txt"
}
