# tcc_slice outline

source $::env(PROJECT_DIR)/flow/scripts/floorplan_area.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.54

# Change in standard cell area from the scan netlist to detailed placement.
# With the intake's overflow, the placed cells came to 1.1% under the scan
# netlist's 7,927 um2, where the queue alone had come to 2.9% under, and
# the slice was placed at 54.75% with the old figure.
set repair_growth -0.011

# Measure the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks $inst
    }
}
set bank_master [[lindex $banks 0] getMaster]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Count the nets that set the spine and north channel of the top
set ports [lmap term [$block getBTerms] {$term getName}]
set lanes [llength [lsearch -all -glob $ports lane_data*]]
set north_nets [expr {4 * [llength [lsearch -all -glob $ports evt_slice_*]] + [llength [lsearch -all -glob $ports cfg_*]]}]
set horizontal [expr {1.0 / 0.048 + 1.0 / 0.064}]

# Read the buffer macro width from its LEF
set lef [open $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> buffer_width buffer_height
close $lef

# Region sizes of the top around the row of four slices. The south band
# holds the keep-out margin, or the ingest strip and the spine if taller.
# The ingest height is that of its last floorplan; the top derives every
# size again from the views, so an error here only costs some waste.
set keepout 50.0
set ingest_height 33.8
set spine [expr {$lanes / 0.5 / $horizontal}]
set south_band [expr {max($keepout, 2.0 + $ingest_height + $spine)}]
set north_channel [expr {$north_nets / 0.75 / $horizontal}]
set channels [expr {12.0 + 4.0 + 12.0 + 12.0}]
set east_column [expr {3 * $buffer_width}]

# Core area for the utilization, taps included
lassign [design_area] cells macros
set placed_cells [expr {$cells * (1.0 + $repair_growth)}]
set taps [tap_area 85.0 200.0]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($placed_cells + $macros + $taps) / $utilization}]

    # Solve 4 w + channels + east = 1.6 (south + h + north) for the slice die
    set low 20.0
    set high 400.0
    for {set step 0} {$step < 60} {incr step} {
        set die_width [expr {($low + $high) / 2}]
        set die_height [expr {$core_area / ($die_width - 2 * $::core_margin) + 2 * $::core_margin}]
        set die_span [expr {4 * $die_width + $channels + $east_column}]
        if {$die_span > 1.6 * ($south_band + $die_height + $north_channel)} {
            set high $die_width
        } else {
            set low $die_width
        }
    }
    set core_width [round_up [expr {$die_width - 2 * $::core_margin}] $::site_width]
    set core_height [expr {$core_area / $core_width}]
    set taps [tap_area $core_width $core_height]
}
set core_height [round_up $core_height $::row_height]

# Keep the bank columns and the lane pins below them inside the core
set lane_span [expr {$lanes / (1.0 / 0.096 + 1.0 / 0.128)}]
set column_height [expr {ceil([llength $banks] / 2.0) * $bank_height}]
if {$core_height < $column_height + $lane_span + 4.0} {
    utl::error FLW 906 [format "core height %.2f um is below the bank column and lane pins (%.2f um)" \
        $core_height [expr {$column_height + $lane_span + 4.0}]]
}

puts [format "Cells %.1f um2 (%.1f after repair), macros %.1f um2, taps %.1f um2, target %.0f%%" \
    $cells $placed_cells $macros $taps [expr {100 * $utilization}]]
puts [format "Top regions: south band %.2f um, north channel %.2f um, channels %.1f um, east column %.2f um" \
    $south_band $north_channel $channels $east_column]
puts [format "Banks: %d, column %.2f um; lane pins: %d over %.2f um; aspect %.2f" \
    [llength $banks] $column_height $lanes $lane_span [expr {$core_height / $core_width}]]
write_outline $core_width $core_height
