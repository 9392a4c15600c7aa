# Check of the plain constraints on the hand-off files

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/handoff_common.tcl
set top $::env(TOP)
set handoff_dir $::env(HANDOFF_LEVEL_DIR)
set plain_sdc $::env(HANDOFF_SDC)

# Fail on a missing hand-off file
set netlist $handoff_dir/$top.v
set spef $handoff_dir/${top}_SS.spef
foreach file [list $netlist $spef $plain_sdc $::env(HANDOFF_TIMING) {*}$::env(HANDOFF_MACRO_LEFS) {*}$::env(HANDOFF_MACRO_LIBS)] {
    if {![file exists $file]} {
        error "handoff: $file is missing"
    }
}

# Fail on a file that the constraints would read
set file [open $plain_sdc]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*source\M|/opt/signoff|sdc\.tcl|\mflow/|\mconstraints/} $line]} {
        error "handoff: $plain_sdc still reads other files, line $number: $line"
    }
}
close $file

# Link the netlist over the hand-off views
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(HANDOFF_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [liberty_files SS {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
read_sdc $plain_sdc

# Compare with the session that read the source constraints
set file [open $::env(HANDOFF_TIMING)]
set expected [split [string trim [read $file]] \n]
close $file
set found [timing_summary]
set failed 0
foreach line $expected {
    lassign $line clock check slack total endpoints
    set index [lsearch -index 0 -all -inline $found $clock]
    set match [lsearch -inline -index 1 $index $check]
    if {$match eq ""} {
        puts "handoff: FAIL $clock $check has no paths with the plain constraints"
        incr failed
        continue
    }
    lassign $match - - plain_slack plain_total plain_endpoints
    set verdict PASS
    if {abs($plain_slack - $slack) > 0.05 || abs($plain_total - $total) > 0.05 || $plain_endpoints != $endpoints} {
        set verdict FAIL
        incr failed
    }
    puts [format "handoff: %s %-8s %-5s WNS %8.2f against %8.2f ps, TNS %9.2f against %9.2f ps, %d against %d endpoints" \
        $verdict $clock $check $plain_slack $slack $plain_total $total $plain_endpoints $endpoints]
}
if {[llength $found] != [llength $expected]} {
    puts "handoff: FAIL [llength $found] clock checks with the plain constraints, [llength $expected] with the source"
    incr failed
}
if {$failed > 0} {
    error "handoff: [file tail $plain_sdc] differs from its source in $failed clock checks"
}
puts "handoff: [file tail $plain_sdc] reads no other file and gives the source's timing"
