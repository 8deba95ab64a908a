# Floorplan and scan check

set project [expr {[info exists ::env(CHECK_PROJECT)] ? $::env(CHECK_PROJECT) : [pwd]}]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$project/build"}]
set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "tcc_slice tcc_ingest tcc_top"}]
set levels {tcc_slice tcc_ingest tcc_top}
set ::failures 0
set ::passes 0

# Targets of the specification
# Utilization is specified in whole percent, so a figure that rounds to the
# target meets it.
set utilization_target {tcc_slice 54.0 tcc_ingest 52.0}
set utilization_tolerance 0.5
set top_layer {tcc_slice M6 tcc_ingest M6 tcc_top M7}
set keepout_um [expr {45.0 + 5.0}]
set channel_max_um 12.0
set async_ports {rst_n aresetn}

# Scan chains of each level, by clock port
set scan_chains {tcc_slice {clk 2} tcc_ingest {clk 4} tcc_top {clk 3 aclk 1}}

# Chains of the top that pass through a partition, with its scan port
set partition_chains {
  0 {u_ingest 0}  1 {u_ingest 1}  2 {u_ingest 2}  3 {u_ingest 3}
  4 {u_slice0 0}  5 {u_slice0 1}
  6 {u_slice1 0}  7 {u_slice1 1}
  8 {u_slice2 0}  9 {u_slice2 1}
  10 {u_slice3 0}  11 {u_slice3 1}
}

# Edges and layers of every port, unmirrored
set pin_edges {
  tcc_slice {
    clk south M5  rst_sync_n south M5  lane_data* east {M4 M6}
    slice_id* north M5  cfg_* north M5  evt_slice_* north M5  scan_* north M5
  }
  tcc_ingest {
    cap_* south {M3 M5}  clk north M5  rst_sync_n north {M3 M5}  cfg_ready north {M3 M5}
    lane_data* north {M3 M5}  crd_* north {M3 M5}  evt_ing_* north {M3 M5}  scan_* north {M3 M5}
  }
  tcc_top {
    cap_* south {M5 M7}  clk south M7  rst_n south M7  evt_* east {M4 M6}  trig_vec* east {M4 M6}
    aclk north {M5 M7}  aresetn north {M5 M7}  s_axi_* north {M5 M7}  scan_* north M5
  }
}

# Print one result line
proc result {ok level item text} {
  if {$ok} {
    incr ::passes
    set word PASS
  } else {
    incr ::failures
    set word FAIL
  }
  puts [format "%-4s  %-10s  %-22s  %s" $word $level $item [string trimright $text]]
}

# Up to a few names, for a failure line
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Read an exported setting from a level's flow settings
proc setting {project level name} {
  set file $project/flow/$level/config.mk
  if {![file exists $file]} {
    return ""
  }
  set in [open $file]
  set text [read $in]
  close $in
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  return $value
}

# Walk from a net through buffers and inverters to the scan sinks that it
# reaches: flop SI pins, partition scan inputs and scan output ports.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list partition $iterm]
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        if {$pin eq "SI"} {
          lappend sinks [list flop $iterm]
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Find the input port that drives a net through buffers, inverters and
# clock gates, or an empty string.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $name]} {
      return ""
    }
    set input [expr {[string match ICG* $name] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Pick a level's database: the one named for it, else its newest placement
proc level_database {build level} {
  if {[info exists ::env(CHECK_DB_$level)]} {
    return $::env(CHECK_DB_$level)
  }
  set newest ""
  foreach stage {3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
    set file $build/flow/$level/results/asap7/$level/base/$stage.odb
    if {[file exists $file] && ($newest eq "" || [file mtime $file] > [file mtime $newest])} {
      set newest $file
    }
  }
  return $newest
}

# Test whether a point or box lies on a layer's tracks
proc on_track {block layer box} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set patterns [$grid getNumGridPatternsX]
    set axis X
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set patterns [$grid getNumGridPatternsY]
    set axis Y
  }
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [$grid getGridPattern$axis $i] origin count step
    set index [expr {($centre - $origin) / $step}]
    if {$centre >= $origin && ($centre - $origin) % $step == 0 && $index < $count} {
      return 1
    }
  }
  return 0
}

# Flow settings of every level
foreach level $levels {
  set config $project/flow/$level/config.mk
  if {![file exists $config]} {
    result 0 $level settings "no flow settings at flow/$level/config.mk"
    continue
  }
  set wanted [dict get $top_layer $level]
  set layer [setting $project $level MAX_ROUTING_LAYER]
  result [expr {$layer eq $wanted}] $level routing-layer-setting "MAX_ROUTING_LAYER is '$layer', must be $wanted"
  set chains [setting $project $level SCAN_CHAINS]
  set stitch [setting $project $level POST_GLOBAL_PLACE_TCL]
  set ok [expr {$chains eq [dict get $scan_chains $level] && [string match *scan_stitch* $stitch]}]
  result $ok $level scan-setting "SCAN_CHAINS is '$chains' (must be '[dict get $scan_chains $level]'), stitching [expr {$stitch eq "" ? "not configured" : "by [file tail $stitch]"}]"
}

# Placed databases
foreach level $levels {
  if {$level ni $placed} {
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level database "not placed in this run, flow settings only"]
    continue
  }
  set file [level_database $build $level]
  if {$file eq "" || ![file exists $file]} {
    result 0 $level database "no placed database of $level under $build"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts [format "%-4s  %-10s  %-22s  %s" INFO $level database $file]

  # Tell a detailed placement from a global one by the cells on row sites
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [$row getSpacing]]
  }
  set off_site 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      incr off_site
      continue
    }
    lassign [dict get $rows $y] origin spacing
    if {($x - $origin) % $spacing} {
      incr off_site
    }
  }
  set legal [expr {$off_site == 0}]
  puts [format "%-4s  %-10s  %-22s  %s" INFO $level stage \
    [expr {$legal ? "every cell on a row site, detailed placement" : "$off_site cells off the row sites, global placement"}]]

  # Utilization of the partitions
  # Repair only adds area, so a global placement above the target cannot
  # land on it. The target itself is held after detailed placement.
  if {[dict exists $utilization_target $level]} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isFiller]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set target [dict get $utilization_target $level]
    if {$legal} {
      result [expr {abs($percent - $target) <= $utilization_tolerance}] $level utilization \
        [format "%.2f%% of the core in cells, taps and macros (target %.1f%% +- %.1f)" $percent $target $utilization_tolerance]
    } else {
      result [expr {$percent <= $target + $utilization_tolerance}] $level utilization \
        [format "%.2f%% of the core at global placement (at most %.1f%%, target %.1f%% after detailed placement)" \
          $percent [expr {$target + $utilization_tolerance}] $target]
    }
  }

  # Every instance placed
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  result [expr {![llength $unplaced]}] $level placed "[llength [$block getInsts]] instances, [llength $unplaced] unplaced [some $unplaced]"

  # Ports on their edges and layers
  set wrong_edge {}
  set off_track {}
  set unassigned {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge layers} [dict get $pin_edges $level] {
      if {[string match $pattern $name]} {
        set rule [list $edge $layers]
        break
      }
    }
    if {$rule eq ""} {
      lappend unassigned $name
      continue
    }
    lassign $rule edge layers
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong_edge "$name (unplaced)"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set side ""
        if {[$box yMin] <= [$die yMin]} { set side south }
        if {[$box yMax] >= [$die yMax]} { set side north }
        if {[$box xMin] <= [$die xMin]} { set side west }
        if {[$box xMax] >= [$die xMax]} { set side east }
        if {$side ne $edge || [$layer getName] ni $layers} {
          lappend wrong_edge "$name ($side [$layer getName])"
        }
        if {![on_track $block $layer $box]} {
          lappend off_track $name
        }
      }
    }
    incr count
  }
  result [expr {![llength $unassigned]}] $level pin-table "[llength $unassigned] ports with no assigned edge [some $unassigned]"
  result [expr {![llength $wrong_edge]}] $level pin-edges "$count ports, [llength $wrong_edge] off their edge or layer [some $wrong_edge]"
  result [expr {![llength $off_track]}] $level pin-tracks "[llength $off_track] port pins off the tracks of their layer [some $off_track]"

  # Partition pins on the top's tracks
  if {$level eq "tcc_top"} {
    set off_track {}
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match tcc_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {![on_track $block [$shape getTechLayer] [$iterm getBBox]]} {
          lappend off_track "[$inst getName]/[$mterm getName]"
        }
        incr count
      }
    }
    result [expr {$count > 0 && ![llength $off_track]}] $level partition-pin-tracks \
      "$count partition pins, [llength $off_track] off the top's tracks [some $off_track]"
  }

  # Macro orientation
  set wrong {}
  set macros 0
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -glob -- "$level $master" {
      "tcc_slice fakeregfile_128x64" {
        set expected [expr {$centre < $middle ? "MY" : "R0"}]
      }
      "tcc_top tcc_slice" {
        if {![regexp {^u_slice(\d)$} $name -> index]} {
          lappend wrong "$name (no slice number)"
          continue
        }
        set expected [expr {$index % 2 ? "MY" : "R0"}]
      }
      "tcc_top fakeram_256x128" {
        set others [lmap other [$block getInsts] {
          expr {[[$other getMaster] getName] eq $master && $other ne $inst ? [[$other getBBox] xMin] : [continue]}
        }]
        set expected [expr {[$box xMin] < [lindex $others 0] ? "MY" : "R0"}]
      }
      default {
        continue
      }
    }
    incr macros
    if {[$inst getOrient] ne $expected} {
      lappend wrong "$name [$inst getOrient], must be $expected"
    }
  }
  if {$level ne "tcc_ingest"} {
    result [expr {$macros > 0 && ![llength $wrong]}] $level macro-orientation \
      "$macros macros, [llength $wrong] wrongly turned [some $wrong]"
  }

  # Keep-out and its margin, on every layer
  if {$level eq "tcc_top"} {
    set limit [expr {round($keepout_um * $dbu)}]
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMin] < $limit && [$box yMin] < $limit} {
        lappend inside "cell [$inst getName]"
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] < $limit && [$box yMin] < $limit} {
            lappend inside "pin [$bterm getName]"
          }
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMin] < $limit && [$box yMin] < $limit} {
            lappend inside "supply [$net getName] on [[$box getTechLayer] getName]"
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          if {$x < $limit && $y < $limit} {
            lappend inside "wire [$net getName]"
            break
          }
        }
      }
    }
    result [expr {![llength $inside]}] $level keep-out \
      "[llength $inside] objects within [format %.0f $keepout_um] um of the south-west corner [some $inside]"

    # Blockages that keep later stages out too
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $limit && [$box yMax] >= $limit} {
        set blocked 1
      }
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $limit && [$box yMax] >= $limit} {
        lappend obstructed [[$box getTechLayer] getName]
      }
    }
    set open {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend open [$layer getName]
      }
    }
    result [expr {$blocked && ![llength $open]}] $level keep-out-blockages \
      "placement blockage [expr {$blocked ? "present" : "missing"}], routing layers left open: [expr {[llength $open] ? [join $open] : "none"}]"
  }

  # Signal wires no higher than the level's top layer
  set limit_layer [[$tech findLayer [dict get $top_layer $level]] getRoutingLevel]
  set above {}
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        if {[[$decoder getLayer] getRoutingLevel] > $limit_layer} {
          lappend above [$net getName]
          break
        }
      }
    }
  }
  if {$wires} {
    result [expr {![llength $above]}] $level routing-layers \
      "$wires routed nets, [llength $above] above [dict get $top_layer $level] [some $above]"
  } else {
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level routing-layers "no signal wires yet, settings checked above"]
  }

  # Channels between the slices
  if {$level eq "tcc_top"} {
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "tcc_slice"} {
        lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
    set slices [lsort -integer -index 0 $slices]
    set widths {}
    set ok [expr {[llength $slices] == 4}]
    foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
      set width [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
      lappend widths [format %.3f $width]
      if {$width < 0 || $width > $channel_max_um} {
        set ok 0
      }
    }
    result $ok $level channels "widths [join $widths {, }] um between the slices (at most [format %.0f $channel_max_um])"
  }

  # Scan chains: every flop an SDFH on one chain from scan_in to the
  # scan_out of the same index, one clock per chain, and no chain ending on
  # a synchronizer's first stage.
  set flops {}
  set not_scan {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      dict set flops $inst 0
      if {![string match SDFH* $name]} {
        lappend not_scan [$inst getName]
      }
    }
  }
  result [expr {[dict size $flops] > 0 && ![llength $not_scan]}] $level scan-flops \
    "[dict size $flops] flops, [llength $not_scan] not SDFH [some $not_scan]"

  set problems {}
  set index 0
  set chain_count 0
  while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set clocks {}
    set last ""
    set length 0
    set end ""
    set passed {}
    for {set step 0} {$step <= [dict size $flops] + 16} {incr step} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "chain $index reaches [llength $sinks] scan sinks after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind term
      if {$kind eq "port"} {
        set end [$term getName]
        break
      }
      if {$kind eq "partition"} {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {![regexp {\[(\d+)\]} $pin -> bit]} {
          set bit 0
        }
        set instance [string map {\\ {}} [$inst getName]]
        set planned [expr {[dict exists $partition_chains $index] ? [dict get $partition_chains $index] : {}}]
        if {$level eq "tcc_top" && ($instance ne [lindex $planned 0] || $bit != [lindex $planned 1])} {
          lappend problems "chain $index enters [$inst getName]/$pin"
        }
        set out [$inst findITerm "scan_out\[$bit\]"]
        if {$out eq "NULL"} {
          lappend problems "chain $index: [$inst getName] has no scan_out\[$bit\]"
          break
        }
        lappend clocks [source_port [[$inst findITerm clk] getNet]]
        lappend passed $instance
        set net [$out getNet]
        continue
      }
      set inst [$term getInst]
      if {![dict exists $flops $inst]} {
        lappend problems "chain $index passes [$inst getName], not a flop"
        break
      }
      if {[dict get $flops $inst]} {
        lappend problems "[$inst getName] is on two chains or twice on chain $index"
        break
      }
      dict set flops $inst 1
      lappend clocks [source_port [[$inst findITerm CLK] getNet]]
      set last $inst
      incr length
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
      set net [$output getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at $end"
    } elseif {$end eq "" && ![llength $problems]} {
      lappend problems "chain $index has no end"
    }
    set domains [lsort -unique $clocks]
    if {[llength $domains] > 1 || ([llength $domains] && [lindex $domains 0] eq "")} {
      lappend problems "chain $index mixes clocks [join $domains /]"
    }
    if {$last ne "" && [source_port [[$last findITerm D] getNet]] in $async_ports} {
      lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
    set through [expr {[llength $passed] ? " through [join $passed {, }]" : ""}]
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level "scan chain $index" \
      "$length flops$through on [expr {[llength $domains] ? [join $domains /] : "no clock"}], ends at [expr {$end eq "" ? "nothing" : $end}]"]
    incr index
    incr chain_count
  }
  set missing {}
  dict for {inst seen} $flops {
    if {!$seen} {
      lappend missing [$inst getName]
    }
  }
  set wanted [tcl::mathop::+ {*}[dict values [dict get $scan_chains $level]]]
  if {$level eq "tcc_top"} {
    incr wanted [dict size $partition_chains]
  }
  if {$chain_count != $wanted} {
    lappend problems "$chain_count chains, $wanted planned"
  }
  result [expr {![llength $problems] && ![llength $missing]}] $level scan-chains \
    "$chain_count chains, [llength $missing] flops on no chain, [llength $problems] faults [some [concat $problems $missing]]"

  odb::dbDatabase_destroy $db
}

# Verdict
if {$::failures} {
  puts "CHECK FAIL: $::failures of [expr {$::failures + $::passes}] items failed"
  exit 1
}
puts "CHECK PASS: $::passes items"
