# Doctored copy of a placed top for the hop check

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD_DIR)/4_place.odb
set block [ord::get_db_block]

# Find an instance or net that the doctored copy changes
proc must_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        error "doctor: no [string tolower $kind] $name in the placed top"
    }
    return $object
}

# Move one band input buffer 30 um off its port
set inst [must_find Inst hop_band1_din_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 30000}] $y
$inst setPlacementStatus FIRM
puts "doctor: hop_band1_din_0 moved 30 um east"

# Give another the wrong cell
set inst [must_find Inst hop_band0_din_5]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
$inst setDoNotTouch 1
puts "doctor: hop_band0_din_5 swapped to BUFx4"

# Release one hop net and one neighbor hop
[must_find Net hop_band2_din_3_wire] setDoNotTouch 0
set neighbor [[[must_find Inst u_band3] findITerm {nb_out[0]}] getNet]
$neighbor setDoNotTouch 0
puts "doctor: hop_band2_din_3_wire and [$neighbor getName] released"

# Give one hop net its buffer's name
[must_find Net hop_band3_din_9_wire] rename hop_band3_din_9
puts "doctor: hop_band3_din_9_wire renamed hop_band3_din_9"

# Move band 1's kern_apply register 60 um away
set register [must_find Inst {u_kernel.kern_apply\[1\]$_DFF_P_}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation $x [expr {$y + 60000}]
$register setPlacementStatus FIRM
puts "doctor: [$register getName] moved 60 um north"

# Route one neighbor hop on M2 to M5
set neighbor [[[must_find Inst u_band1] findITerm {nb_out[7]}] getNet]
keep_net_layers [$neighbor getName] M2-M5
puts "doctor: [$neighbor getName] kept on M2 to M5"

write_db $::env(DOCTORED_DB)
puts "doctor: $::env(DOCTORED_DB) written"
