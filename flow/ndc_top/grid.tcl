# Top power grid

source $::env(LEVEL_DIR)/settings.tcl

# Tie every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and M9 straps
# The M9 straps carry the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# Join rails to M9 with via stacks
# M2 and M8 both run horizontally, so the rails reach the grid only under M9. The default via
# arrays set V6 cuts 34 nm apart and V8 cuts too close for the GDS, against 45 nm in the rules,
# so every cut of the stack keeps the pitch that V8 needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch 0.114

# Cross the partitions with M8 and join their M5 straps
# M5 and M9 are parallel, so M8 straps over each partition carry the M5 pins up to M9.
define_pdn_grid -macro -name partitions -cells {ndc_band} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid partitions -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 pins to M9
# Five cuts across a strap leave a 480 nm M5 landing, an even multiple of the M5 width that
# the rules bar (M5.W.3), so the arrays stop at four, as under the rails.
define_pdn_grid -macro -name srams -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
