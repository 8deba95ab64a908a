# ECO step: useful skew at clock gates
#
# A clock gate hangs on the tree ahead of its registers by its own delay
# and its subtree, so a path into its enable has that much less of the
# cycle. In the slice such paths run from a bank RAM's read data to the
# bank's event gates. Where an enable misses setup, buffers go in ahead of
# the gate's clock pin one at a time, delaying the gate and its registers
# together. A buffer stays only if the setup TNS of the slow corner falls
# and the fast corner's worst hold stays at or above the lower of its value
# before and the hold margin; otherwise it is taken out again. TNS counts
# negative, so it falls when its value rises.
#
# Sourced after eco_read.tcl, with ECO_HOLD_MARGIN (ps) set. Reads the
# corners WC and BC.

set ::gate_skew_cell BUFx2_ASAP7_75t_R
set ::gate_skew_limit 4
set ::gate_skew_count 0

proc gate_skew_figures {} {
    return [list [sta::total_negative_slack -scene WC -max] [sta::worst_slack -scene BC -min]]
}

# Clock gates whose enable misses setup, worst first
set gate_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    lappend gate_ends [list [get_full_name $cell] [get_property $path slack]]
}
puts "ECO: [llength $gate_ends] clock gates miss setup at their enables"

# Delay a gate and its registers by buffers ahead of its clock pin, one at
# a time, while each lowers the setup TNS and keeps hold. With a pin given,
# stop once that pin meets setup. Returns the number of buffers kept.
proc delay_gate {gate prefix {met_pin ""}} {
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    set clock_iterm [$inst findITerm CLK]
    lassign [$clock_iterm getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set kept 0
    while {$kept < $::gate_skew_limit} {
        lassign [gate_skew_figures] tns_before hold_before
        set name ${prefix}_[incr ::gate_skew_count]
        set in_net [$clock_iterm getNet]
        insert_buffer -load_pins [list $gate/CLK] -buffer_cell $::gate_skew_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_out
        set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
        lassign [gate_skew_figures] tns_after hold_after
        if {$tns_after > $tns_before && $hold_after >= min($hold_before, $::env(ECO_HOLD_MARGIN))} {
            incr kept
            set note ""
            if {$met_pin ne ""} {
                set met [get_property [lindex [find_timing_paths -to [get_pins $met_pin] -path_delay max] 0] slack]
                set note [format ", %s slack %.1f ps" [file tail $met_pin] $met]
            }
            puts [format "ECO: %s clock delayed by %d buffers%s, setup TNS %.1f to %.1f ps" \
                $gate $kept $note $tns_before $tns_after]
            if {$met_pin ne "" && $met >= 0} break
            continue
        }

        # Take the buffer out again
        puts [format "ECO: %s clock not delayed further: setup TNS %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $gate $tns_before $tns_after $hold_before $hold_after]
        set out_net [$clock_iterm getNet]
        $clock_iterm connect $in_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        break
    }
    return $kept
}

set skew_buffers 0
foreach entry $gate_ends {
    incr skew_buffers [delay_gate [lindex $entry 0] eco_gate_skew [lindex $entry 0]/ENA]
}
puts "ECO: $skew_buffers buffers of useful skew ahead of clock gates"

# Useful skew at gated registers
# A gate's registers can miss setup on their data pins too, where the path
# comes from a register on the free tree: in the third routed slice bank
# 5's message register, on its gated tree, was clocked 62 ps ahead of the
# intake head registers that select its data (setup -75.2 ps), while its
# own outgoing paths had 101 ps to spare. Such a gate gets buffers ahead of
# its clock pin under the same rule.
proc gate_of_register {pin} {
    set clock_iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        return ""
    }
    set net [$clock_iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set register_gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set gate [gate_of_register $pin]
    if {$gate eq "" || [lsearch -exact -index 0 $register_gates $gate] >= 0} continue
    lappend register_gates [list $gate [get_property $path slack]]
}
puts "ECO: [llength $register_gates] clock gates have registers that miss setup at their data pins"

set register_buffers 0
foreach entry $register_gates {
    incr register_buffers [delay_gate [lindex $entry 0] eco_register_skew]
}
puts "ECO: $register_buffers buffers of useful skew ahead of gates with late data"

# Useful skew at input port registers
# The port budgets count from the mean clock arrival of all registers,
# but the registers behind the clock gates sit deeper in the tree than
# the free ones. In the second routed slice the lane registers on the free
# tree were clocked 50 ps ahead of that mean, which the 222.2 ps port
# segment could not spare (setup -47.3 ps at lane_bank). Registers that
# miss setup from an input port are grouped by their clock net, and each
# group gets buffers ahead of its clock pins under the same rule as the
# gates above.
set port_groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] eq ""} continue
    set end [get_property $path endpoint]
    # Leave clock gate enables to the gate step and to repair
    if {![string match */D [get_full_name $end]]} continue
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend port_groups $net [list [get_full_name $clock_pin] [get_property $path slack]]
}
puts "ECO: [dict size $port_groups] clock nets hold input port registers that miss setup"

set port_buffers 0
dict for {net entries} $port_groups {
    set pins [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set first_iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
    for {set step 1} {$step <= $::gate_skew_limit} {incr step} {
        lassign [gate_skew_figures] tns_before hold_before
        set name eco_port_skew_[incr port_buffers]
        set in_net [$first_iterm getNet]
        insert_buffer -load_pins $pins -buffer_cell $::gate_skew_cell -location $location \
            -buffer_name $name -net_name ${name}_out
        set buffer [[[$first_iterm getNet] getFirstOutput] getInst]
        lassign [gate_skew_figures] tns_after hold_after
        set data_pins [get_pins [lmap pin $pins {regsub {/CLK$} $pin /D}]]
        set worst [get_property [lindex [find_timing_paths -to $data_pins -path_delay max] 0] slack]
        set group_hold [get_property [lindex [find_timing_paths -to $data_pins -path_delay min -scenes BC] 0] slack]
        # Hold at the delayed registers themselves may fall to -25 ps, which
        # the hold repair that follows mends with delay on the input paths.
        set hold_kept [expr {$hold_after >= min($hold_before, $::env(ECO_HOLD_MARGIN)) || \
            ($group_hold >= -25.0 && $hold_after >= $group_hold)}]
        if {$tns_after > $tns_before && $hold_kept} {
            puts [format "ECO: %d port registers on %s delayed by %d buffers, worst slack %.1f ps, setup TNS %.1f to %.1f ps" \
                [llength $pins] $net $step $worst $tns_before $tns_after]
            if {$worst >= 0} break
            continue
        }

        # Take the buffer out again
        puts [format "ECO: port registers on %s not delayed: setup TNS %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $net $tns_before $tns_after $hold_before $hold_after]
        set out_net [$first_iterm getNet]
        foreach pin $pins {
            [sta::sta_to_db_pin [get_pins $pin]] connect $in_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        incr port_buffers -1
        break
    }
}
puts "ECO: $port_buffers buffers of useful skew ahead of input port registers"
