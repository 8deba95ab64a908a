# Pin rows

# Track grids of the pin layers in um, from the platform's make_tracks:
# offset, pitch and wire width.
array set ::pin_track {
    M3 {0.009 0.036 0.018}
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032}
}
set ::pin_depth 0.192

# Return the port names that match a pattern, in bit order.
proc ports_matching {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place pins on one edge, on the layer's tracks, step tracks apart, from the
# first track at or after start (x for north and south, y for east and west).
# A track whose pin would reach into one of the skip intervals ({low high}
# along the edge) is passed over. Return the coordinate of the next free slot.
proc place_pin_row {names layer edge start step {skip {}}} {
    lassign $::pin_track($layer) offset pitch width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]

    set track [expr {int(ceil(($start - $offset) / $pitch - 1e-6))}]
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        while {[pin_in_skip $along $width $skip]} {
            incr track $step
            set along [expr {$offset + $track * $pitch}]
        }
        switch $edge {
            north { set location [list $along $top]; set size [list $width $::pin_depth] }
            south { set location [list $along 0]; set size [list $width $::pin_depth] }
            east { set location [list $right $along]; set size [list $::pin_depth $width] }
            west { set location [list 0 $along]; set size [list $::pin_depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr track $step
    }
    return [expr {$offset + $track * $pitch}]
}

# Whether a pin of the given width centred at along reaches into an interval
proc pin_in_skip {along width skip} {
    foreach interval $skip {
        lassign $interval low high
        if {$along + $width / 2 > $low && $along - $width / 2 < $high} {
            return 1
        }
    }
    return 0
}

# Return the width of a row of count pins, step tracks apart.
proc pin_row_span {count layer step} {
    lassign $::pin_track($layer) offset pitch width
    return [expr {$count * $step * $pitch}]
}
