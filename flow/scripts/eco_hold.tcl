# Hold ECO on a routed partition, with a setup step on the paths that it leaves short

source $::env(PROJECT_DIR)/flow/scripts/eco_read.tcl

# Repair hold
# This session reads the base's fast-corner hold 1.3 ps and its slow-corner
# setup 1.0 ps worse than signoff. After routing, hold through a new buffer
# read at most 0.9 ps worse than the repair had it, so with a 3 ps margin
# every repaired endpoint stays above 3 ps at signoff. The margin is kept
# small because a buffer costs up to 36 ps of slow-corner setup on these
# capture paths. With 5 ps, in_data[179] was buffered for hold that signoff
# already met, and its setup fell from 35 ps to -2.7 ps.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -verbose

# Slow the paths that a buffer can't serve
# A buffer costs more setup than in_data[64] has (31 ps), and without one
# signoff read its hold at -0.16 ps. On each path still under the margin,
# the LVT and SLVT cells are swapped for RVT one at a time, as long as 5 ps
# of setup remain.
set ends {}
foreach path [find_timing_paths -path_delay min -scenes BC -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    lappend ends [get_pins [get_full_name [get_property $path endpoint]]]
}
foreach end $ends {
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $end -path_delay min -scenes BC] 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend cells [get_cells -of_objects $pin]
    }
    foreach cell $cells {
        set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scenes BC] 0] slack]
        set master [get_property $cell ref_name]
        if {$hold >= $hold_margin || ![regexp {^(.*_ASAP7_75t_)S?L$} $master -> stem]} continue
        replace_cell $cell ${stem}R
        set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes WC] 0] slack]
        set swapped [get_property [lindex [find_timing_paths -to $end -path_delay min -scenes BC] 0] slack]
        if {$setup < 5 || $swapped <= $hold} {
            replace_cell $cell $master
            continue
        }
        puts "ECO: [get_full_name $cell] to ${stem}R, hold [format %.2f $hold] to [format %.2f $swapped] ps,\
            setup [format %.2f $setup] ps"
    }
}

# Speed the capture paths that miss setup
# The rebuilt ingest of e5d9501 missed setup at signoff by 4.3 ps on 21
# capture inputs (cap_up_data[349] into u_up/in_data[349]), where this
# session read -2.6 ps. Each such path is the input buffer and two or three
# hold buffers, with 26 ps of fast-corner hold to spare. On each path under
# the setup margin, the RVT cells that drive that path alone are swapped for
# LVT one at a time, as long as the endpoint keeps the hold margin.
set setup_margin 5
set ends {}
foreach path [find_timing_paths -path_delay max -scenes WC -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $name]]} {
        lappend ends [get_ports $name]
    } else {
        lappend ends [get_pins $name]
    }
}
foreach end $ends {
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes WC] 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
        lappend cells [get_cells -of_objects $pin]
    }
    foreach cell $cells {
        set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes WC] 0] slack]
        set master [get_property $cell ref_name]
        if {$setup >= $setup_margin || ![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
        replace_cell $cell ${stem}L
        set faster [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes WC] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scenes BC] 0] slack]
        if {$hold < $hold_margin || $faster <= $setup} {
            replace_cell $cell $master
            continue
        }
        puts "ECO: [get_full_name $cell] to ${stem}L, setup [format %.2f $setup] to [format %.2f $faster] ps,\
            hold [format %.2f $hold] ps"
    }
}

# Upsize the buffers of output paths still short of setup
# The output crd_dn_ret[15] missed its budget by 6.1 ps at signoff on the
# mended RTL (fields_n[29] through two LVT buffers, the last a BUFx2 driving
# the port), and the swap above leaves it alone because every cell on it is
# LVT already. On each output still under the setup margin, each buffer or
# inverter that drives that path alone or the port is tried one drive
# strength up at a time, kept only where setup improves, hold keeps its
# margin and no other path falls below the worst slack before the step.
set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set ports {}
foreach path [find_timing_paths -path_delay max -scenes WC -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $name]]} {
        lappend ports [get_ports $name]
    }
}
foreach port $ports {
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $port -path_delay max -scenes WC] 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] != 1} continue
        lappend cells [get_cells -of_objects $pin]
    }
    foreach cell $cells {
        if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_S?[RL])$} [get_property $cell ref_name] -> size flavor]} continue
        foreach ladder $ladders {
            set step [lsearch -exact $ladder $size]
            if {$step < 0} continue
            foreach larger [lrange $ladder [expr {$step + 1}] end] {
                set setup [get_property [lindex [find_timing_paths -to $port -path_delay max -scenes WC] 0] slack]
                set master [get_property $cell ref_name]
                if {$setup >= $setup_margin || ![llength [get_lib_cells -quiet */${larger}_$flavor]]} break
                set worst [sta::worst_slack_cmd max]
                replace_cell $cell ${larger}_$flavor
                set faster [get_property [lindex [find_timing_paths -to $port -path_delay max -scenes WC] 0] slack]
                set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -scenes BC] 0] slack]
                if {$hold < $hold_margin || $faster <= $setup || [sta::worst_slack_cmd max] < $worst} {
                    replace_cell $cell $master
                    break
                }
                puts "ECO: [get_full_name $cell] to ${larger}_$flavor, setup [format %.2f $setup] to\
                    [format %.2f $faster] ps at [get_full_name $port]"
            }
        }
    }
}

puts "ECO: after repair, with the new nets unrouted"
report_worst_slack -max
report_worst_slack -min
report_tns -min

source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
