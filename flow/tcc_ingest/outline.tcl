# tcc_ingest outline

source $::env(PROJECT_DIR)/flow/scripts/floorplan_area.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set utilization 0.52

# Standard cell area that repair adds between synthesis and detailed
# placement. On the last run the placed cells came to 2.2% over the
# synthesized cell area (3,806 um2 with scan flops).
set repair_growth 0.022

# Keep the width of the strip between the keep-out margin and the east
# column of the top (x = 54 to 290 um), and size the height for the
# utilization, taps included.
set core_width [expr {236.0 - 2 * $::core_margin}]
lassign [design_area] cells macros
set placed_cells [expr {$cells * (1.0 + $repair_growth)}]
set core_height [expr {($placed_cells + $macros) / $utilization / $core_width}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [tap_area $core_width $core_height]
    set core_height [expr {($placed_cells + $macros + $taps) / $utilization / $core_width}]
}
set core_height [round_up $core_height $::row_height]

puts [format "Cells %.1f um2 (%.1f after repair), macros %.1f um2, taps %.1f um2, target %.0f%%" \
    $cells $placed_cells $macros $taps [expr {100 * $utilization}]]
write_outline $core_width $core_height
