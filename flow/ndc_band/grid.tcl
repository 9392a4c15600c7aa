# Band power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 as the block pins
# The straps sit on M5 tracks (0.048 um pitch), one VDD and one VSS every 2.688 um. Most of the
# static drop lies in the thin rails between straps, and half this pitch came to about 2% at an
# estimated 50 mW, twice the band's 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.688 -offset 0.672 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
