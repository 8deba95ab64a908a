# Event source region

# Keep the merge and the event queues of ingest and the ledger together in
# the north-east corner, where the slice queues pull the merge. Each source
# holds its head until the merge takes it, so the take runs from the
# merge's select register through the source's head logic and back into
# the merge in one cycle. Left free, the placer put the ingest queue's
# entries and the ledger's flags in the south band, next to their inputs,
# and those loops crossed the die twice (-245.8 ps at placement, TNS
# -10.7 ns). Only the first register stage of each source stays outside.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set region [$block findRegion events]
if {$region eq "NULL"} {
  set region [odb::dbRegion_create $block events]
  $region setRegionType INCLUSIVE

  # Take the north channel east of slice 2 and the east column above the buffer macros
  set slice_x [expr {round([lindex $::env(TOP_SLICE_X) 3] * $dbu)}]
  set north_y [expr {round($::env(TOP_NORTH_Y) * $dbu)}]
  set east_x [expr {round($::env(TOP_EAST_X) * $dbu)}]
  set buffer_top 0
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set buffer_top [expr {max($buffer_top, [[$inst getBBox] yMax])}]
    }
  }
  if {$buffer_top == 0} {
    error "no buffer macro placed"
  }
  set die [$block getDieArea]
  odb::dbBox_create $region $slice_x $north_y $east_x [$die yMax]
  odb::dbBox_create $region $east_x [expr {$buffer_top + 2 * $dbu}] [$die xMax] [$die yMax]
}
set group [$block findGroup events]
if {$group eq "NULL"} {
  set group [odb::dbGroup_create $region events]
}

# Add the merge and every register behind the first stage of each source
set first {hdr_overflow crc_err cap_loss cap_loss_count flit_lost flit_lost_count discard info}
set ledger {flags dropped head_over held_balance held_time event_balance event_channel event_dir
  event_time event_valid group_drops drop_count u_head_gate u_held_gate}
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_merge|u_ingest_queue|u_ledger)\.([a-z_]+)} $name -> unit stem]} continue
  if {$unit eq "u_ingest_queue" && $stem in $first} continue
  if {$unit eq "u_ledger" && $stem ni $ledger} continue
  $group addInst $inst
  incr members
}

set registers $members

# Add the logic that feeds them, back to the registers and ports before it
# Flat synthesis leaves the gates without their unit's name, and gates left
# in the top-level region were placed between the two groups of registers.
# The ledger's detections and reported balances are registered before its
# flags, so its compares and balance update stay out of the region.
set front [$group getInsts]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"} continue
        $group addInst $source
        incr members
        lappend next $source
      }
    }
  }
  set front $next
}
puts "Event region: $registers registers and [expr {$members - $registers}] gates that feed them"
if {$registers < 600} {
  error "expected the merge and the event queues in the event region, found $registers registers"
}
