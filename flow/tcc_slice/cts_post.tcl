# Slice clock tree completion: a leaf buffer for each RAM
#
# The shared hook hangs each SRAM clock pin on the nearest leaf buffer of
# the register tree. In the slice those leaves stood 13 to 26 um from the
# RAMs, whose clock pins load 25 fF each against about 1 fF for a flop, and
# in the second routed slice the leaves' own flops saw up to 83 ps of clock
# slew against 60 (57 pins). Here each RAM gets a buffer of the leaf's own
# type beside its clock pins, driven from the net that drives that nearest
# leaf, so the RAM is clocked one buffer down the tree like the registers
# around it and the leaf keeps its flops alone. The clock gates then get
# useful skew, and the shared hook, which finds no SRAM pin left to hang,
# times and repairs the tree as before.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The RAMs' clock pins, grouped by instance
set by_ram [dict create]
foreach entry $::tcc_sram_clock_pins {
    lassign $entry iterm root
    dict lappend by_ram [[$iterm getInst] getName] $entry
}

set added 0
set buffers {}
dict for {ram entries} $by_ram {
    set root [lindex [lindex $entries 0] 1]
    set x 0.0
    set y 0.0
    foreach entry $entries {
        lassign $entry iterm entry_root
        if {$entry_root ne $root} {
            error "$ram has clock pins on $root and $entry_root"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]

    # The nearest leaf buffer of the register tree, as in the shared hook
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_leaf_*_${root}_regs" [$inst getName]]} {
            set box [$inst getBBox]
            lappend candidates [list $inst [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
        }
    }
    if {![llength $candidates]} {
        error "no leaf buffer of ${root}_regs for $ram"
    }
    lassign [lindex [lsort -real -index 1 $candidates] 0] best best_distance
    set parent [[$best findITerm A] getNet]
    if {$parent eq "NULL"} {
        error "leaf buffer [$best getName] has no input net"
    }

    # Hang the RAM's pins on the leaf's input net, then put a buffer of the
    # leaf's type between, beside the pins, just outside the RAM
    set loads {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $parent
        lappend loads $ram/[[$iterm getMTerm] getName]
    }
    set ram_box [[$block findInst $ram] getBBox]
    if {abs($x - [$ram_box xMin]) <= abs($x - [$ram_box xMax])} {
        set buffer_x [expr {double([$ram_box xMin]) / $dbu - 2.0}]
    } else {
        set buffer_x [expr {double([$ram_box xMax]) / $dbu + 2.0}]
    }
    set buffer_y [expr {double($y) / $dbu}]
    lappend buffers [list $ram [$parent getName] $loads [[$best getMaster] getName] $buffer_x $buffer_y \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# The netlist changed by odb, so the parasitics are estimated again before
# insert_buffer (which otherwise stops with EST-0104)
estimate_parasitics -placement
foreach entry $buffers {
    lassign $entry ram parent loads master buffer_x buffer_y leaf distance
    set name clkbuf_sram_$added
    insert_buffer -net $parent -load_pins $loads -buffer_cell $master \
        -location [list $buffer_x $buffer_y] -buffer_name $name -net_name clknet_sram_$added
    puts [format "SRAM clock %s on %s (%s), buffer at (%.1f, %.1f) um, nearest leaf %s %.1f um away" \
        $ram $parent $master $buffer_x $buffer_y $leaf $distance]
    incr added
}
puts "Added $added SRAM clock buffers"

# Useful skew at the bank event gates
# The tree builder hangs the clock gates on a macro tree of their own, so
# a gate is clocked well ahead of the RAM whose read data drive its enable:
# in the second routed slice the RAM's read clock arrived at 417 ps and
# the gate's at 198 ps, and repair at global route ended at setup -39.4 ps
# on such an enable. The top's tree hook runs the same step (a buffer ahead
# of a gate stays only if setup TNS falls and hold keeps the flow's margin).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TCC_FLOW_SDC)
set ::env(ECO_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_DIR)/flow/scripts/eco_gate_skew.tcl

# Nothing is left for the shared hook to hang
set ::tcc_sram_clock_pins {}
source $::env(PROJECT_DIR)/flow/scripts/cts_post.tcl
