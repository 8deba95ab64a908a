# Layout check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# Keep the macros and taps alone in this session. Standard cells are not
# legal before detailed placement and their rails do not meet the grid yet.
# Nothing is written back.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL_NAME)} {
        odb::dbInst_destroy $inst
    }
}

# Check that every supply net joins all its shapes, taps and macros
set kinds {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    dict incr kinds [$net getSigType]
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "Error: supply [$net getName]: $message"
        incr failures
    }
}
foreach kind {POWER GROUND} {
    if {![dict exists $kinds $kind]} {
        puts "Error: no [string tolower $kind] net"
        incr failures
    }
}

# Check that every supply pin of the macros and taps is on a supply net.
# check_power_grid sees only the pins that are already on the net.
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $kind] net"
            incr failures
        }
    }
}
puts "Supply pins of macros and taps: $pins checked"

# Check that the macros are placed inside the core, apart from each other.
# check_placement passed two overlapping banks, so overlaps are tested here.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "Error: macro [$inst getName] is not placed"
        incr failures
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Error: macro [$inst getName] leaves the core"
        incr failures
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "Error: macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    puts "Error: no macros found"
    incr failures
}
puts "Macros placed inside the core and apart: [llength $macros] checked"

# Check the macros and taps with the detailed placer's own rules
if {[catch {check_placement -verbose} message]} {
    puts "Error: macro or tap placement: $message"
    incr failures
}

if {$failures} {
    puts "Error: $failures layout checks failed"
    exit 1
}
puts "Layout checks passed"
