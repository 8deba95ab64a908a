# tcc_slice pins

source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set bank_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $dbu}]

# Lane pins on the east edge below the east bank column, M4 and M6 two
# tracks apart. The east edge faces channel A in slice 0; the mirrored
# copies face their own channel with the same edge.
#
# The grid's M6 strap pairs (flow/scripts/pdn.tcl: 0.288 um straps 0.096 um
# apart, 5.4 um pitch, the first strap centred 0.513 um above the core's
# edge, so a pair spans 0.672 um from 0.144 um below that centre) run out to
# the edge as the partition's supply pins. In the first routed top, lane
# wires that met M6 pins beside those strap ends left 14 shorts and spacing
# markers, so M6 pins keep two tracks clear of every pair. M4 has no straps.
set lanes [ports_matching lane_data*]
set on_m4 [expr {round([llength $lanes] * 0.128 / (0.096 + 0.128))}]
set lane_start [expr {$core_bottom + 2.0}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strap_keepout 0.128
set strap_bands {}
for {set pair [expr {$core_bottom + 0.513 - 0.144}]} {$pair < $core_top} {set pair [expr {$pair + 5.4}]} {
    lappend strap_bands [list [expr {$pair - $strap_keepout}] [expr {$pair + 0.672 + $strap_keepout}]]
}
place_pin_row [lrange $lanes 0 [expr {$on_m4 - 1}]] M4 east $lane_start 2
set lane_end [place_pin_row [lrange $lanes $on_m4 end] M6 east $lane_start 2 $strap_bands]
if {$lane_end > $core_top} {
    utl::error FLW 903 [format "M6 lane pins reach y %.2f, above the core's top at %.2f" $lane_end $core_top]
}

# Clock and reset on the south edge, centred, where the spine feeds them.
# M5 alone stays on track in the mirrored copies.
set middle [expr {($core_left + $core_right) / 2}]
place_pin_row {clk rst_sync_n} M5 south [expr {$middle - 0.5}] 8

# Configuration, events and scan on the north edge between the bank
# columns, M5 two tracks apart. Each chain starts and ends over its own
# half of the slice.
set north [concat \
    {scan_in[0] scan_en} [ports_matching cfg_*] [ports_matching slice_id*] {scan_out[0]} \
    {scan_in[1]} [ports_matching evt_slice_*] {scan_out[1]}]
set span [pin_row_span [llength $north] M5 2]
set inner_left [expr {$core_left + $bank_width + 2.0}]
set inner_right [expr {$core_right - $bank_width - 2.0}]
if {$span > $inner_right - $inner_left} {
    utl::error FLW 902 [format "north pins need %.2f um, between the banks are %.2f um" $span [expr {$inner_right - $inner_left}]]
}
place_pin_row $north M5 north [expr {$middle - $span / 2}] 2
puts [format "Pins: %d lane pins (%d on M4, %d on M6) from y %.2f to %.2f, %d north pins over %.2f um" \
    [llength $lanes] $on_m4 [expr {[llength $lanes] - $on_m4}] $lane_start $lane_end [llength $north] $span]
