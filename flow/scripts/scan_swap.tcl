# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and Vt
# The scan enable goes to scan_en and the scan input to the flop's own output until the chains
# are stitched after placement. SDFH has only QN, as DFFHQN, so the stored polarity stays.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    regsub {^DFFHQN} $master_name SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
}
puts "scan: [llength $flops] flops swapped for scan flops"
