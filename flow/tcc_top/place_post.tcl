# Top placement completion

source $::env(LEVEL_DIR)/slice_cfg_place.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(LEVEL_DIR)/capture_fence.tcl
