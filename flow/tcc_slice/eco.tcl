# Slice hold ECO

source $::env(PROJECT_DIR)/flow/scripts/eco_read.tcl

# Repair hold
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -verbose

# Delay the data pins that repair leaves
# On the routed slice of fa4faaf, repair added no buffer ahead of the lane
# input registers (RSZ-0064), which the tree hook clocks late for their
# setup budget, and they missed hold by up to 20 ps at FF. Each endpoint
# still under the margin gets delay buffers ahead of its data pin, one at a
# time, while the pin keeps 10 ps of setup at SS.
set delay_cell BUFx2_ASAP7_75t_R
set setup_floor 10
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added 0
set pins {}
foreach path [find_timing_paths -path_delay min -scenes BC -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {![llength [get_ports -quiet $name]]} {
        lappend pins $name
    }
}
puts "ECO: [llength $pins] data pins under $hold_margin ps of hold after repair"

foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 1} {$step <= 4} {incr step} {
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes BC] 0] slack]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes WC] 0] slack]
        if {$hold >= $hold_margin || $setup < $setup_floor} break

        set in_net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer_name eco_hold_delay_[incr added]
        insert_buffer -load_pins [list $name] -buffer_cell $delay_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_out
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set new_hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes BC] 0] slack]
        set new_setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes WC] 0] slack]
        if {$new_setup >= $setup_floor && $new_hold > $hold} {
            puts [format "ECO: %s delayed by %d buffers, hold %.2f to %.2f ps, setup %.2f ps" \
                $name $step $hold $new_hold $new_setup]
            continue
        }

        # Take the buffer out again
        set out_net [$iterm getNet]
        $iterm connect $in_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        incr added -1
        break
    }
}
puts "ECO: $added delay buffers ahead of data pins"

puts "ECO: after repair, with the new nets unrouted"
report_worst_slack -max
report_worst_slack -min
report_tns -min
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
