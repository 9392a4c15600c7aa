# Doctored inputs for the target checks

lassign $argv kind source target
set input [open $source]
set text [read $input]
close $input

# Find one instance statement of a netlist by the start of its name
proc instance_span {text name} {
    set start [string first " $name" $text]
    if {$start < 0} {
        error "doctor: no instance $name"
    }
    set start [string last "\n" $text $start]
    set end [string first ";" $text $start]
    return [list [expr {$start + 1}] $end]
}

# Copy the band module under a new name
proc band_copy {text name} {
    set start [string first "module ndc_band (" $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        error "doctor: no ndc_band module"
    }
    set module [string range $text $start [expr {$end + [string length endmodule] - 1}]]
    return [string map [list "module ndc_band (" "module $name ("] $module]
}

# Insert declarations after the port list of a module, and instances before its end
proc add_to_module {module declarations instances} {
    set at [expr {[string first ");\n" $module] + 3}]
    set module "[string range $module 0 [expr {$at - 1}]]$declarations\n[string range $module $at end]"
    set at [string last "endmodule" $module]
    return "[string range $module 0 [expr {$at - 1}]]$instances\n[string range $module $at end]"
}

# Replace a register by a gate of the same polarity, which removes one stage
proc bypass {module name} {
    lassign [instance_span $module $name] start end
    set flop [string range $module $start $end]
    regexp {\.D\(([^)]+)\)} $flop -> data
    if {[regexp {\.QN\(([^)]+)\)} $flop -> output]} {
        set flop [string map [list ".QN($output)" ".QN(bypass_open)"] $flop]
        set gate INVx1_ASAP7_75t_R
    } elseif {[regexp {\.Q\(([^)]+)\)} $flop -> output]} {
        set flop [string map [list ".Q($output)" ".Q(bypass_open)"] $flop]
        set gate BUFx2_ASAP7_75t_R
    } else {
        error "doctor: $name has no output"
    }
    set module [string replace $module $start $end $flop]
    return [add_to_module $module " wire bypass_open;" " $gate bypass_gate (.A($data),\n    .Y($output));"]
}

switch $kind {
    channel {
        # Move u_band1 3 um north, which widens its channel to u_band0
        regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
        if {![regexp {(- u_band1 ndc_band \+ \w+ \( )(\d+) (\d+)( \))} $text match head x y tail]} {
            error "doctor: u_band1 is not placed in $source"
        }
        set moved "$head$x [expr {$y + 3 * $dbu}]$tail"
        set text [string map [list $match $moved] $text]
        puts "doctor: u_band1 moved 3 um north"
    }
    slvt {
        # Swap every RVT inverter and buffer to its SLVT twin
        set count [regsub -all -line {^(\s*(INV|BUF)[A-Za-z0-9]*_ASAP7_75t_)R } $text {\1SL } text]
        puts "doctor: $count RVT inverters and buffers swapped to SLVT"
    }
    latency {
        # Bypass the input register of din[0] in a copy of the band
        set band [bypass [band_copy $text ndc_band_bypassed] {\u_input.raw[0]$}]
        set text "$text\n$band\n"
        puts "doctor: u_input.raw\[0\] bypassed in ndc_band_bypassed"
    }
    reset {
        # Bypass the last top register of the div_rst chain to u_band1
        set text [bypass $text {\u_clock_reset.band_div_rst[1]$}]
        puts "doctor: u_clock_reset.band_div_rst\[1\] bypassed"
    }
    clock {
        # Put twelve buffers between clk_s and its loads in a copy of the band
        set band [band_copy $text ndc_band_late]
        set count [regsub -all {\.(\w+)\(clk_s\)} $band {.\1(clk_s_late)} band]
        set wires {}
        set chain {}
        set previous clk_s
        for {set i 1} {$i <= 12} {incr i} {
            set net [expr {$i < 12 ? "clk_s_chain_$i" : "clk_s_late"}]
            append wires " wire $net;\n"
            append chain " BUFx2_ASAP7_75t_R clk_s_chain_buffer_$i (.A($previous),\n    .Y($net));\n"
            set previous $net
        }
        set band [add_to_module $band [string trimright $wires] [string trimright $chain]]
        set text "$text\n$band\n"
        puts "doctor: $count clk_s loads moved behind twelve buffers in ndc_band_late"
    }
    top {
        # Instantiate a doctored band copy as u_band1
        set module [lindex $argv 3]
        if {[regsub {\n ndc_band u_band1 } $text "\n $module u_band1 " text] != 1} {
            error "doctor: no u_band1 in $source"
        }
        puts "doctor: u_band1 is $module"
    }
    default {
        error "doctor: unknown kind $kind"
    }
}

set output [open $target w]
puts -nonewline $output $text
close $output
