# Hold buffers of a routed level

source [file join [file dirname [info script]] .. common.tcl]
set level $::env(HOLD_LEVEL)
set build $::env(HOLD_BUILD)/$level
set slack_dir $::env(HOLD_SLACK_DIR)
set report_file $::env(HOLD_REPORT)
set shift_margin [lindex $::env(HOLD_MARGINS) 1]
set started [clock seconds]

# Shift margin that a flow within 5 ps of sign-off would need, for the planning tables
set target_margin 5.0

proc fail {message} {
    puts "hold-buffers: FAIL $message"
    exit 1
}

proc note {message} {
    puts "hold-buffers: $message"
}

proc require {file what} {
    if {![file exists $file]} {
        fail "$what $file is missing"
    }
    note [format "%-22s %s" $what $file]
}

proc lookup {values key default} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pattern {name} {
    return [string map {[ \\[ ] \\]} [plain $name]]
}

# Choose the checkpoints of the flow
set flow $::env(HOLD_FLOW)
if {$flow eq "1.1"} {
    set first_checkpoint [list scan $build/5_1_scan.def]
    set shift_checkpoint $build/5_2_cts.def
    set chain_format "chain position flop clock inverted x_um y_um"
} elseif {$flow eq "1.2"} {
    set first_checkpoint [list scan $build/5_1_cts.def]
    set shift_checkpoint $build/5_2_scan.def
    set chain_format "chain element bit instance kind clock leaf x_um y_um"
} else {
    fail "flow '$flow' is neither 1.1 nor 1.2"
}
note "release $flow flow"

# Check the inputs
set checkpoints [list \
    {*}$first_checkpoint \
    tree   $::env(HOLD_TREE).def \
    func   $::env(HOLD_FUNC).def \
    shift  $shift_checkpoint \
    route  $build/5_3_route.def \
    eco    $build/5_4_eco.def \
    finish $build/6_final.def]
dict for {stage file} $checkpoints {
    require $file "checkpoint $stage"
}
require $build/6_final.odb "final layout"
require $build/6_final.spef "final parasitics"
set chain_file $::env(HOLD_CHAINS)
require $chain_file "chain report"

# Check the power table unless it is none
set power_file $::env(HOLD_POWER)
set measured [expr {$power_file ne "none"}]
if {$measured} {
    require $power_file "power table"
    set signoff_report [file join [file dirname [file dirname $power_file]] report.json]
    require $signoff_report "sign-off report"
} else {
    note "power table none: the power columns are not measured"
}
set slack_files {tree_func tree_shift func_shift final_shift}
foreach name $slack_files {
    require $slack_dir/$name.tsv "slack $name"
}
set pass_logs [list \
    func  [list $build/logs/5_2_repair_func.log] \
    shift [list $build/logs/5_2_repair_shift.log] \
    route [list $build/logs/5_3_route.log] \
    eco   [list $build/logs/5_4_eco_func.log $build/logs/5_4_eco_shift.log]]
dict for {pass files} $pass_logs {
    foreach file $files {
        require $file "log $pass"
    }
}

# Read the hold buffers of each checkpoint
# Every component of the DEF must parse, and their number must match the section's count.
proc read_components {file} {
    set channel [open $file]
    set declared -1
    set count 0
    set holds {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$declared < 0} {
            regexp {^COMPONENTS (\d+) ;} $line -> declared
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {![regexp {^\s*- (\S+) (\S+) .*;$} $line -> name master]} {
            close $channel
            fail "$file:$number: unparsed line [string range $line 0 80]"
        }
        incr count
        if {[string match hold* $name]} {
            dict set holds $name $master
        }
    }
    close $channel
    if {$declared < 0 || $count != $declared} {
        fail "$file: $count components read against $declared declared"
    }
    return $holds
}

set holds_at {}
dict for {stage file} $checkpoints {
    dict set holds_at $stage [read_components $file]
    note [format "%-7s %6d hold buffers" $stage [dict size [dict get $holds_at $stage]]]
}

# Give each final hold buffer the pass that added it
# A name that an earlier pass removed and a later one made again would be taken for the later
# pass's, so removed names are counted and any that come back fail the report.
set stages [dict keys $checkpoints]
set pass_of {}
set added {}
set gone {}
for {set index 1} {$index < [llength $stages]} {incr index} {
    set before [dict get $holds_at [lindex $stages [expr {$index - 1}]]]
    set stage [lindex $stages $index]
    set after [dict get $holds_at $stage]
    dict set added $stage {}
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            dict set gone $name $stage
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            if {[dict exists $gone $name]} {
                fail "$name was removed at $stage's input and made again"
            }
            dict set pass_of $name $stage
            dict lappend added $stage $name
        }
    }
}
set finals [dict get $holds_at finish]
foreach name [dict keys $finals] {
    if {![dict exists $pass_of $name]} {
        fail "$name is in the final layout but in no checkpoint's difference"
    }
}

# Count the hold buffers that each pass's log reports
proc logged_counts {files} {
    set counts {}
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp $::env(HOLD_LOG_PATTERN) $line -> count]} {
                lappend counts $count
            }
        }
        close $channel
    }
    return $counts
}

set logged {}
dict for {pass files} $pass_logs {
    dict set logged $pass [logged_counts $files]
}

# Open the final layout at FF in func with its parasitics
# The functional clocks of the registers and the delays of the buffers come from this session.
set ::env(INPUT_DB) $build/6_final.odb
set ::clock_tree_built 1
open_checkpoint FF
read_corner_views FF
read_spef $build/6_final.spef
set block [ord::get_db_block]
note "final layout of $level read at FF with [file tail $::env(SDC_FILE)]"

# Sort the instances
# Taps, fill and decaps carry no logic and are counted apart, as the target checks do.
set cell_count 0
set cell_area 0.0
set tap_count 0
set filler_count 0
set macro_count 0
set area_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macro_count
    } elseif {[regexp {^TAPCELL} $name]} {
        incr tap_count
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        incr filler_count
    } else {
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        dict set area_of [$inst getName] $area
    }
}
note "$cell_count standard cells, $tap_count taps, $filler_count fill and decaps, $macro_count macros"

# Read the power of every instance
# The table is in watts. Its sum must not exceed sign-off's power, which adds the partitions
# and SRAMs at the top, and must equal it in a level without macros.
set power_of {}
set cell_power 0.0
if {$measured} {
    set channel [open $power_file]
    set header [gets $channel]
    set columns {instance cell internal_w switching_w leakage_w total_w}
    if {[split $header \t] ne $columns} {
        fail "$power_file: columns are [split $header \t], not $columns"
    }
    set number 1
    set power_sum 0.0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]
                || ![string is double -strict [lindex $fields 2]]} {
            close $channel
            fail "$power_file:$number: unparsed line [string range $line 0 80]"
        }
        dict set power_of [lindex $fields 0] [lindex $fields 5]
        set power_sum [expr {$power_sum + [lindex $fields 5]}]
    }
    close $channel
    set channel [open $signoff_report]
    set text [read $channel]
    close $channel
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> signoff_power]} {
        fail "$signoff_report: no power_mw"
    }
    set table_power [expr {$power_sum * 1e3}]
    if {$table_power > $signoff_power + 0.001 || ($macro_count == 0 && abs($table_power - $signoff_power) > 0.0005)} {
        fail [format "power table sums to %.4f mW against sign-off's %.4f mW" $table_power $signoff_power]
    }
    note [format "power table %.4f mW over %d instances, sign-off %.4f mW" $table_power [dict size $power_of] $signoff_power]
    set missing {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![dict exists $power_of $name]} {
            lappend missing $name
        } elseif {[dict exists $area_of [$inst getName]]} {
            set cell_power [expr {$cell_power + [dict get $power_of $name]}]
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] instances have no power in $power_file, such as [lrange $missing 0 2]"
    }
}

# Return the power of an instance in watts
# Without a power table it is 0, and uw prints it as not measured.
proc power {name} {
    return [expr {$::measured ? [dict get $::power_of $name] : 0.0}]
}

# Return whether an instance only repeats its input
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Return whether an instance is a lockup latch
proc is_lockup {inst} {
    return [expr {[string match scan_lockup_* [$inst getName]] && [regexp {^DLL} [[$inst getMaster] getName]]}]
}

# Name the kind of a sink pin
proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match scan_in* $pin] ? "partition scan" : "macro"}]
    }
    if {[is_lockup $inst] && $pin eq "D"} {
        return lockup
    }
    if {[regexp {^ICG} [$master getName]]} {
        return enable
    }
    if {[is_register $inst]} {
        return [expr {$pin in {SI D} ? $pin : "register $pin"}]
    }
    return logic
}

# Return the sinks below a buffer and the repeaters passed on the way
# Every buffer and inverter is followed, hold buffer or not, to the first pin that is not one.
proc sinks_below {inst} {
    set sinks {}
    set passed {}
    set nets [list [output_net $inst]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend passed [$load getName]
                lappend nets [output_net $load]
            } else {
                lappend sinks [list [sink_kind $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return [list $sinks $passed]
}

# Return the start of the path into a net and the repeaters on the way back to it
# The start is a register output, a port or a macro pin.
proc trace_back {net} {
    set passed {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [list port [$bterm getName]] $passed]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list [list none [$net getName]] $passed]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([is_register $inst] ? "register" : "logic")}]
            return [list [list $kind "[$inst getName]/[[$driver getMTerm] getName]"] $passed]
        }
        lappend passed [$inst getName]
        set net [input_net $inst]
    }
    return [list [list none ""] $passed]
}

# Return the min delay of a buffer at FF, or none where no arrival reaches it
# A buffer behind a port held at a constant in func is not timed.
proc buffer_delay {inst} {
    set name [pattern [$inst getName]]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delays {}
    foreach edge {rise fall} {
        set before [get_property $input arrival_min_$edge]
        set after [get_property $output arrival_min_$edge]
        if {[string is double -strict $before] && [string is double -strict $after] && abs($after) < 1e6 && abs($before) < 1e6} {
            lappend delays [expr {$after - $before}]
        }
    }
    return [expr {[llength $delays] == 0 ? "none" : [tcl::mathfunc::min {*}$delays]}]
}

# Follow each hold buffer to its sinks
# A lockup latch's D is counted as SI and a partition's scan input as a macro pin, to keep the
# categories of release 1.1's reports. A buffer in other whose sinks are all scan inputs, a
# partition's among them, is also counted apart as partition scan.
note "tracing [dict size $finals] hold buffers to their sinks"
set category_of {}
set partition_scan_of {}
set sinks_of {}
set delay_of {}
set passed_plain 0
foreach name [dict keys $finals] {
    set inst [$block findInst $name]
    lassign [sinks_below $inst] sinks passed
    foreach other $passed {
        if {![string match hold* $other]} {
            incr passed_plain
        }
    }
    set wide_kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    set kinds [lsort -unique [lmap kind $wide_kinds {string map {lockup SI "partition scan" macro} $kind}]]
    if {$kinds eq "SI"} {
        set category SI
    } elseif {[llength $kinds] > 0 && [llength [lsearch -all -inline -not -regexp $kinds {^(D|logic)$}]] == 0} {
        set category D
    } elseif {"SI" in $kinds && [llength [lsearch -all -inline -not -regexp $kinds {^(SI|D|logic)$}]] == 0} {
        set category mixed
    } else {
        set category "other ([join $kinds {, }])"
    }
    dict set category_of $name $category
    dict set partition_scan_of $name [expr {"partition scan" in $wide_kinds
        && [llength [lsearch -all -inline -not -regexp $wide_kinds {^(SI|lockup|partition scan)$}]] == 0}]
    dict set sinks_of $name $sinks
    dict set delay_of $name [buffer_delay $inst]
}
note "$passed_plain buffers and inverters of other kinds passed on the way"

# Read the slack tables of the earlier checkpoints
proc read_slack {file} {
    set slacks {}
    set channel [open $file]
    if {[gets $channel] ne "endpoint\thold_slack_ps"} {
        close $channel
        fail "$file: unexpected header"
    }
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 2 || !([string is double -strict [lindex $fields 1]] || [lindex $fields 1] eq "none")} {
            close $channel
            fail "$file:$number: unparsed line [string range $line 0 80]"
        }
        dict set slacks [lindex $fields 0] [lindex $fields 1]
    }
    close $channel
    return $slacks
}

set slack {}
foreach name $slack_files {
    dict set slack $name [read_slack $slack_dir/$name.tsv]
}

proc slack_at {table endpoint} {
    set slacks [dict get $::slack $table]
    if {![dict exists $slacks $endpoint]} {
        fail "$endpoint is not in the $table slack table"
    }
    return [dict get $slacks $endpoint]
}

# Return the hold slack of an endpoint on the final layout, in func at FF
proc final_slack {endpoint} {
    if {[string first / $endpoint] < 0} {
        set object [get_ports [pattern $endpoint]]
    } else {
        set object [get_pins [pattern $endpoint]]
    }
    set value [get_property $object slack_min]
    return [expr {$value eq "" || abs($value) > 1e6 ? "none" : $value}]
}

# Read the chains
set channel [open $chain_file]
if {[gets $channel] ne $chain_format} {
    fail "chain report: unexpected header, not $chain_format"
}
set chains {}
set elements {}
set number 1
while {[gets $channel line] >= 0} {
    incr number
    if {$flow eq "1.1"} {
        if {![regexp {^(\d+) (\d+) (\S+) (port|generated) ([01]) ([0-9.]+) ([0-9.]+)$} $line -> chain position flop]} {
            close $channel
            fail "chain report:$number: unparsed line [string range $line 0 80]"
        }
        set kind flop
        set bit $position
    } elseif {![regexp {^(\d+) (\d+) (\d+|-) (\S+) (flop|lockup) (\S+) (\S+) ([0-9.]+) ([0-9.]+)$} $line -> \
            chain position bit flop kind] || ($kind eq "lockup") != ($bit eq "-")} {
        close $channel
        fail "chain report:$number: unparsed line [string range $line 0 80]"
    }
    if {![dict exists $chains $chain]} {
        dict set chains $chain {}
        dict set elements $chain {}
    }
    if {$position != [llength [dict get $elements $chain]]} {
        fail "chain report:$number: position $position out of order"
    }
    if {$kind eq "flop" && $bit != [llength [dict get $chains $chain]]} {
        fail "chain report:$number: bit $bit out of order"
    }
    if {[$block findInst $flop] eq "NULL"} {
        fail "chain report:$number: $flop is not in the final layout"
    }
    if {$kind eq "flop"} {
        dict lappend chains $chain $flop
    }
    dict lappend elements $chain [list $kind $flop]
}
close $channel
set lockup_count [tcl::mathop::+ 0 {*}[lmap {chain items} $elements {llength [lsearch -all -index 0 $items lockup]}]]
note "[dict size $chains] chains with $lockup_count lockup latches in [file tail $chain_file]"

# Return the functional clock and the clock net of a register
proc register_clock {flop} {
    set clocks [lsort -unique [lmap clock [get_property [get_pins [pattern $flop]/CLK] clocks] {get_full_name $clock}]]
    return [expr {[llength $clocks] == 0 ? "none" : [join $clocks +]}]
}

proc clock_net {flop} {
    return [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
}

# Collect the hops
# A hop runs from the output of one chain position to the scan input of the next, from a scan
# port to the first flop or from the last flop to a scan port. At the top the ports also reach
# the partitions' own chains. A lockup hop takes the buffers of both its legs, and the worse
# slack of the latch's D and the next flop's SI.
set hops {}
proc add_hop {class from to endpoint passed {extra {}}} {
    set holds [lsearch -all -inline -glob $passed hold*]
    lappend ::hops [dict create class $class from $from to $to endpoint $endpoint holds $holds \
        plain [expr {[llength $passed] - [llength $holds]}] {*}$extra]
}

set ends {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lassign [trace_back [$bterm getNet]] start passed
        dict set ends [lindex $start 1] [list [$bterm getName] $passed]
    }
}
set clock_of {}
dict for {chain chain_elements} $elements {
    set previous ""
    set latch ""
    foreach element $chain_elements {
        lassign $element kind flop
        set inst [$block findInst $flop]
        if {$kind eq "lockup"} {
            if {$previous eq "" || $latch ne ""} {
                fail "chain $chain: lockup latch $flop does not follow a flop"
            }
            if {![is_lockup $inst]} {
                fail "chain $chain: $flop is not a lockup latch ([[$inst getMaster] getName])"
            }
            lassign [trace_back [[$inst findITerm D] getNet]] start passed
            if {[lindex $start 1] ne "$previous/QN"} {
                fail "$flop/D is reached from [lindex $start 1], not from $previous/QN as the chain report says"
            }
            dict set clock_of $flop [register_clock $flop]
            set latch [list $flop $passed]
            continue
        }
        dict set clock_of $flop [register_clock $flop]
        set scan_pin [$inst findITerm SI]
        lassign [trace_back [$scan_pin getNet]] start passed
        set endpoint [plain $flop]/SI
        if {$previous eq ""} {
            if {[lindex $start 0] ne "port"} {
                fail "chain $chain starts at [lindex $start 1], not at a scan port"
            }
            add_hop port [lindex $start 1] $flop $endpoint $passed
        } elseif {$latch ne ""} {
            lassign $latch latch_name latch_passed
            if {[lindex $start 1] ne "$latch_name/Q"} {
                fail "$flop/SI is reached from [lindex $start 1], not from $latch_name/Q as the chain report says"
            }
            add_hop lockup $previous $flop $endpoint [concat $latch_passed $passed] \
                [list latch $latch_name endpoints [list [plain $latch_name]/D $endpoint]]
            set latch ""
        } else {
            if {[lindex $start 1] ne "$previous/QN"} {
                fail "$flop/SI is reached from [lindex $start 1], not from $previous/QN as the chain report says"
            }
            set launch [dict get $clock_of $previous]
            set capture [dict get $clock_of $flop]
            if {$launch ne $capture} {
                set class "other clock"
            } elseif {[clock_net $previous] eq [clock_net $flop]} {
                set class "same leaf"
            } else {
                set class "other leaf"
            }
            add_hop $class $previous $flop $endpoint $passed
        }
        set previous $flop
    }
    if {$latch ne ""} {
        fail "chain $chain ends on lockup latch [lindex $latch 0]"
    }
    if {![dict exists $ends $previous/QN]} {
        fail "chain $chain ends at $previous, which reaches no scan port"
    }
    lassign [dict get $ends $previous/QN] port passed
    add_hop port $previous $port $port $passed
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [string match scan_in* $pin]} {
            lassign [trace_back [$iterm getNet]] start passed
            add_hop "partition pin" [lindex $start 1] [$inst getName]/$pin [plain [$inst getName]]/$pin $passed
        }
    }
}
dict for {start end} $ends {
    if {[string match */scan_out* $start]} {
        lassign $end port passed
        add_hop "partition pin" $start $port $port $passed
    }
}
note "[llength $hops] hops on [dict size $chains] chains of the level"

# Write a table, to the report and to the log
set report [open $report_file.new w]
proc emit {line} {
    puts $::report $line
    puts $line
}

proc table {title header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    emit ""
    emit $title
    set rule [join [lmap width $widths {string repeat - $width}] "  "]
    emit $rule
    emit [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]
    emit $rule
    foreach row $rows {
        emit [join [lmap cell $row width $widths {format "%*s" $width $cell}] "  "]
    }
    emit $rule
}

proc uw {watts} {
    if {!$::measured} {
        return "not measured"
    }
    return [format %.2f [expr {$watts * 1e6}]]
}

proc median {values} {
    if {[llength $values] == 0} {
        return -
    }
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [format %.1f [lindex $sorted $middle]]
    }
    return [format %.1f [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]]
}

proc least {values} {
    return [expr {[llength $values] == 0 ? "-" : [format %.1f [tcl::mathfunc::min {*}$values]]}]
}

emit "Hold buffers of $level in $::env(HOLD_BUILD)"
emit "functional checkpoint $::env(HOLD_FUNC), tree checkpoint $::env(HOLD_TREE)"
if {$flow ne "1.1"} {
    emit "release $flow flow, chain report $chain_file, power table $power_file"
}

# Report the buffers by pass and by what they drive
set passes {tree func shift route eco finish}
set pass_title [dict create tree [expr {$flow eq "1.1" ? "tree stage" : "stitch"}] func functional shift shift \
    route route eco ECO finish finish]
set categories {SI D mixed other}
set by_pass {}
set area_by {}
set power_by {}
foreach name [dict keys $finals] {
    set pass [dict get $pass_of $name]
    set category [dict get $category_of $name]
    set group [expr {[string match other* $category] ? "other" : $category}]
    dict incr by_pass "$pass $group"
    dict incr by_pass "$pass all"
    dict incr by_pass "all $group"
    dict incr by_pass "all all"
    set keys [list "$pass" all "$group"]
    if {[dict get $partition_scan_of $name]} {
        dict incr by_pass "$pass pscan"
        dict incr by_pass "all pscan"
        lappend keys pscan
    }
    foreach key $keys {
        dict set area_by $key [expr {[lookup $area_by $key 0.0] + [dict get $area_of $name]}]
        dict set power_by $key [expr {[lookup $power_by $key 0.0] + [power $name]}]
    }
}
set rows {}
foreach pass [concat $passes all] {
    set total [lookup $by_pass "$pass all" 0]
    if {$pass eq "all"} {
        set made [dict size $pass_of]
        set log -
        set lost [dict size $gone]
    } else {
        set made [llength [dict get $added $pass]]
        set log [expr {[dict exists $logged $pass] ? [tcl::mathop::+ 0 {*}[dict get $logged $pass]] : "-"}]
        set lost 0
        foreach name [dict get $added $pass] {
            if {[dict exists $gone $name]} {
                incr lost
            }
        }
        if {$pass in {tree finish} && $made == 0} {
            continue
        }
    }
    set row [list [lookup $pass_title $pass total] $made $log $lost $total]
    foreach category $categories {
        lappend row [lookup $by_pass "$pass $category" 0]
    }
    lappend row [lookup $by_pass "$pass pscan" 0]
    lappend row [format %.2f [lookup $area_by $pass 0.0]] [uw [lookup $power_by $pass 0.0]]
    lappend rows $row
}
table "Hold buffers by pass (added at its checkpoint, in its log, removed later, left in the final layout; partition scan: of other, those on partition scan inputs)" \
    {pass added log removed final SI D mixed other "partition scan" "area um2" "power uW"} $rows

set removed_by {}
dict for {name stage} $gone {
    dict lappend removed_by "[dict get $pass_of $name] at $stage" $name
}
if {[dict size $removed_by] > 0} {
    table "Hold buffers removed by a later pass" {"made by, removed at" buffers names} \
        [lmap {key names} $removed_by {list $key [llength $names] [join [lrange [lsort -dictionary $names] 0 5] " "]}]
}
set rows {}
foreach category [concat $categories pscan] {
    lappend rows [list [expr {$category eq "pscan" ? "of other, partition scan" : $category}] [lookup $by_pass "all $category" 0] \
        [format %.2f [lookup $area_by $category 0.0]] [uw [lookup $power_by $category 0.0]]]
}
table "Hold buffers by what they drive" {drives buffers "area um2" "power uW"} $rows

set other_kinds {}
foreach name [dict keys $finals] {
    if {[string match other* [dict get $category_of $name]]} {
        dict incr other_kinds [dict get $category_of $name]
    }
}
if {[dict size $other_kinds] > 0} {
    table "Hold buffers that drive other pins" {sinks buffers} [lmap {kind count} $other_kinds {list $kind $count}]
}

# Split each pass into the calls that its log counts
# The router numbers its hold buffers in the order it makes them. Where the log's counts add up
# to the names that the pass added, the names split by call in that order, and elsewhere into
# runs of consecutive numbers.
set groups_of {}
set rows {}
foreach pass $passes {
    set numbers [lsort -integer [lmap name [dict get $added $pass] {string range $name 4 end}]]
    if {[llength $numbers] == 0} {
        continue
    }
    set counts [lookup $logged $pass {}]
    set groups {}
    if {[tcl::mathop::+ 0 {*}$counts] == [llength $numbers]} {
        set first 0
        foreach count $counts {
            if {$count > 0} {
                lappend groups [lrange $numbers $first [expr {$first + $count - 1}]]
            }
            incr first $count
        }
        set how "call"
    } else {
        foreach number $numbers {
            if {[llength $groups] > 0 && $number == [lindex $groups end end] + 1} {
                lset groups end [concat [lindex $groups end] $number]
            } else {
                lappend groups [list $number]
            }
        }
        set how "run"
    }
    dict set groups_of $pass $groups
    foreach group $groups {
        set tally {}
        foreach number $group {
            if {[dict exists $finals hold$number]} {
                set category [dict get $category_of hold$number]
                dict incr tally [expr {[string match other* $category] ? "other" : $category}]
                dict incr tally final
            }
        }
        lappend rows [list [dict get $pass_title $pass] $how hold[lindex $group 0] hold[lindex $group end] [llength $group] \
            [lookup $tally final 0] {*}[lmap category $categories {lookup $tally $category 0}]]
    }
}
table "Hold buffers by repair call, or by run of consecutive names where the log's counts do not add up" \
    {pass group first last made final SI D mixed other} $rows
dict for {pass counts} $logged {
    emit "The $pass pass's log counts [expr {[llength $counts] > 0 ? [join $counts {, }] : "none"}]."
}

# Report the hops by class, and write each hop
set classes {"same leaf" "other leaf" "other clock" lockup port "partition pin"}
set hop_file [open [file rootname $report_file]_hops.tsv w]
puts $hop_file [join {class launch capture launch_clock capture_clock hold_buffers other_repeaters \
    tree_shift_ps tree_func_ps func_shift_ps final_shift_ps final_func_ps lockup_latch} \t]
set rows {}
set class_buffers {}
foreach class $classes {
    set count 0
    set buffered 0
    set buffers {}
    set plain_total 0
    set slacks {}
    foreach hop $hops {
        if {[dict get $hop class] ne $class} {
            continue
        }
        incr count
        set holds [dict get $hop holds]
        if {[llength $holds] > 0} {
            incr buffered
        }
        foreach name $holds {
            dict incr buffers [dict get $pass_of $name]
        }
        incr plain_total [dict get $hop plain]
        set values {}
        foreach table {tree_shift tree_func func_shift final_shift final_func} {
            set timed {}
            foreach endpoint [lookup $hop endpoints [list [dict get $hop endpoint]]] {
                set value [expr {$table eq "final_func" ? [final_slack $endpoint] : [slack_at $table $endpoint]}]
                if {$value ne "none"} {
                    lappend timed $value
                }
            }
            set worst [expr {[llength $timed] == 0 ? "none" : [tcl::mathfunc::min {*}$timed]}]
            lappend values $worst
            if {$worst ne "none"} {
                dict lappend slacks $table $worst
            }
        }
        puts $hop_file [join [list $class [plain [dict get $hop from]] [plain [dict get $hop to]] \
            [lookup $clock_of [dict get $hop from] -] [lookup $clock_of [dict get $hop to] -] \
            [join $holds ,] [dict get $hop plain] {*}$values [plain [lookup $hop latch -]]] \t]
    }
    if {$count == 0} {
        continue
    }
    set total [tcl::mathop::+ 0 {*}[dict values $buffers]]
    dict set class_buffers $class $total
    set row [list $class $count $buffered $total {*}[lmap pass {func shift route eco} {lookup $buffers $pass 0}] $plain_total]
    foreach table {tree_shift tree_func final_shift final_func} {
        set values [lookup $slacks $table {}]
        lappend row "[least $values] / [median $values]"
    }
    lappend rows $row
}
close $hop_file
table "Scan hops by class, hold slack in ps as worst / median (tree: before repair, final: routed)" \
    {class hops "with buffers" buffers func shift route eco "other repeaters" "tree shift FF" "tree func" "final shift FF" "final func FF"} $rows

set pairs {}
foreach hop $hops {
    if {[dict get $hop class] in {"other clock" lockup}} {
        set key "[dict get $clock_of [dict get $hop from]] -> [dict get $clock_of [dict get $hop to]]"
        if {[dict exists $hop latch]} {
            append key " (latch on [dict get $clock_of [dict get $hop latch]])"
        }
        dict incr pairs "$key hops"
        dict incr pairs "$key buffers" [llength [dict get $hop holds]]
        dict set pairs "$key" 1
    }
}
set rows {}
foreach key [lsort [dict keys $pairs]] {
    if {![string match "* hops" $key] && ![string match "* buffers" $key]} {
        lappend rows [list $key [dict get $pairs "$key hops"] [dict get $pairs "$key buffers"]]
    }
}
if {[llength $rows] > 0} {
    table "Hops between clocks, through a lockup latch where one is named" {"launch -> capture" hops buffers} $rows
}

# Count the leaves of each clock on each chain
# Ordered by clock and then by leaf, a chain changes leaf once less than it has leaves in each
# clock, and changes clock once less than it has clocks.
set rows {}
set leaf_changes 0
set clock_changes 0
dict for {chain flops} $chains {
    set leaves {}
    set counts {}
    foreach flop $flops {
        set clock [dict get $clock_of $flop]
        dict set leaves $clock [[clock_net $flop] getName] 1
        dict incr counts $clock
    }
    dict for {clock nets} $leaves {
        lappend rows [list $chain $clock [dict get $counts $clock] [dict size $nets]]
        incr leaf_changes [expr {[dict size $nets] - 1}]
    }
    incr clock_changes [expr {[dict size $leaves] - 1}]
}
table "Leaves of each clock on each chain" {chain clock flops leaves} $rows

# Count the changes of leaf and clock as stitched
if {$flow eq "1.2"} {
    set changes {leaf 0 clock 0}
    foreach hop $hops {
        if {[dict get $hop class] eq "other leaf"} {
            dict incr changes leaf
        } elseif {[dict get $hop class] in {"other clock" lockup}} {
            dict incr changes clock
        }
    }
    emit "As stitched, the chains change leaf [dict get $changes leaf] times within a clock and clock [dict get $changes clock] times."
}
emit "Ordered by clock and leaf, the chains would change leaf $leaf_changes times and clock $clock_changes times."

# Report the shift pass's buffers against the slack it started from
# The shift pass repairs up to its margin, so a buffer whose endpoints met hold before the pass
# was added for the margin alone. Each buffer takes the worst slack among its endpoints.
proc slack_bin {value} {
    global target_margin shift_margin
    if {$value eq "none"} {
        return none
    } elseif {$value < 0} {
        return "under 0"
    } elseif {$value < $target_margin} {
        return "0 to $target_margin"
    } elseif {$value < $shift_margin} {
        return "$target_margin to $shift_margin"
    }
    return "$shift_margin and over"
}

set bins [list "under 0" "0 to $target_margin" "$target_margin to $shift_margin" "$shift_margin and over" none]
set tally {}
set shift_delays {}
foreach name [dict keys $finals] {
    if {[dict get $pass_of $name] ne "shift"} {
        continue
    }
    if {[dict get $delay_of $name] ne "none"} {
        lappend shift_delays [dict get $delay_of $name]
    }
    set worst none
    foreach sink [dict get $sinks_of $name] {
        if {[lindex $sink 0] in {SI D port macro lockup "partition scan"}} {
            set value [slack_at func_shift [plain [lindex $sink 1]]]
            if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
                set worst $value
            }
        }
    }
    set category [dict get $category_of $name]
    set group [expr {$category in {SI mixed} ? "scan" : "other"}]
    dict incr tally "[slack_bin $worst] $group"
}
dict for {chain flops} $chains {
    foreach flop $flops {
        dict incr tally "[slack_bin [slack_at func_shift [plain $flop]/SI]] endpoints"
    }
}
table "Shift hold at FF before the shift pass (functional checkpoint): chained SI endpoints, and the shift pass's buffers by the worst endpoint below them" \
    {"slack ps" "SI endpoints" "SI or mixed buffers" "other buffers"} \
    [lmap bin $bins {list $bin [lookup $tally "$bin endpoints" 0] [lookup $tally "$bin scan" 0] [lookup $tally "$bin other" 0]}]
emit [format "Shift pass buffers: median delay %s ps at FF on the final layout" [median $shift_delays]]

# Estimate what each group of the route pass's buffers holds up
# Each endpoint below a group loses the group's delay on its path, and one that would then miss
# in either mode would need the ECO stage to buffer it instead.
set rows {}
set route_file [open [file rootname $report_file]_route.tsv w]
puts $route_file [join {group kind endpoint group_delay_ps final_func_ps final_shift_ps} \t]
foreach group [lookup $groups_of route {}] {
    set first [lindex $group 0]
    set last [lindex $group end]
    set endpoints {}
    set members {}
    foreach number $group {
        dict set members hold$number 1
        if {![dict exists $finals hold$number]} {
            continue
        }
        foreach sink [dict get $sinks_of hold$number] {
            if {[lindex $sink 0] in {SI D port macro lockup "partition scan"}} {
                dict set endpoints [lindex $sink 1] [lindex $sink 0]
            }
        }
    }
    set tally {}
    dict for {endpoint kind} $endpoints {
        if {$kind eq "port"} {
            set net [[$block findBTerm $endpoint] getNet]
        } else {
            set cut [string last / $endpoint]
            set net [[[$block findInst [string range $endpoint 0 [expr {$cut - 1}]]] \
                findITerm [string range $endpoint [expr {$cut + 1}] end]] getNet]
        }
        lassign [trace_back $net] start passed
        set delay 0.0
        foreach name $passed {
            if {[dict exists $members $name] && [dict get $delay_of $name] ne "none"} {
                set delay [expr {$delay + [dict get $delay_of $name]}]
            }
        }
        set func [final_slack $endpoint]
        set shift [slack_at final_shift [plain $endpoint]]
        set side [expr {$kind in {SI lockup} ? "SI" : "other"}]
        dict incr tally $side
        set func_miss [expr {$func ne "none" && $func - $delay < 0}]
        set shift_miss [expr {$shift ne "none" && $shift - $delay < 0}]
        set near [expr {($func ne "none" && $func - $delay < $target_margin) || ($shift ne "none" && $shift - $delay < $target_margin)}]
        dict incr tally "$side func" $func_miss
        dict incr tally "$side shift" $shift_miss
        dict incr tally "$side either" [expr {$func_miss || $shift_miss}]
        dict incr tally "$side near" $near
        puts $route_file [join [list hold$first-hold$last $kind [plain $endpoint] [format %.1f $delay] $func $shift] \t]
    }
    foreach side {SI other} {
        lappend rows [list hold$first-hold$last $side [lookup $tally $side 0] [lookup $tally "$side func" 0] \
            [lookup $tally "$side shift" 0] [lookup $tally "$side either" 0] [lookup $tally "$side near" 0]]
    }
}
close $route_file
table "Endpoints below each group of the route pass's buffers, and those that would miss without the group" \
    [list group endpoints count "func FF" "shift FF" either "either under $target_margin"] $rows

# Write each hold buffer
set buffer_file [open [file rootname $report_file]_buffers.tsv w]
puts $buffer_file [join {name pass master drives area_um2 power_w delay_ps sinks partition_scan} \t]
foreach name [lsort -dictionary [dict keys $finals]] {
    puts $buffer_file [join [list $name [dict get $pass_of $name] [dict get $finals $name] [dict get $category_of $name] \
        [format %.4f [dict get $area_of $name]] [expr {$measured ? [power $name] : "none"}] [dict get $delay_of $name] \
        [join [lmap sink [dict get $sinks_of $name] {plain [lindex $sink 1]}] " "] [dict get $partition_scan_of $name]] \t]
}
close $buffer_file

# Report the totals
set hold_count [dict size $finals]
set hold_area [lookup $area_by all 0.0]
set hold_power [lookup $power_by all 0.0]
set scan_count [expr {[lookup $by_pass "all SI" 0] + [lookup $by_pass "all mixed" 0]}]
set scan_area [expr {[lookup $area_by SI 0.0] + [lookup $area_by mixed 0.0]}]
set scan_power [expr {[lookup $power_by SI 0.0] + [lookup $power_by mixed 0.0]}]
set wide_count [expr {$scan_count + [lookup $by_pass "all pscan" 0]}]
set wide_area [expr {$scan_area + [lookup $area_by pscan 0.0]}]
set wide_power [expr {$scan_power + [lookup $power_by pscan 0.0]}]
set hop_total [tcl::mathop::+ 0 {*}[lmap hop $hops {llength [dict get $hop holds]}]]
table "Totals" {item count "area um2" "power uW"} [list \
    [list "standard cells" $cell_count [format %.2f $cell_area] [uw $cell_power]] \
    [list "hold buffers" $hold_count [format %.2f $hold_area] [uw $hold_power]] \
    [list "hold share" [format %.1f%% [expr {100.0 * $hold_count / $cell_count}]] \
        [format %.1f%% [expr {100.0 * $hold_area / $cell_area}]] \
        [expr {$measured ? [format %.1f%% [expr {100.0 * $hold_power / max($cell_power, 1e-30)}]] : "not measured"}]] \
    [list "on scan paths (SI or mixed)" $scan_count [format %.2f $scan_area] [uw $scan_power]] \
    [list "and on partition scan pins" $wide_count [format %.2f $wide_area] [uw $wide_power]] \
    [list "on functional paths (D)" [lookup $by_pass "all D" 0] [format %.2f [lookup $area_by D 0.0]] \
        [uw [lookup $power_by D 0.0]]] \
    [list "on other pins" [lookup $by_pass "all other" 0] [format %.2f [lookup $area_by other 0.0]] \
        [uw [lookup $power_by other 0.0]]] \
    [list "on chain hops" $hop_total - -] \
    [list "taps" $tap_count - -] \
    [list "fill and decaps" $filler_count - -] \
    [list "macros" $macro_count - -]]

close $report
file rename -force $report_file.new $report_file

# Write the summary for the comparison
set summary [open [file rootname $report_file]_summary.tsv w]
proc figure {key value} {
    puts $::summary "$key\t$value"
}
proc watts {value} {
    return [expr {$::measured ? $value : "none"}]
}
figure flow $flow
figure level $level
figure build $::env(HOLD_BUILD)
figure power_table $power_file
figure cells $cell_count
figure cell_area_um2 [format %.4f $cell_area]
figure cell_power_w [watts $cell_power]
figure taps $tap_count
figure fill_decaps $filler_count
figure macros $macro_count
foreach pass [concat $passes all] {
    foreach category [concat all $categories pscan] {
        figure "holds $pass $category" [lookup $by_pass "$pass $category" 0]
    }
}
figure hold_area_um2 [format %.4f $hold_area]
figure hold_power_w [watts $hold_power]
figure scan_holds $scan_count
figure scan_area_um2 [format %.4f $scan_area]
figure scan_power_w [watts $scan_power]
figure scan_wide_holds $wide_count
figure scan_wide_area_um2 [format %.4f $wide_area]
figure scan_wide_power_w [watts $wide_power]
figure hop_holds $hop_total
figure lockup_latches $lockup_count
close $summary
note "summary in [file rootname $report_file]_summary.tsv"
note "report in $report_file, [expr {[clock seconds] - $started}] s"
note "$level PASS"
