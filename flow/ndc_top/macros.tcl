# Macro placement

source $::env(LEVEL_DIR)/partitions.tcl
source $::env(LEVEL_DIR)/srams.tcl
source $::env(LEVEL_DIR)/blockages.tcl
