# Timing repair over several corners

# Repair one mode with its slow and fast corners together, so that hold repair at the fast
# corner never takes the setup slack of the slow one.
source $::env(FLOW_DIR)/common.tcl
set corners $::env(REPAIR_CORNERS)
set checks $::env(REPAIR_CHECKS)
set hold_margin $::env(HOLD_MARGIN)
set ::clock_tree_built 1
open_checkpoint $corners
read_corner_views $corners

# Bring the timer closer to sign-off's
# The router's settings time a gate's inputs one by one and estimate wires by the extraction
# rules. The plain estimate put the divided clocks' crossings up to 24 ps over sign-off's hold
# at FF.
foreach file [concat $::env(TIMER_SETTINGS) $::env(TIMER_ESTIMATES)] {
    source $file
}
estimate_parasitics -placement
puts "repair: $checks at $corners with [file tail $::env(SDC_FILE)], hold margin $hold_margin ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with SLVT open
# Buffers stay, so the port buffers and the hold buffers of the fast corner survive.
if {"setup" in $checks} {
    unset_dont_use $slvt_cells
    repair_timing -setup -skip_buffer_removal
    set_dont_use $slvt_cells
}

# Build the hold delay of the data inputs from SLVT buffers
# A data input meets setup against its -max budget at SS and hold against its -min budget at
# FF, and its hold delay sits between the pin and the first register. An SLVT buffer is 1.7
# times slower at SS than at FF, an RVT one 1.9 times and an LVT one 1.8 times, so an SLVT
# chain gives the same hold for the least setup. The partition's nb_in pins had a window of
# about 10 ps between the two, which RVT chains missed on both sides (run R41). PIN_HOLD_SLVT
# opens only the nets from each data input up to its first logic cell to this pass, and only
# SLVT buffers. An input whose buffer chain fans out, such as din_valid, stays closed: delay
# on its trunk would hold back every branch, where the later passes pad only the short ones.
proc pin_chain_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set chain {}
        while {1} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                set chain {}
                break
            }
            lappend chain $net
            set inst [[lindex $loads 0] getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
                break
            }
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            set net [[lindex $outputs 0] getNet]
            if {$net eq "NULL" || $net in $chain} {
                set chain {}
                break
            }
        }
        lappend nets {*}$chain
    }
    return $nets
}

if {"hold" in $checks && [info exists ::env(PIN_HOLD_SLVT)] && $::env(PIN_HOLD_SLVT)} {
    set open [pin_chain_nets]
    set closed [lmap net [[ord::get_db_block] getNets] \
        {expr {$net ni $open && [$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]
    set_dont_touch [get_nets $closed]
    unset_dont_use $slvt_cells
    set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L INV*_ASAP7_75t_R INV*_ASAP7_75t_L}
    puts "repair: hold of [llength $open] nets from the data inputs with SLVT buffers"
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
    unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L INV*_ASAP7_75t_R INV*_ASAP7_75t_L}
    set_dont_use $slvt_cells
    unset_dont_touch [get_nets $closed]
}

# Repair hold
if {"hold" in $checks} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
}

# Legalize and improve
detailed_placement
improve_placement
check_layout

# Report and save
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_checkpoint -netlist
