# ECO step: mend the clock pins whose edge is too slow
#
# Sourced by an ECO script after eco_read.tcl, ahead of any step that
# reads clock arrivals. The clock slew limit applies at the typical corner
# (60 ps on ASAP7), while the ECO session times the slow and fast ones. On
# the second routed slice the slow corner's clock-pin slews read 1.09 to
# 1.36 times the typical ones, so the step aims at ECO_CLOCK_SLEW ps at the
# slow corner (the lowest ratio times 57 ps).
#
# Each of up to three rounds sizes every buffer that drives a clock pin
# over the aim one step up, keeping its place and wires. On the second
# routed slice that left 27 pins over, all on leaves that already had the
# largest buffer: the RAM clock pins, which the clock hook hangs on the
# nearest register leaf 13 to 26 um away and which load 25 fF each against
# about 1 fF for a flop (so the leaf's own flops saw a slow edge too), and
# clock gates up to 72 um from their leaf buffer. A sink still over the aim
# and more than 10 um from its driver then gets a buffer of its own at its
# pin, shared with the net's other slow sinks within 5 um. Placed at the
# start, that step put 81 buffers on single intake flops instead, and cost
# 6 ps of setup and 4 of hold. In the second routed top, gated branches
# reached sinks 93 to 145 um from their last buffer (the tree builder left
# the ledger's head registers, 48 sinks, at 241 um of wire each on
# average), with up to 476 ps of slew. So where such a buffer stands more
# than 40 um from the driver, repeaters every 40 um or less along the
# straight line between them carry the edge. eco_route.tcl legalizes and
# routes them.
#
# The nets that a new buffer splits lose their extracted wires until the
# ECO's global route, so the last count here reads low on them.

set aim $::env(ECO_CLOCK_SLEW)
set next_size {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f}
set clock_pins {CLK clk rclk wclk}
set units [[ord::get_db_block] getDbUnitsPerMicron]
# A sink this far from its driver, in um, gets a buffer of its own; the
# net's other slow sinks this near it share that buffer.
set far 10.0
set near 5.0
# The longest stretch of clock wire left to one buffer, in um
set reach 40.0

# The clock pins over the aim, as {pin slew} pairs
proc tcc_slow_clock_pins {names aim} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -quiet -hierarchical */$name] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $aim} {
                lappend pins [list $pin $slew]
            }
        }
    }
    return $pins
}

proc tcc_pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Larger drivers, up to three rounds

set rounds 3
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set drivers [dict create]
    set over 0
    set worst 0.0
    foreach item [tcc_slow_clock_pins $clock_pins $aim] {
        lassign $item pin slew
        incr over
        set worst [expr {max($worst, $slew)}]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name $driver] [[sta::sta_to_db_pin $driver] getInst]
        }
    }
    puts [format "ECO: clock round %d, %d clock pins over %.1f ps at the slow corner, worst %.1f ps, %d drivers" \
        $round $over $aim $worst [dict size $drivers]]
    if {$over == 0 || $round > $rounds} break

    set sized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            puts "ECO: clock driver $name is a $master, left as it is"
            continue
        }
        if {![dict exists $next_size $size]} {
            puts "ECO: clock driver $name is already a $master"
            continue
        }
        set bigger [dict get $next_size $size]$flavour
        replace_cell [$inst getName] $bigger
        incr sized
        puts "ECO: clock driver $name from $master to $bigger"
    }
    if {$sized == 0} break
}

# Buffers at the far sinks still over the aim
set slow [tcc_slow_clock_pins $clock_pins $aim]
puts [format "ECO: %d clock pins over %.1f ps at the slow corner" [llength $slow] $aim]
set by_net [dict create]
foreach item $slow {
    set pin [lindex $item 0]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set isolated 0
dict for {net_name pins} $by_net {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [tcc_pin_xy $driver] dx dy
    set left {}
    foreach pin $pins {
        lassign [tcc_pin_xy $pin] x y
        if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $far} {
            lappend left [list $pin $x $y]
        }
    }
    while {[llength $left] > 0} {
        lassign [lindex $left 0] seed sx sy
        set group {}
        set rest {}
        foreach entry $left {
            lassign $entry pin x y
            if {(abs($x - $sx) + abs($y - $sy)) / double($units) <= $near} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set left $rest
        set cx 0.0
        set cy 0.0
        set loads {}
        foreach entry $group {
            lassign $entry pin x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
            lappend loads $pin
        }
        set cx [expr {$cx / [llength $group] / $units}]
        set cy [expr {$cy / [llength $group] / $units}]
        set name eco_clock_buf_$isolated
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [list $cx $cy] \
            -buffer_name $name -net_name eco_clock_net_$isolated
        set distance [expr {(abs($cx * $units - $dx) + abs($cy * $units - $dy)) / $units}]
        puts [format "ECO: clock buffer %s at (%.1f, %.1f) um for %s, %.1f um from %s" $name $cx $cy \
            [join [lmap pin $loads {get_full_name $pin}]] $distance [get_full_name $driver]]
        # Repeaters from the buffer back towards the driver
        set repeaters [expr {int(ceil($distance / $reach)) - 1}]
        set input [get_pins $name/A]
        for {set k $repeaters} {$k >= 1} {incr k -1} {
            set fraction [expr {double($k) / ($repeaters + 1)}]
            set rx [expr {($dx + ($cx * $units - $dx) * $fraction) / $units}]
            set ry [expr {($dy + ($cy * $units - $dy) * $fraction) / $units}]
            set repeater ${name}_r$k
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $input] -location [list $rx $ry] \
                -buffer_name $repeater -net_name eco_clock_net_${isolated}_r$k
            set input [get_pins $repeater/A]
            puts [format "ECO: clock repeater %s at (%.1f, %.1f) um" $repeater $rx $ry]
        }
        incr isolated
    }
}
puts "ECO: $isolated clock buffers at far slow sinks"

# The pins left over the aim
set left_over [tcc_slow_clock_pins $clock_pins $aim]
puts [format "ECO: %d clock pins left over %.1f ps at the slow corner" [llength $left_over] $aim]
foreach item [lsort -real -decreasing -index 1 $left_over] {
    lassign $item pin slew
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [tcc_pin_xy $pin] x y
    lassign [tcc_pin_xy $driver] dx dy
    puts [format "ECO: clock pin %s %.1f ps, %.1f um from %s" [get_full_name $pin] $slew \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double($units)}] [get_full_name $driver]]
}
