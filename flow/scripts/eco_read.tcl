# ECO on a routed partition: read the routed database and time it
#
# Sourced by each ECO script ahead of its repair. It leaves block and
# masters (each cell's master before the repair) for eco_route.tcl.

# Quiet the kit's Liberty warnings and pin the threads
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)

# Read both corners
define_corners WC BC
foreach lib $::env(WC_LIB_FILES) {
    read_liberty -corner WC $lib
}
foreach lib $::env(BC_LIB_FILES) {
    read_liberty -corner BC $lib
}

# Read the routed database
puts "ECO: reading $::env(ECO_BASE)/6_final.odb"
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]

# Read the parasitics of each corner
# The flow's 6_final.spef equals signoff's extraction and is rebuilt with the database.
read_spef -corner WC $::env(ECO_BASE)/6_final.spef
read_spef -corner BC $::env(ECO_BASE)/6_final.spef

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(TCC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Note the cells and their sizes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
