# Capture buffer fence
#
# The rows under ingest hold the capture ports' buffers, and nothing else
# may stand there: a cell that the legalizer moves there from above ingest
# has its wires cross ingest, where the top has no track. In a trial top,
# a repair buffer on ingest's scan_in[2], whose pin is on ingest's north
# edge, was moved from over ingest to y = 1.08 um, and global routing
# overflowed 122 gcells over ingest. An exclusive region over the strip
# keeps the capture cells in. Its members are the buffers between each
# capture port and ingest, hold buffers included, so this runs again before
# every legalization that may follow new buffers. The legalizer does not
# keep other cells out of the region, so every such cell is moved just
# north of ingest first. Once the tree's repair is done, the members are
# locked and the strip closed (capture_lock.tcl).

set block [ord::get_db_block]
set region [$block findRegion capture]
if {$region eq "NULL"} {
  set ingest [[$block findInst u_ingest] getBBox]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$ingest xMax] + 1000}] [$ingest yMin]
}

# Walk each capture port's chain of buffers to ingest
set members 0
foreach port [$block getBTerms] {
  if {![string match cap_* [$port getName]]} continue
  set net [$port getNet]
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq "capture"} {
      } else {
        $region addInst $inst
        incr members
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
    set net $next
  }
}
puts "Capture fence: $members cells added, [llength [$region getRegionInsts]] in all"

# Move every other cell out, north of ingest
# The legalizer also moves a cell that stands over ingest to the nearest
# row, which may be one of the strip's, so those go north too.
set ingest [[$block findInst u_ingest] getBBox]
set strip [lindex [$region getBoundaries] 0]
set north [expr {[$ingest yMax] + 500}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  set inside 0
  foreach box [list $strip $ingest] {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      set inside 1
    }
  }
  if {!$inside} continue
  $inst setLocation [$cell xMin] $north
  incr moved
}
puts "Capture fence: $moved other cells moved north of ingest"
