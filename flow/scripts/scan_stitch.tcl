# Scan chain stitching

# Return the port that drives a net, through buffers, inverters and clock
# gates, or an empty string.
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set input ""
        foreach term {A CLK} {
            if {[$master findMTerm $term] ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq "" || ![regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

# Return the net inside an input port, past a port buffer. A scan input
# that had no load when the flow buffered the ports gets its buffer here,
# beside its pin, since the sign-off wants one on every port.
proc inner_input_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_input_[string map {[ _ ] {}} $port]_port"]
        $bterm connect $net
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    if {[llength $loads] > 0} {
        return $net
    }

    # Add the missing port buffer
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master "scan_input_$name"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $block "scan_input_${name}_net"]
    [$buffer findITerm Y] connect $inner
    puts "Scan input $port: added buffer [$buffer getName]"
    return $inner
}

# Drive an output port from a net, past a port buffer, and remove the tie
# cell that drove it before.
proc drive_output {block port net} {
    set port_net [[$block findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # Drive the port through a buffer beside its pin, so that the last
        # flop of the chain does not carry the port's load on a long wire.
        set old $port_net
        set name [regsub -all {[^A-Za-z0-9]} $port _]
        set out_net [odb::dbNet_create $block "${name}_pin"]
        [$block findBTerm $port] disconnect
        [$block findBTerm $port] connect $out_net
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set tie [$old getFirstOutput]
        if {[llength [$old getITerms]] == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $old
        }
    }
}

# Order flops along columns about 10 um wide, south in even columns and
# north in odd ones, so that a chain ends at the same edge where it starts.
proc serpentine {flops} {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set columns [expr {max(2, 2 * round(($right - $left) / (20.0 * $dbu)))}]
    set width [expr {($right - $left + 1.0) / $columns}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int(($x - $left) / $width)}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set block [ord::get_db_block]
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]

# Sort the scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [source_port [[$inst findITerm CLK] getNet]] $inst
    }
}

# Stitch each domain's chains, in order of the scan ports
set chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        utl::error FLW 903 "no scan flop is clocked from port $clock"
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [dict get $domains $clock]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [serpentine [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]

        # End the chain at the flop nearest its scan_out pin. The last flop
        # also drives scan_out in func mode, where the port has the
        # partition's output budget, so a far one misses it. A
        # synchronizer's first stage is never the last, because scan_out
        # would carry its metastable output.
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set nearest -1
        set best 0
        set index 0
        foreach flop $members {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {($nearest < 0 || $distance < $best) && [source_port [[$flop findITerm D] getNet]] ni $async_ports} {
                set nearest $index
                set best $distance
            }
            incr index
        }
        if {$nearest >= 0} {
            set members [concat [lreplace $members $nearest $nearest] [list [lindex $members $nearest]]]
        }

        set net [inner_input_net $block "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
                [$flop findITerm QN] connect $net
            }
        }
        drive_output $block "scan_out\[$chain\]" $net
        puts "Scan chain $chain: [llength $members] flops on $clock"
        incr chain
    }
    dict unset domains $clock
}

if {[dict size $domains]} {
    utl::error FLW 904 "scan flops on ports with no chain: [dict keys $domains]"
}

# Connect the supplies of the scan_out buffers
global_connect
