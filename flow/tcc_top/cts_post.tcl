# Top clock tree completion

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Open the channels again
# The tree stands clear of the channels between slices (see the hook
# before the tree); the branches, delay buffers and repair below may use
# them under their soft blockages, as in placement.
set in_channels 0
foreach blockage $::tcc_channel_blockages {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            incr in_channels
        }
    }
    odb::dbBlockage_destroy $blockage
}
foreach inst $::tcc_channel_held {
    $inst setPlacementStatus PLACED
}
rename ::detailed_placement ""
rename ::tcc_detailed_placement ::detailed_placement
source $::env(LEVEL_DIR)/cts_check_clocks.tcl
puts "Channels open again: $in_channels movable cells in them after the tree"
if {$in_channels} {
    error "$in_channels cells of the tree or of the registers stand in the channels between slices"
}
set ::tcc_chain_cell BUFx2_ASAP7_75t_L
set ::tcc_branch_cell BUFx12f_ASAP7_75t_L

# Put the partitions' clock pins back on the port's net
# They are branched from it below. The netlist changes ahead of the first
# parasitics estimate, which insert_buffer would otherwise refuse (EST-0104).
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach entry $::tcc_partition_clock_pins {
    lassign $entry iterm root
    $iterm connect $port_net
    lappend partition_pins [[$iterm getInst] getName]/clk
}

# Time the register trees at the slow corner
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TCC_FLOW_SDC)

# Arrival at a pin at the slow corner
# The late arrival is the slow corner's with the constraints' 5% derate,
# which is taken off again. The early one would be the fast corner's.
proc arrival {pin} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05}]
}

proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [arrival [get_full_name $pin]]}]
        incr count
    }
    if {!$count} {
        error "no registers on $clock"
    }
    return [expr {$total / $count}]
}

# Read a partition's mean insertion delay from its slow view
set ::tcc_view_insertion [dict create]
proc view_insertion {master} {
    if {[dict exists $::tcc_view_insertion $master]} {
        return [dict get $::tcc_view_insertion $master]
    }
    set file $::env(VIEWS_DIR)/${master}_slow.lib
    set channel [open $file]
    set in_clock 0
    set type ""
    set values {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set in_clock [expr {$name eq "clk"}]
        } elseif {$in_clock && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {$in_clock && [string match *_clock_tree_path $type] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            dict lappend values $type $value
        }
    }
    close $channel
    if {![dict exists $values min_clock_tree_path] || ![dict exists $values max_clock_tree_path]} {
        error "no clock tree path on clk in $file"
    }
    set min [lindex [dict get $values min_clock_tree_path] 0]
    set max [lindex [dict get $values max_clock_tree_path] 0]
    set mean [expr {($min + $max) / 2.0}]
    dict set ::tcc_view_insertion $master $mean
    puts [format "%s: insertion delay %.1f to %.1f ps in its slow view" $master $min $max]
    return $mean
}

# Put a buffer ahead of one load pin, at a point in um, and return its
# name, which insert_buffer may have numbered
proc buffer_ahead {pin cell name x y} {
    set iterm [[ord::get_db_block] findITerm $pin]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out
    return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}

# Branch to the partitions
# One buffer above ingest at the clock port takes every partition pin, and
# a branch buffer stands beside each pin, with repeaters every 60 um.
set port_box [[$block findBTerm clk] getBBox]
set ingest_box [[$block findInst u_ingest] getBBox]
set start_x [expr {double([$port_box xCenter]) / $dbu}]
set start_y [expr {double([$ingest_box yMax]) / $dbu + 2.0}]
insert_buffer -net [$port_net getName] -load_pins $partition_pins -buffer_cell $::tcc_branch_cell \
    -location [list $start_x $start_y] -buffer_name clkbuf_partitions -net_name clknet_partitions

set branch_buffers {}
foreach entry $::tcc_partition_clock_pins {
    lassign $entry iterm root
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    set side [expr {$pin_y > $start_y ? -2.0 : 2.0}]
    set buffer [buffer_ahead $name/clk $::tcc_branch_cell clkbuf_$name $pin_x [expr {$pin_y + $side}]]
    dict set branch_buffers $name $buffer
    set length [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
    set repeaters [expr {int($length / 60.0)}]
    set load $buffer/A
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {$start_x + $fraction * ($pin_x - $start_x)}]
        set load [buffer_ahead $load $::tcc_branch_cell clkbuf_${name}_$index $x $start_y]/A
    }
    puts [format "Branch to %s: %.0f um, %d repeaters" $name $length $repeaters]
}

# Balance the branches
# Every partition's registers, at its pin plus its view's mean insertion
# delay, and the top's clk and aclk registers are brought to the latest of
# them with delay buffers ahead of each branch.
estimate_parasitics -placement
proc branch_arrivals {branch_buffers} {
    set arrivals [dict create clk [mean_register_arrival clk] aclk [mean_register_arrival aclk]]
    dict for {name buffer} $branch_buffers {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        dict set arrivals $name [expr {[arrival $name/clk] + [view_insertion $master]}]
    }
    return $arrivals
}
set arrivals [branch_arrivals $branch_buffers]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {branch value} $arrivals {
    puts [format "Branch %-8s registers at %6.1f ps, target %6.1f ps" $branch $value $target]
}

# The register trees start at the tree builder's root buffers
proc root_loads {port} {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [string match clkbuf_partitions* [[$iterm getInst] getName]]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return $loads
}
set delay_points [dict create clk [root_loads clk] aclk [root_loads aclk]]
dict for {name buffer} $branch_buffers {
    dict set delay_points $name [list $buffer/A]
}

set tolerance 8.0
set added 0
dict for {branch loads} $delay_points {
    set count 0
    while {[dict get $arrivals $branch] < $target - $tolerance} {
        if {[incr count] > 40} {
            error "branch $branch still short of $target ps after 40 delay buffers"
        }
        set first [[ord::get_db_block] findITerm [lindex $loads 0]]
        lassign [$first getAvgXY] found x y
        set name clkdly_${branch}_$count
        set net [[$first getNet] getName]
        insert_buffer -net $net -load_pins $loads -buffer_cell $::tcc_chain_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_out
        set loads [list [[[[$first getNet] getFirstOutput] getInst] getName]/A]
        incr added
        estimate_parasitics -placement
        set arrivals [branch_arrivals $branch_buffers]
    }
    puts [format "Branch %-8s %2d delay buffers, registers at %6.1f ps" $branch $count [dict get $arrivals $branch]]
}
puts "Added $added delay buffers to balance the branches at $target ps"
detailed_placement

# Useful skew at the clock gates
# The tree builder hangs the clock gates on a macro tree of their own, and
# clones some of them. In a trial top the worst setup path after repair at
# global route ended on the enable of such a clone (-116.2 ps). The ECO
# step that serves the slice delays each gate whose enable misses setup,
# while setup TNS falls and hold keeps the flow's margin.
estimate_parasitics -placement
set ::env(ECO_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_DIR)/flow/scripts/eco_gate_skew.tcl

# Hang the SRAMs on the register tree and repair, as in the partitions
source $::env(PROJECT_DIR)/flow/scripts/cts_post.tcl

# Close the capture strip
# Hold repair above may have put buffers on the capture nets, which join
# the strip's cells before they are locked there.
source $::env(LEVEL_DIR)/capture_fence.tcl
detailed_placement
check_placement -verbose
source $::env(LEVEL_DIR)/capture_lock.tcl
