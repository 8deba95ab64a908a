# Clock tree completion and timing repair

# Hang each SRAM clock pin on the nearest leaf buffer of the register
# tree of the net that it came from, so that the SRAM is clocked with the
# registers around it. The tree builder names that tree ROOT_regs.
set block [ord::get_db_block]
foreach entry $::tcc_sram_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${root}_regs" [$inst getName]]} continue
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no leaf buffer of ${root}_regs for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm connect $leaf_net
    puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}

# Time the built tree
# The port budgets count from the mean register clock arrival, which
# exists only now, so the constraints are read again. The wires are
# estimated first: the reference pin of the port delays is chosen while the
# constraints are read. Read before the estimate, the fourth slice's
# constraints took a slot register, and read after it a bank register, so
# repair would hold the ports to another reference than sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TCC_FLOW_SDC)
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
