# Top-level pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [$die xMax]
set ::die_height [$die yMax]
set ::pitch [expr {round(0.192 * $dbu)}]
set ::depth [expr {round(0.192 * $dbu)}]

# Read the track origin and pitch of each pin layer
foreach layer {M4 M5 M6 M7} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set ::track($layer) [lrange [$grid getGridPatternX 0] 0 2]
  } else {
    set ::track($layer) [lrange [$grid getGridPatternY 0] 0 2]
  }
}
set ::claimed {}
set ::blocked {}

# Keep the north M5 pins off the top's M5 supply straps
# The straps run up to 56 nm below the north pins, so a pin on a strap's
# track, or on the track beside it, can be reached only from the side or
# from M6, which the ECO route did not find. Every such pin keeps one free
# track and the minimum spacing between its edge and the nearest strap.
lassign $::env(TOP_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
lassign $::track(M5) origin count step
set first [expr {[[$block getCoreArea] xMin] + round($strap_offset * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set low [expr {round((0.5 * $strap_width + 0.084) * $dbu)}]
set high [expr {round((1.5 * $strap_width + $strap_spacing + 0.084) * $dbu)}]
for {set index 0} {$index < $count} {incr index} {
  set from_strap [expr {($origin + $index * $step - $first + $low) % $pitch}]
  if {$from_strap < $low + $high} {
    dict set ::blocked north M5 $index 1
  }
}
puts "Kept [dict size [dict get $::blocked north M5]] north M5 tracks free beside the supply straps"

# Claim the free track nearest a wanted position, keeping one free track
# on each side of every pin of the same layer and edge.
proc claim {edge layer wanted} {
  lassign $::track($layer) origin count step
  set index [expr {round(double($wanted - $origin) / $step)}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      set free [expr {![dict exists $::blocked $edge $layer $candidate]}]
      foreach neighbour [list [expr {$candidate - 1}] $candidate [expr {$candidate + 1}]] {
        if {[dict exists $::claimed $edge $layer $neighbour]} {
          set free 0
        }
      }
      if {$free} {
        dict set ::claimed $edge $layer $candidate 1
        return [expr {$origin + $candidate * $step}]
      }
    }
  }
  error "no free $layer track near $wanted on the $edge edge"
}

# Place one pin on a die edge at a track position
proc put {name edge layer position} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [[$tech findLayer $layer] getWidth]
  switch -- $edge {
    south {set x $position; set y 0; set size [list $width $::depth]}
    north {set x $position; set y $::die_height; set size [list $width $::depth]}
    east  {set x $::die_width; set y $position; set size [list $::depth $width]}
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}]]
}

# Order bus bits by index rather than as text
proc by_bit {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Find the partition pin that a top-level port feeds
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Capture pins straight over ingest's own. An ingest M5 pin gets a die pin
# on M5 right above it or, for every second one, on the nearest M7 track, so
# that each die layer carries half the pins. An ingest M3 pin gets M7.
set capture {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cap_* $name]} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq "" || [[[$iterm getInst] getMaster] getName] ne "tcc_ingest"} {
    error "$name does not reach ingest"
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  lappend capture [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [[$shape getTechLayer] getName]]
}
set capture [lsort -integer -index 0 $capture]
set index 0
foreach entry $capture {
  lassign $entry x name layer
  if {$layer eq "M5" && $index % 2 == 0} {
    if {[claim south M5 $x] != $x} {
      error "ingest pin $name is off the top's M5 tracks"
    }
    put $name south M5 $x
  } elseif {$layer in {M3 M5}} {
    set x [claim south M7 $x]
    put $name south M7 $x
  } else {
    error "ingest pin $name is on $layer, not M3 or M5"
  }
  dict set capture_x $name $x
  incr index
}
puts "Placed [llength $capture] capture pins over ingest"

# Clock and reset just east of ingest
# Under ingest they had no way north. The top's via stacks to the
# partitions' straps close M7 over every partition, so the clock's root net
# went round ingest through the strip below it, and at global route the
# clk registers fell behind aclk by up to 190 ps.
set ingest_east [[[$block findInst u_ingest] getBBox] xMax]
set clk_x [claim south M7 [expr {$ingest_east + round(2.0 * $dbu)}]]
put clk south M7 $clk_x
put rst_n south M7 [claim south M7 [expr {$clk_x + round(1.0 * $dbu)}]]
puts [format "Placed clk and rst_n at x = %.3f um, east of ingest" [expr {double($clk_x) / $dbu}]]

# Event stream and trigger on the east edge, just north of the buffer
# macros, alternating M4 and M6.
set buffer_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set buffer_top [expr {max($buffer_top, [[$inst getBBox] yMax])}]
  }
}
set east {}
foreach bterm [$block getBTerms] {
  if {[string match evt_* [$bterm getName]]} {
    lappend east [$bterm getName]
  }
}
set trigger {}
foreach bterm [$block getBTerms] {
  if {[string match trig_vec* [$bterm getName]]} {
    lappend trigger [$bterm getName]
  }
}
set east [concat [lsort -command by_bit $east] [lsort -command by_bit $trigger]]
set base [expr {$buffer_top + round(1.0 * $dbu)}]
set index 0
foreach name $east {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  put $name east $layer [claim east $layer [expr {$base + ($index / 2) * $::pitch}]]
  incr index
}
puts "Placed [llength $east] event and trigger pins on the east edge"

# AXI4-Lite over the middle of the east column, alternating M5 and M7
set axi {aclk aresetn}
set names {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set axi [concat $axi [lsort -command by_bit $names]]
set east_x [expr {round($::env(TOP_EAST_X) * $dbu)}]
set start [expr {($east_x + $::die_width) / 2 - ([llength $axi] / 2) * $::pitch / 2}]
set index 0
foreach name $axi {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  put $name north $layer [claim north $layer [expr {$start + ($index / 2) * $::pitch}]]
  incr index
}
puts "Placed [llength $axi] AXI4-Lite pins on the north edge"

# Scan pins on M5 over the partition pin that each chain enters or leaves.
# The top's own chains sit west of the AXI4-Lite pins, and scan_en over
# channel D.
set own {}
set scan {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    lappend scan $bterm
  }
}
foreach bterm $scan {
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    lappend own [$bterm getName]
    continue
  }
  set box [$iterm getBBox]
  put [$bterm getName] north M5 [claim north M5 [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set position [expr {$start - round(2.0 * $dbu)}]
foreach name [lsort -command by_bit $own] {
  put $name north M5 [claim north M5 $position]
  set position [expr {$position - $::pitch}]
}
put scan_en north M5 [claim north M5 [expr {$east_x - round(6.0 * $dbu)}]]
puts "Placed [expr {[llength $scan] + 1}] scan pins on the north edge"
