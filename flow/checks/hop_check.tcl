# Planned hop check

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_DIR)/targets.tcl
set db_file $::env(BUILD_DIR)/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
read_db $db_file
puts "check: $db_file against the planned hops of $::env(LEVEL_DIR)/targets.tcl"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Report one check and count it when it fails
proc verdict {name passed detail} {
    if {$passed} {
        puts [format "check: %-16s pass  %s" $name $detail]
    } else {
        puts [format "check: %-16s FAIL  %s" $name $detail]
        incr ::failures
    }
}

# Centre of an instance, pin or port in microns
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc held {inst} {
    return [expr {[$inst isDoNotTouch] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
}

# Check each band input's buffer
# The buffer must stand beside its port with its planned cell, held, and drive the partition
# pin alone over a held net.
set bad {}
set checked 0
foreach band {0 1 2 3} {
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match "band${band}_din*" $port]} {
            continue
        }
        incr checked
        set name [string map {[ _ ] {}} hop_$port]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend bad "$port has no buffer $name"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne $hop_buffer($band)} {
            lappend bad "$name is $master, not $hop_buffer($band)"
        }
        if {![held $inst]} {
            lappend bad "$name is not held in place ([$inst getPlacementStatus], dont_touch [$inst isDoNotTouch])"
        }
        set reach [distance [centre $inst] [centre $bterm]]
        if {$reach > $hop_buffer_reach} {
            lappend bad [format "%s stands %.1f um from its port" $name $reach]
        }
        set net [[$inst findITerm Y] getNet]
        set pin [string range $port [string length band${band}_] end]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        if {$loads ne [list u_band$band/$pin] || [llength [$net getBTerms]] > 0} {
            lappend bad "$name drives [join $loads {, }], not u_band$band/$pin alone"
        }
        if {![$net isDoNotTouch]} {
            lappend bad "net [$net getName] is not held"
        }
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend bad "net [$net getName] has the name of a cell, which breaks the written netlist"
        }
    }
}
verdict hop-buffers [expr {$checked == 260 && [llength $bad] == 0}] \
    [expr {[llength $bad] == 0 ? "$checked band inputs, each through its planned buffer" : "[llength $bad] faults in $checked inputs: [join [lrange $bad 0 3] {; }]"}]

# Check the pulse registers beside the partition pins
# Each pin's chain back to its register must be a held inverter and the register, both
# held in place within reach of the pin.
set bad {}
set checked 0
foreach band {0 1 2 3} {
    foreach pin_name $pulse_pins {
        incr checked
        set iterm [[$block findInst u_band$band] findITerm $pin_name]
        set chain {}
        set net [$iterm getNet]
        while {[llength $chain] < 4} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            lappend chain $driver
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
        }
        set register [lindex $chain end]
        if {[llength $chain] != 2 || ![regexp {^S?DF} [[$register getMaster] getName]]} {
            lappend bad "u_band$band/$pin_name is driven through [join [lmap cell $chain {$cell getName}] {, }]"
            continue
        }
        set inverter [lindex $chain 0]
        if {![held $inverter] || ![[[$inverter findITerm Y] getNet] isDoNotTouch]} {
            lappend bad "[$inverter getName] before u_band$band/$pin_name is not held"
        }
        if {[$register getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend bad "[$register getName] is not held in place"
        }
        foreach cell $chain {
            set reach [distance [centre $cell] [centre $iterm]]
            if {$reach > $pulse_reach($band)} {
                lappend bad [format "%s stands %.1f um from u_band%d/%s" [$cell getName] $reach $band $pin_name]
            }
        }
    }
}
verdict pulse-registers [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] == 0 ? "$checked pins, each beside its register" : "[llength $bad] faults: [join [lrange $bad 0 3] {; }]"}]

# Check the stacked neighbor hops
# Each must run from partition to partition as one held net.
set hop_nets {}
set bad {}
set checked 0
foreach {from to} $held_neighbors {
    foreach iterm [[$block findInst u_band$from] getITerms] {
        if {![string match nb_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        set ends [lmap other [$net getITerms] {[$other getInst] getName}]
        if {[lsort -unique $ends] ne [lsort [list u_band$from u_band$to]] || ![$net isDoNotTouch]} {
            lappend bad "[$net getName] joins [join [lsort -unique $ends] {, }], held [$net isDoNotTouch]"
        } else {
            lappend hop_nets $net
        }
    }
}
verdict neighbor-hops [expr {$checked == 128 && [llength $bad] == 0}] \
    [expr {[llength $bad] == 0 ? "$checked held partition-to-partition nets" : "[llength $bad] faults in $checked nets: [join [lrange $bad 0 3] {; }]"}]

# Route globally and check the layers of the neighbor hops
# The share of each hop's route guides on the planned layers must reach the target, which is
# lower for hops under 50 um, since the guides at the two ends go down to the pins. The band
# inputs' hops have no layer range, and the long hop count reports their routed layers.
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
set bad {}
set worst 1.0
foreach net $hop_nets {
    set planned 0
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        incr total $length
        if {[[$guide getLayer] getName] in $hop_layers} {
            incr planned $length
        }
    }
    set share [expr {$total > 0 ? double($planned) / $total : 0.0}]
    set box [$net getTermBBox]
    set target [expr {([$box dx] + [$box dy]) / $dbu > 50.0 ? $hop_layer_share : $hop_layer_share_short}]
    set worst [expr {min($worst, $share)}]
    if {$share < $target} {
        lappend bad [format "%s %.0f%%" [$net getName] [expr {100.0 * $share}]]
    }
}
verdict hop-layers [expr {[llength $hop_nets] > 0 && [llength $bad] == 0}] \
    [format "%d hops, least share on %s %.0f%%, target %.0f%% (%.0f%% under 50 um)%s" [llength $hop_nets] \
        [join $hop_layers {, }] [expr {100.0 * $worst}] [expr {100.0 * $hop_layer_share}] \
        [expr {100.0 * $hop_layer_share_short}] \
        [expr {[llength $bad] > 0 ? ": [join [lrange $bad 0 3] {, }]" : ""}]]

if {$failures > 0} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: every check passed"
