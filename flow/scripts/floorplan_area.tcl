# Floorplan sizing

# Grids in um: placement site, row, and the routing grid that the top uses
# (y on the common multiple of the M4 and M6 pitches).
set ::site_width 0.054
set ::row_height 0.270
set ::grid_y 0.192
set ::grid_x 0.048
set ::core_margin 1.08

# Return {cells macros} in um2: standard cells, each DFFHQN counted as the
# SDFH that replaces it at the floorplan, and macros.
proc design_area {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
            set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Return the area of the tap and end cells in a core. The platform puts a
# tap every 25 um in a checkerboard, so one every 50 um of each row, and an
# end cell at both ends.
proc tap_area {width height} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tap [$db findMaster $::env(TAP_CELL_NAME)]
    set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
    set rows [expr {floor($height / $::row_height)}]
    return [expr {$rows * (2 + ceil($width / 50.0)) * $tap_area}]
}

# Return x rounded up to the next multiple of step.
proc round_up {x step} {
    return [expr {ceil($x / $step - 1e-9) * $step}]
}

proc round_down {x step} {
    return [expr {floor($x / $step + 1e-9) * $step}]
}

# Write the die and core of a core size for ORFS. The die is on the routing
# grid: its height a multiple of grid_y, its width an odd multiple of half
# the M5 pitch, so that a copy mirrored about y keeps its M5 pins on track
# when its origin is on the grid.
proc write_outline {core_width core_height} {
    set die_width [expr {[round_up [expr {$core_width + 2 * $::core_margin - $::grid_x / 2}] $::grid_x] + $::grid_x / 2}]
    set die_height [round_up [expr {$core_height + 2 * $::core_margin}] $::grid_y]
    set core_right [expr {$::core_margin + [round_down [expr {$die_width - 2 * $::core_margin}] $::site_width]}]
    set core_top [expr {$::core_margin + [round_down [expr {$die_height - 2 * $::core_margin}] $::row_height]}]

    set out [open $::env(WORK_HOME)/outline.mk w]
    puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
    puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $::core_margin $::core_margin $core_right $core_top]
    close $out
    puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
        [expr {$core_right - $::core_margin}] [expr {$core_top - $::core_margin}]]
}
