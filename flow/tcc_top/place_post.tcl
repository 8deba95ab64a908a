# Top placement completion

# Release the event region
# It guides global placement alone. The legalizer keeps every other cell
# out of a region, and the slice configuration registers below must stand
# in the north channel inside it.
set events [[ord::get_db_block] findRegion events]
if {$events ne "NULL"} {
  foreach group [$events getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $events
}

source $::env(LEVEL_DIR)/slice_cfg_place.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(LEVEL_DIR)/capture_fence.tcl
