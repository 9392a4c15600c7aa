# Channel and utilization targets of one level

source [file join [file dirname [info script]] .. common.tcl]
set level $::env(LAYOUT_LEVEL)
set failures 0

# Print one figure against its limit
proc verdict {name passed detail} {
    puts [format "targets: %-30s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Stop on a missing input
proc require_file {file what} {
    if {![file exists $file]} {
        puts "targets: $what $file is missing"
        exit 1
    }
    puts [format "targets: %-16s %s (%s)" $what $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]]
}

# Pick the newest layout of the level
# The partition is judged as routed, the top as far as it is built.
if {[info exists ::env(LAYOUT_DEF)]} {
    set def_file $::env(LAYOUT_DEF)
} elseif {$level eq "ndc_band"} {
    set def_file build/ndc_band/6_final.def
} else {
    set def_file build/ndc_top/6_final.def
    set newest 0
    foreach stage {6_final 5_2_scan 5_1_cts 4_place} {
        set file build/ndc_top/$stage.def
        if {[file exists $file] && [file mtime $file] > $newest} {
            set newest [file mtime $file]
            set def_file $file
        }
    }
}

# Read the layout
require_file $def_file layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "ndc_top"} {
    set band_lef build/ndc_band/views/ndc_band.lef
    require_file $band_lef "band abstract"
    read_lef $band_lef
    foreach sram {fakeram_256x128 fakeram_256x64} {
        read_lef $platform_dir/lef/$sram.lef
    }
}
read_def $def_file
set block [ord::get_db_block]

# Drop fill and decaps from the measure
# The final layout fills every free site, which the utilization measure counts as free.
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr spacers
    }
}
puts "targets: $spacers fill and decap cells left out"

# Report the routed utilization
# The starting figure is judged by the floorplan check, on the netlist at the floorplan.
if {$level eq "ndc_band"} {
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "check: routed utilization %s %.1f%% (%.1f um2 of cells over a core of %.1f um2)" \
        $level [expr {100 * $cell_area / $core_area}] $cell_area $core_area]
} else {
    set ::env(LEVEL_DIR) flow/ndc_top
    source flow/ndc_top/utilization.tcl
}

# Measure the plain channels between stacked partitions
set channel_limit 12.0
if {$level eq "ndc_top"} {
    foreach {upper lower} {u_band3 u_band2 u_band1 u_band0} {
        set upper_inst [$block findInst $upper]
        set lower_inst [$block findInst $lower]
        if {$upper_inst eq "NULL" || $lower_inst eq "NULL"} {
            verdict "channel $upper - $lower" 0 "partition missing from the layout"
            continue
        }
        set upper_box [$upper_inst getBBox]
        set lower_box [$lower_inst getBBox]
        set width [ord::dbu_to_microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        set overlap [ord::dbu_to_microns [expr {min([$upper_box xMax], [$lower_box xMax]) - max([$upper_box xMin], [$lower_box xMin])}]]
        verdict "channel $upper - $lower" [expr {$width >= 0 && $width <= $channel_limit && $overlap > 0}] \
            [format "%.3f um, limit %.0f um, facing over %.3f um" $width $channel_limit $overlap]
    }
}

if {$failures > 0} {
    puts "targets: $failures checks failed"
    exit 1
}
puts "targets: every check passed"
