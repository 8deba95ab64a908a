# Slice placement completion

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(LEVEL_DIR)/slot_gates.tcl
