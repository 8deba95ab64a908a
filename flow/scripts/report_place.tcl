# Placement report

# Load the placed design with the functional constraints of sign-off
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/3_place_summary.txt w]

proc say {text} {
    puts $text
    puts $::out $text
}

# Report slack, ideal clocks
say "Functional mode, placement parasitics, ideal clocks"
foreach {corner side} {WC max BC min} {
    set worst [sta::worst_slack -$side -corner $corner]
    set total [sta::total_negative_slack -$side -corner $corner]
    say [format "  %s %s: WNS %.1f ps, TNS %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {min(0, $worst)}] $total]
}

# Count cells by kind and threshold
set count [dict create R 0 L 0 SL 0]
set taps 0
set macros 0
set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* $name]} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr count $vt
        if {[string match SDFH* $name] || [string match DFF* $name]} {
            incr flops
        }
    }
}
set cells [tcl::mathop::+ {*}[dict values $count]]
say [format "Cells: %d standard cells (%d flops), %d taps, %d macros" $cells $flops $taps $macros]
dict for {vt number} $count {
    say [format "  %-2s %6d  %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
}

# Report utilization as OpenROAD gives it
utl::redirectStringBegin
report_design_area
say [string trim [utl::redirectStringEnd]]

# List the worst setup paths with their logic depth
proc logic_depth {path} {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }

        # Skip an output port, which has no cell
        if {[catch {get_property [get_cells -of_objects $pin] ref_name} cell]} {
            continue
        }
        if {![regexp {^(SDFH|DFF|ICG)} $cell]} {
            incr depth
        }
    }
    return $depth
}

proc list_paths {title args} {
    say $title
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes WC {*}$args] {
        say [format "  %8.1f ps  depth %2d  %s -> %s" [get_property $path slack] [logic_depth $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

list_paths "Worst setup paths at WC:"
list_paths "Worst register to register paths at WC:" -from [all_registers] -to [all_registers]

close $out
