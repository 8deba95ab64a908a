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

source $::env(LEVEL_DIR)/clock_branches.tcl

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

# Repeat the long clock wires every 60 um
# The tree builder's own wire repair left nets of up to 270 um (47 fF) on
# the register tree, whose stages read 113 ps at FF and 131 ps at SS at
# global route, nearly all of it wire. The branches are balanced at SS
# below, so a branch that was mostly wire came 214 ps after one that was
# mostly cells at FF, and hold repair stopped at -78.1 ps. Short wires keep
# each branch's delay in its cells, which scale alike at both corners.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement -max_displacement {150 150}

# Balance the clock gates
# The tree builder balances the tree of the clock gates only coarsely. In
# the tenth top the registers behind the gates arrived from 606 to 768 ps
# at SS, and a path from the registers of a cloned ingest queue entry gate
# (768 ps) into the queue's head registers (585 ps) missed setup by 72.6 ps
# after repair at global route. Each gate whose registers come early is
# delayed to the latest gate's.
estimate_parasitics -placement
balance_gates clkgate {estimate_parasitics -placement}

# Balance the branches
# Every partition's registers, at its pin plus its view's mean insertion
# delay, and the top's clk and aclk registers are brought to the latest of
# them with delay buffers ahead of each branch.
estimate_parasitics -placement
balance_branches $branch_buffers clkdly {estimate_parasitics -placement}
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
