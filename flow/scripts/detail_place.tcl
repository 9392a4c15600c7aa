# Detailed placement

source $::env(FLOW_DIR)/common.tcl
open_checkpoint SS

# Legalize
level_hook detail_place
detailed_placement

# Repair setup, the one step with SLVT open
# The share of SLVT cells is measured by the report stage against its 28% cap.
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -skip_last_gasp
set_dont_use $slvt_cells

# Legalize the repairs and improve
detailed_placement
improve_placement
optimize_mirroring
check_layout

# Report and save
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_checkpoint -netlist
