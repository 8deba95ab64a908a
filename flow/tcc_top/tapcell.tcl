# Top rows and taps

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rows for the capture port buffers
# The halo leaves three rows (0.27 to 1.08 um) under ingest, and the 2,064
# capture ports need a buffer each beside their pins. BUFx2 takes
# 0.073 um2, so the buffers alone would fill 79% of those rows beside the
# hold buffers already there. Rows that the halo cut between 1.08 um and
# ingest's south edge are laid again across ingest's width, which
# adds two thirds to the room. Their tops stay 0.45 um below ingest: with a
# row up to 1.89 um, a trial route left 39 M5 spacing markers between the
# supply's via stacks on that row's rail and the capture wires entering
# ingest's M5 pins at 2.112 um.
set ingest [[$block findInst u_ingest] getBBox]
set row_height [expr {round(0.27 * $dbu)}]
set gap_top [expr {[$ingest yMin] - round(0.45 * $dbu)}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] + $row_height <= $gap_top && [$box xMax] <= [$ingest xMin]} {
    dict set pieces [$box yMin] west [list $row [$box xMax]]
  }
  if {[$box yMin] + $row_height <= $gap_top && [$box xMin] >= [$ingest xMax]} {
    dict set pieces [$box yMin] east [list $row [$box xMin]]
  }
}

# Take the taps of each orientation from a full row below, so that the
# checkerboard of the rows around continues
set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match TAP_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= [$ingest xMin] || [$box xMax] >= [$ingest xMax] || [$box yMin] >= [$ingest yMin]} continue
  dict lappend taps [$inst getOrient] [$box xMin]
}

set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set added_rows 0
set added_taps 0
dict for {y sides} $pieces {
  if {![dict exists $sides west] || ![dict exists $sides east]} continue
  lassign [dict get $sides west] west_row start
  lassign [dict get $sides east] east_row end
  set site [$west_row getSite]
  set orient [$west_row getOrient]
  set spacing [$west_row getSpacing]
  set count [expr {($end - $start) / $spacing}]
  set row [odb::dbRow_create $block ROW_CAPTURE_$added_rows $site $start $y $orient HORIZONTAL $count $spacing]
  incr added_rows
  foreach x [lsort -integer -unique [dict get $taps $orient]] {
    set tap [odb::dbInst_create $block $master TAP_CAPTURE_${added_rows}_$added_taps]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added_taps
  }
}
puts "Capture rows: $added_rows rows and $added_taps taps under ingest"
if {!$added_rows} {
  error "no cut rows found between ingest and the south edge"
}
