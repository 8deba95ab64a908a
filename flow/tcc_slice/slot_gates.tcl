# Intake slot clock gates

# Placement lays the intake queue out by bit, so the registers of every
# slot spread over the whole queue and all 32 slot gates settle within 5 um
# of one point. In the fourth routed slice the gated trees leaving that
# point, built with the tree's non-default rule, took part in half of the
# markers that the late detailed route passes worked on. Each slot gate is
# moved to a point of its own, on a grid half as wide and half as tall as
# the area that the slot registers span, centred where placement put the
# gates, so that their enables stay short. This runs before repair and
# detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slot gates and the registers that they clock
set gates {}
set gate_x {}
set gate_y {}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst [$block getInsts] {
  if {![regexp {^u_intake/g_slot\\\[([0-9]+)\\\]\.u_gate\.u_icg$} [$inst getName] -> slot]} {
    continue
  }
  lappend gates [list $slot $inst]
  lassign [$inst getLocation] x y
  lappend gate_x $x
  lappend gate_y $y
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
}
if {[llength $gates] == 0} {
  error "no intake slot clock gates found"
}

# Lay a grid of one point per gate around the gates' centre, inside that area
set count [llength $gates]
set width [expr {($x_max - $x_min) / 2.0}]
set height [expr {($y_max - $y_min) / 2.0}]
set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
set rows [expr {int(ceil(double($count) / $columns))}]
set centre_x [expr {[tcl::mathop::+ {*}$gate_x] / double($count)}]
set centre_y [expr {[tcl::mathop::+ {*}$gate_y] / double($count)}]
set left [expr {min(max($centre_x - $width / 2.0, $x_min), $x_max - $width)}]
set bottom [expr {min(max($centre_y - $height / 2.0, $y_min), $y_max - $height)}]
puts [format "Slot registers span x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
  [expr {$y_min / double($dbu)}] [expr {$y_max / double($dbu)}]]
puts [format "Spreading %d slot gates around (%.1f, %.1f) um on %d x %d points from x %.1f um, y %.1f um" \
  $count [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $columns $rows \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]

# Move each gate to its point, in slot order
foreach entry [lsort -integer -index 0 $gates] {
  lassign $entry slot inst
  set column [expr {$slot % $columns}]
  set row [expr {$slot / $columns}]
  set x [expr {round($left + ($column + 0.5) * $width / $columns)}]
  set y [expr {round($bottom + ($row + 0.5) * $height / $rows)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
