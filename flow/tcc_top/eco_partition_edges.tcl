# Partition edges on the routed views

# The top is placed and routed on the abstracts of the placed partitions,
# whose obstructions start at the core edge, 1.08 um inside each slice. The
# routed slice has metal from 0.529 um in, and a top wire in that strip
# shorted into u_slice3 in the ECO database of the top of 3c8929e (sign-off
# LVS). Every strip that a routed view obstructs and the placed one leaves
# open gets a routing blockage, and each top net with a wire there loses
# that wire, so that the ECO routes it again around the blockage.

set partition_layers {M1 M2 M3 M4 M5 M6}

# Read the obstructions of a LEF macro, in um, as {layer {x0 y0 x1 y1} ...}
proc lef_obstructions {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS" $text]
    if {$start < 0} {
        error "no obstructions in $file"
    }
    set found {}
    set layer ""
    foreach line [split [string range $text $start end] "\n"] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend found $layer [list $x0 $y0 $x1 $y1]
        }
    }
    return $found
}

# Subtract box b from box a; returns up to four boxes
proc box_minus {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $a]
    }
    set pieces {}
    if {$bx0 > $ax0} { lappend pieces [list $ax0 $ay0 $bx0 $ay1] }
    if {$bx1 < $ax1} { lappend pieces [list $bx1 $ay0 $ax1 $ay1] }
    set mx0 [expr {max($ax0, $bx0)}]
    set mx1 [expr {min($ax1, $bx1)}]
    if {$by0 > $ay0} { lappend pieces [list $mx0 $ay0 $mx1 $by0] }
    if {$by1 < $ay1} { lappend pieces [list $mx0 $by1 $mx1 $ay1] }
    return $pieces
}

# Place a master box, in database units, by the instance's orientation
proc placed_box {inst box} {
    lassign $box x0 y0 x1 y1
    set bbox [$inst getBBox]
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    switch [$inst getOrient] {
        R0 { set xs [list $x0 $x1]; set ys [list $y0 $y1] }
        MY { set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]; set ys [list $y0 $y1] }
        MX { set xs [list $x0 $x1]; set ys [list [expr {$height - $y1}] [expr {$height - $y0}]] }
        R180 { set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]
               set ys [list [expr {$height - $y1}] [expr {$height - $y0}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
    }
    return [list [expr {[$bbox xMin] + [lindex $xs 0]}] [expr {[$bbox yMin] + [lindex $ys 0]}] \
        [expr {[$bbox xMin] + [lindex $xs 1]}] [expr {[$bbox yMin] + [lindex $ys 1]}]]
}

# Block the strips that only the routed views obstruct
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set strips {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {tcc_slice tcc_ingest}} continue
    set view $::env(VIEWS_DIR)/[$master getName].lef
    set placed [dict create]
    foreach box [$master getObstructions] {
        dict lappend placed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach {layer box} [lef_obstructions $view] {
        if {$layer ni $partition_layers} continue
        set open [list [lmap value $box {expr {round($value * $dbu)}}]]
        foreach closed [expr {[dict exists $placed $layer] ? [dict get $placed $layer] : {}}] {
            set open [concat {*}[lmap piece $open {box_minus $piece $closed}]]
        }
        foreach piece $open {
            set strip [placed_box $inst $piece]
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
            dict lappend strips $layer $strip
        }
    }
}
puts "ECO: [llength [concat {*}[dict values $strips]]] partition edge strips blocked"

# Take up the top's wires in those strips
set taken 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$path_shape cget -layer] getName]
            if {![dict exists $strips $layer]} continue
            foreach strip [dict get $strips $layer] {
                lassign $strip x0 y0 x1 y1
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
    }
    if {$hit} {
        puts "ECO: [$net getName] has a wire in a partition edge strip"
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "ECO: $taken nets with wires in partition edge strips to route again"
