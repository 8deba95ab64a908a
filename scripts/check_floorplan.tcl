# Floorplan and scan check

set project [expr {[info exists ::env(CHECK_PROJECT)] ? $::env(CHECK_PROJECT) : [pwd]}]
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$project/build"}]
set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "tcc_slice tcc_ingest tcc_top"}]
set levels {tcc_slice tcc_ingest tcc_top}
set ::failures 0
set ::passes 0
set slvt_counts {}
set slice_copies ""

# Targets of the specification
# Utilization is specified in whole percent, so a figure that rounds to the
# target meets it.
set utilization_target {tcc_slice 54.0 tcc_ingest 52.0}
set utilization_tolerance 0.5
set top_layer {tcc_slice M6 tcc_ingest M6 tcc_top M7}
set keepout_um [expr {45.0 + 5.0}]
set channel_max_um 12.0
set slvt_max_percent 25.0

# Layers of each level's power grid: the highest layer that it may reach,
# and the layers that must carry its straps
set power_layers {tcc_slice {M6 {M5 M6}} tcc_ingest {M6 {M5 M6}} tcc_top {M9 {M8 M9}}}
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
  flush stdout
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

# Tell whether the post-placement hook stitches the scan chains: either it
# is scan_stitch.tcl or it sources that script. Returns "" when it does not,
# else the words to add to the report.
proc stitch_hook {project level stitch} {
  if {$stitch eq ""} {
    return ""
  }
  if {[string match *scan_stitch.tcl $stitch]} {
    return " "
  }
  set file [string map [list {$(PROJECT_DIR)} $project {$(LEVEL_DIR)} $project/flow/$level] $stitch]
  if {![file exists $file]} {
    return ""
  }
  set in [open $file]
  set text [read $in]
  close $in
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\S*/scan_stitch\.tcl\s*$} $line]} {
      return ", which sources scan_stitch.tcl"
    }
  }
  return ""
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

# Tell whether a flop is a stage of a reset synchronizer that clears from
# its pin: an asynchronous clear or preset driven from one of the ports, the
# other one tied, and a data input tied or taken from another such stage. No
# scan flop has an asynchronous clear, so these stay off the chains, and the
# tester sets them from the pin.
proc reset_stage {inst ports} {
  set master [$inst getMaster]
  if {[$master findMTerm RESETN] eq "NULL" || [$master findMTerm SETN] eq "NULL"} {
    return 0
  }
  set from {}
  foreach pin {RESETN SETN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set port [source_port $net]
    if {$port in $ports} {
      lappend from $port
    } elseif {![tied $net]} {
      return 0
    }
  }
  if {[llength $from] != 1} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [tied $net]} {
    return 1
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {![regexp {^DFFASRHQN} $cell]} {
      return 0
    }
    # The stage before must clear from the same port.
    foreach pin {RESETN SETN} {
      if {[source_port [[[$driver getInst] findITerm $pin] getNet]] eq [lindex $from 0]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

# Tell whether a net is driven by a tie cell
proc tied {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Return {percent net_percent}: cells, taps and macros over the core, and
# cells and taps over the core less the macros
proc utilization {block} {
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {100.0 * $area / $core_area}] [expr {100.0 * ($area - $macro_area) / ($core_area - $macro_area)}]]
}

# Pick a level's database and name its stage. CHECK_DB_LEVEL names a file,
# whose stage is read from its name, and CHECK_STAGE a stage of every level
# (6_final, 5_route, 4_cts, 3_place).
# Otherwise the final database is taken, else the routed one, else the
# newest placement. A routed database older than the placement that it
# should come from is left out and reported.
proc level_database {build level} {
  if {[info exists ::env(CHECK_DB_$level)]} {
    set file $::env(CHECK_DB_$level)
    set stem [file rootname [file tail $file]]
    return [list $file [expr {[regexp {^[1-6]_} $stem] ? $stem : "given"}]]
  }
  set results $build/flow/$level/results/asap7/$level/base
  if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    return [list $results/$::env(CHECK_STAGE).odb $::env(CHECK_STAGE)]
  }
  set eco $build/flow/$level/results/asap7/$level/eco/6_final.odb
  if {[file exists $eco] && [file exists $results/6_final.odb] && [file mtime $eco] >= [file mtime $results/6_final.odb]} {
    return [list $eco 6_final]
  }
  foreach stage {6_final 5_route} {
    set file $results/$stage.odb
    if {![file exists $file]} {
      continue
    }
    if {[file exists $results/3_place.odb] && [file mtime $file] < [file mtime $results/3_place.odb]} {
      puts [format "%-4s  %-10s  %-22s  %s" INFO $level database "$stage.odb is older than 3_place.odb and is not read"]
      continue
    }
    return [list $file $stage]
  }
  set newest ""
  foreach stage {3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
    set file $results/$stage.odb
    if {[file exists $file] && ($newest eq "" || [file mtime $file] > [file mtime $newest])} {
      set newest $file
    }
  }
  return [list $newest [file rootname [file tail $newest]]]
}

# List the shapes of a wire, each as its highest layer and its box. A via
# counts on its upper layer.
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_walk [odb::dbWirePathItr]
proc wire_shapes {wire} {
  set shapes {}
  $::wire_walk begin $wire
  while {[$::wire_walk getNextPath $::wire_path]} {
    while {[$::wire_walk getNextShape $::wire_shape]} {
      set box [$::wire_shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Name the upper layer of a special wire box, via or strap
proc sbox_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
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
  set via [stitch_hook $project $level $stitch]
  set ok [expr {$chains eq [dict get $scan_chains $level] && $via ne ""}]
  result $ok $level scan-setting "SCAN_CHAINS is '$chains' (must be '[dict get $scan_chains $level]'), stitching [expr {$stitch eq "" ? "not configured" : "by [file tail $stitch]$via"}]"
}

# Placed databases
foreach level $levels {
  if {$level ni $placed} {
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level database "not placed in this run, flow settings only"]
    continue
  }
  lassign [level_database $build $level] file stage
  if {$file eq "" || ![file exists $file]} {
    set wanted [expr {$stage eq "" ? "placed database" : "database '$file'"}]
    result 0 $level database "no $wanted of $level under $build"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set routed [regexp {^(5_route|5_2_route|5_3_fillcell|6_)} $stage]
  puts [format "%-4s  %-10s  %-22s  %s" INFO $level database "$file (stage $stage)"]
  flush stdout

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
  # The target holds for the placed design, so a later database is judged
  # by the detailed placement that it grew from, and its own figure, with
  # the tree, hold buffers and repair in it, is reported alone. Repair only
  # adds area, so a global placement above the target cannot land on it.
  if {[dict exists $utilization_target $level]} {
    set judged_block $block
    set judged_stage $stage
    set judged_legal $legal
    set placed_file [file join [file dirname [file dirname $file]] base 3_place.odb]
    if {![regexp {^3_} $stage] && $stage ne "given" && [file exists $placed_file]} {
      lassign [utilization $block] percent net_percent
      puts [format "%-4s  %-10s  %-22s  %s" INFO $level utilization \
        [format "%.2f%% of the core in cells, taps and macros at %s, not held to the target" $percent $stage]]
      set placed_db [odb::dbDatabase_create]
      odb::read_db $placed_db $placed_file
      set judged_block [[$placed_db getChip] getBlock]
      set judged_stage 3_place
      set judged_legal 1
    }
    lassign [utilization $judged_block] percent net_percent
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level utilization \
      [format "%.2f%% as cells and taps over the core less the macros at %s, not held to the target" $net_percent $judged_stage]]
    set target [dict get $utilization_target $level]
    if {$judged_legal} {
      result [expr {abs($percent - $target) <= $utilization_tolerance}] $level utilization \
        [format "%.2f%% of the core in cells, taps and macros at %s (target %.1f%% +- %.1f)" $percent $judged_stage $target $utilization_tolerance]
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

  # Keep-out and its margin at the top's south-west corner. A shape counts
  # with its width, so a wire that runs along the edge of the zone is found.
  set top [expr {$level eq "tcc_top"}]
  set limit [expr {round($keepout_um * $dbu)}]
  set zone_x [expr {[$die xMin] + $limit}]
  set zone_y [expr {[$die yMin] + $limit}]
  set inside {}

  # Walk the signal wires
  set limit_level [[$tech findLayer [dict get $top_layer $level]] getRoutingLevel]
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
    set high ""
    set near ""
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x_min y_min
      if {[$layer getRoutingLevel] > $limit_level} {
        set high [$layer getName]
      }
      if {$top && $x_min < $zone_x && $y_min < $zone_y} {
        set near [$layer getName]
      }
    }
    if {$high ne ""} {
      lappend above "[$net getName] on $high"
    }
    if {$near ne ""} {
      lappend inside "wire [$net getName] on $near"
    }
  }

  # Walk the special wires and their vias
  set straps {}
  set power_top ""
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [sbox_layer $box]
        if {$power_top eq "" || [$layer getRoutingLevel] > [$power_top getRoutingLevel]} {
          set power_top $layer
        }
        if {![$box isVia]} {
          dict incr straps [$layer getName]
        }
        if {$top && [$box xMin] < $zone_x && [$box yMin] < $zone_y} {
          lappend inside "[expr {[$box isVia] ? "supply via" : "supply"}] [$net getName] on [$layer getName]"
        }
      }
    }
  }

  if {$top} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMin] < $zone_x && [$box yMin] < $zone_y} {
        set master [$inst getMaster]
        set kind [expr {![$master isBlock] ? "cell" : [string match tcc_* [$master getName]] ? "partition" : "macro"}]
        lappend inside "$kind [$inst getName]"
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] < $zone_x && [$box yMin] < $zone_y} {
            lappend inside "pin [$bterm getName]"
          }
        }
      }
    }
    foreach fill [$block getFills] {
      set box [$fill getRect]
      if {[$box xMin] < $zone_x && [$box yMin] < $zone_y} {
        lappend inside "fill on [[$fill getTechLayer] getName]"
      }
    }
    result [expr {![llength $inside]}] $level keep-out \
      "[llength $inside] shapes on any layer within [format %.0f $keepout_um] x [format %.0f $keepout_um] um of the south-west corner [some $inside]"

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
  if {$wires} {
    result [expr {![llength $above]}] $level routing-layers \
      "$wires routed nets, [llength $above] with shapes above [dict get $top_layer $level] [some $above]"
  } elseif {$routed} {
    result 0 $level routing-layers "no signal wires in a database of stage $stage"
  } else {
    puts [format "%-4s  %-10s  %-22s  %s" INFO $level routing-layers "no signal wires yet, settings checked above"]
  }

  # Power grid on its own layers
  lassign [dict get $power_layers $level] highest needed
  set bare [lmap name $needed {expr {[dict exists $straps $name] ? [continue] : $name}}]
  set reach [expr {$power_top eq "" ? "nothing" : [$power_top getName]}]
  set ok [expr {$power_top ne "" && [$power_top getRoutingLevel] <= [[$tech findLayer $highest] getRoutingLevel] && ![llength $bare]}]
  result $ok $level power-layers \
    "straps on [expr {[dict size $straps] ? [join [lsort -dictionary [dict keys $straps]]] : "no layer"}], reaching $reach (at most $highest, straps needed on [join $needed { and }])"

  # Threshold voltage mix of the level's logic cells, without fillers,
  # decaps, taps or end caps
  set logic 0
  set slvt 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tcc_slice"} {
      incr copies
    }
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  dict set slvt_counts $level [list $slvt $logic]
  if {$top} {
    set slice_copies $copies
  }
  set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
  result [expr {$logic > 0 && $share <= $slvt_max_percent}] $level slvt-share \
    [format "%d of %d logic cells SLVT, %.2f%% (at most %.0f%%)" $slvt $logic $share $slvt_max_percent]

  # Channels between the partitions
  # A gap between two facing partition edges, with no partition inside it,
  # is a channel, and gaps between the same two edge lines are one channel.
  # The spine above ingest carries the broadcast register stage and is sized
  # by its track count, so it is not a plain channel and is only reported.
  if {$top} {
    set partitions {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [string match tcc_* [$master getName]]} {
        set box [$inst getBBox]
        lappend partitions [list [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set channels {}
    set overlaps {}
    foreach one $partitions {
      foreach other $partitions {
        lassign $one name x1 y1 x2 y2
        lassign $other - u1 v1 u2 v2
        if {$one ne $other && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
          lappend overlaps "$name at [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]"
        }
        if {$x2 <= $u1 && max($y1, $v1) < min($y2, $v2)} {
          set gap [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
          set key [list x $x2 $u1 plain]
        } elseif {$y2 <= $v1 && max($x1, $u1) < min($x2, $u2)} {
          set gap [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
          set key [list y $y2 $v1 [expr {$name eq "tcc_ingest" ? "spine" : "plain"}]]
        } else {
          continue
        }
        lassign $gap g1 h1 g2 h2
        set blocked 0
        foreach third $partitions {
          lassign $third - p1 q1 p2 q2
          if {$p1 < $g2 && $p2 > $g1 && $q1 < $h2 && $q2 > $h1} {
            set blocked 1
          }
        }
        if {!$blocked} {
          dict set channels $key 1
        }
      }
    }
    set counts {tcc_slice 0 tcc_ingest 0}
    foreach partition $partitions {
      dict incr counts [lindex $partition 0]
    }
    set plain {}
    set ok [expr {[dict get $counts tcc_slice] == 4 && [dict get $counts tcc_ingest] == 1 && ![llength $overlaps]}]
    foreach key [lsort -index 1 -integer [dict keys $channels]] {
      lassign $key axis low high kind
      set width [expr {double($high - $low) / $dbu}]
      set where [format "%.3f um at %s %.3f to %.3f" $width $axis [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
      if {$kind eq "spine"} {
        puts [format "%-4s  %-10s  %-22s  %s" INFO $level channels "spine $where, not a plain channel"]
        continue
      }
      lappend plain $where
      if {$width > $channel_max_um} {
        set ok 0
      }
    }
    result [expr {$ok && [llength $plain]}] $level channels \
      "[llength $partitions] partitions, [llength $overlaps] overlapping, [llength $plain] plain channels between them (at most [format %.0f $channel_max_um] um): [join [concat $plain $overlaps] {, }]"
  }

  # Scan chains: every flop an SDFH on one chain from scan_in to the
  # scan_out of the same index, one clock per chain, and no chain ending on
  # a synchronizer's first stage. The stages of a reset synchronizer that
  # clears from its pin are the exception, and stay off the chains.
  set flops {}
  set not_scan {}
  set reset_stages {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      if {[reset_stage $inst $async_ports]} {
        lappend reset_stages [$inst getName]
        continue
      }
      dict set flops $inst 0
      if {![string match SDFH* $name]} {
        lappend not_scan [$inst getName]
      }
    }
  }
  result [expr {[dict size $flops] > 0 && ![llength $not_scan]}] $level scan-flops \
    "[dict size $flops] flops, [llength $not_scan] not SDFH [some $not_scan], [llength $reset_stages] reset synchronizer stages off the chains [some $reset_stages]"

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

# Threshold voltage mix of the assembled design: every slice copy, ingest
# and the top's own cells
if {[llength [lmap level $levels {expr {$level in $placed ? $level : [continue]}}]] == [llength $levels]} {
  set missing [lmap level $levels {expr {[dict exists $slvt_counts $level] ? [continue] : $level}}]
  if {[llength $missing] || $slice_copies eq "" || !$slice_copies} {
    result 0 assembled slvt-share "no cell count of [expr {[llength $missing] ? [join $missing {, }] : "the slice copies"}]"
  } else {
    set slvt 0
    set logic 0
    foreach level $levels {
      set copies [expr {$level eq "tcc_slice" ? $slice_copies : 1}]
      lassign [dict get $slvt_counts $level] level_slvt level_logic
      incr slvt [expr {$copies * $level_slvt}]
      incr logic [expr {$copies * $level_logic}]
    }
    set share [expr {100.0 * $slvt / $logic}]
    result [expr {$share <= $slvt_max_percent}] assembled slvt-share \
      [format "%d of %d logic cells SLVT in %d slices, ingest and the top, %.2f%% (at most %.0f%%)" \
        $slvt $logic $slice_copies $share $slvt_max_percent]
  }
} else {
  puts [format "%-4s  %-10s  %-22s  %s" INFO assembled slvt-share "needs the databases of [join $levels {, }]"]
}

# Verdict
if {$::failures} {
  puts "CHECK FAIL: $::failures of [expr {$::failures + $::passes}] items failed"
  exit 1
}
puts "CHECK PASS: $::passes items"
