# Partition pin table

# Read the final database
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PIN_DB)
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
puts "Pin table of $level from $::env(PIN_DB)"

# Name the die edge that a box touches
proc edge_of {box die} {
  set edges {}
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  return $edges
}

# Collect one row for each pin shape, supply pins left out
# The centres are in um from the die origin, in the partition's own
# orientation, so a mirrored copy in the top reads x from its other side.
set rows {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend problems "$name has no placed shape"
    continue
  }
  foreach box $boxes {
    set edges [edge_of $box $die]
    if {[llength $edges] != 1} {
      lappend problems "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
      continue
    }
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    lappend rows [list $name $direction [[$box getTechLayer] getName] [lindex $edges 0] $x $y]
  }
}

# Stop on a pin that is unplaced or off the edges
if {[llength $problems]} {
  puts [join [lrange $problems 0 19] "\n"]
  error "[llength $problems] pins of $level are unplaced or not on one die edge"
}
if {![llength $rows]} {
  error "$level has no signal pins"
}

# Sort by edge, then along it
set order {south 0 east 1 north 2 west 3}
set rows [lsort -command {apply {{a b} {
  set by_edge [expr {[dict get $::order [lindex $a 3]] - [dict get $::order [lindex $b 3]]}]
  if {$by_edge} { return $by_edge }
  set axis [expr {[lindex $a 3] in {south north} ? 4 : 5}]
  set along [expr {[lindex $a $axis] - [lindex $b $axis]}]
  if {$along != 0} { return [expr {$along < 0 ? -1 : 1}] }
  return [string compare [lindex $a 0] [lindex $b 0]]
}}} $rows]

# Write the table
set out [open $::env(PIN_OUT) w]
puts $out "pin,direction,layer,edge,x_um,y_um"
foreach row $rows {
  lassign $row name direction layer edge x y
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $edge $x $y]
}
close $out

# Count the pins of each edge and layer
set counts {}
foreach row $rows {
  dict incr counts "[lindex $row 3] [lindex $row 2]"
}
dict for {key count} $counts {
  puts [format "  %-6s %-3s %5d" {*}$key $count]
}
puts "Wrote [llength $rows] pins of $level to $::env(PIN_OUT)"
