# Partition port budgets

set sdc $::env(BUDGET_SDC)
set start [clock seconds]

proc progress {message} {
  puts "-- [format %4d [expr {[clock seconds] - $::start}]] s  $message"
  flush stdout
}

# Read the database, one corner and the extracted wires
read_db $::env(BUDGET_DB)
foreach file $::env(BUDGET_LIBERTY) {
  read_liberty $file
}
set level [[ord::get_db_block] getName]
read_spef $::env(BUDGET_SPEF)
progress "read $level, [llength $::env(BUDGET_LIBERTY)] Liberty files and [file tail $::env(BUDGET_SPEF)]"

# Keep the SDC lines for the group names
set in [open $sdc]
set lines [split [read $in] "\n"]
close $in

# Name the group of an SDC line by the comment block above it
proc group_of {line_number} {
  set index [expr {$line_number - 1}]
  while {$index >= 0 && ![string match "#*" [string trim [lindex $::lines $index]]]} {
    incr index -1
  }
  if {$index < 0} {
    return "-"
  }
  while {$index > 0 && [string match "#*" [string trim [lindex $::lines [expr {$index - 1}]]]]} {
    incr index -1
  }
  return [string trim [string range [string trim [lindex $::lines $index]] 1 end]]
}

# Record a port delay call, or stop on one that the table can't hold
set ::budgets {}
set ::constants {}
proc record {direction arguments frame} {
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne [file normalize $::sdc]} {
    error "set_${direction}_delay called from outside [file tail $::sdc]: $arguments"
  }
  set line [dict get $frame line]
  set sides {max min}
  set clock ""
  set reference ""
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -max { set sides {max} }
      -min { set sides {min} }
      -add_delay {}
      -clock { set clock [lindex $arguments [incr i]] }
      -reference_pin { set reference [get_full_name [lindex $arguments [incr i]]] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "[file tail $::sdc] line $line: the table has no column for option $word"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "[file tail $::sdc] line $line: can't read a delay and a port list from '$arguments'"
  }
  lassign $values delay objects
  set ports {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      error "[file tail $::sdc] line $line: '$object' is not a port object"
    }
    lappend ports $name
  }
  if {![llength $ports]} {
    error "[file tail $::sdc] line $line: the port list is empty"
  }
  set key [list [group_of $line] $direction [lsort -dictionary $ports] $clock $reference]
  foreach side $sides {
    dict set ::budgets $key $side $delay
  }
  set seen [expr {[dict exists $::budgets $key lines] ? [dict get $::budgets $key lines] : {}}]
  dict set ::budgets $key lines [lsort -integer -unique [concat $seen $line]]
}

# Wrap the port delay and case analysis commands
# Each call is recorded with its SDC line, and the first line of the
# comment block above that line names the port group.
foreach direction {input output} {
  rename ::set_${direction}_delay ""
  proc ::set_${direction}_delay {args} [string map [list DIRECTION $direction] {
    record DIRECTION $args [info frame -1]
    uplevel 1 [list ::sta::set_DIRECTION_delay {*}$args]
  }]
}
rename ::set_case_analysis ""
proc ::set_case_analysis {value objects} {
  foreach object $objects {
    lappend ::constants [get_full_name $object]
  }
  uplevel 1 [list ::sta::set_case_analysis $value $objects]
}

# Read the constraints as the sign-off does, with the built tree
set ::clock_tree_built 1
source $sdc
progress "read [file tail $sdc], [dict size $::budgets] port groups"

# Write bus bits as ranges, name[high:low]
proc compress {names} {
  set buses {}
  set scalars {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend scalars $name
    }
  }
  set words $scalars
  dict for {base bits} $buses {
    set bits [lsort -integer -unique $bits]
    set low [lindex $bits 0]
    set previous $low
    foreach bit [concat [lrange $bits 1 end] {{}}] {
      if {$bit ne "" && $bit == $previous + 1} {
        set previous $bit
        continue
      }
      lappend words [expr {$low == $previous ? "$base\[$low\]" : "$base\[$previous:$low\]"}]
      set low $bit
      set previous $bit
    }
  }
  return [lsort -dictionary $words]
}

# Find the ports that carry no budget
set covered {}
dict for {key values} $::budgets {
  foreach port [lindex $key 2] {
    foreach side {max min} {
      if {[dict exists $values $side]} {
        dict set covered $port $side 1
      }
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbudgeted {}
set exempt {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    lappend exempt "$name (clock)"
  } elseif {$name in $::constants} {
    lappend exempt "$name (case analysis)"
  } elseif {![dict exists $covered $name max] || ![dict exists $covered $name min]} {
    lappend unbudgeted $name
  }
}

# Write the table
set mode [lindex [split [file tail $sdc] .] 1]
set out [open $::env(BUDGET_OUT) w]
puts $out "Port budgets of $level, $mode mode, from [file tail $sdc]\n"
puts $out "Each delay is the time outside the partition in ps, counted from the clock"
puts $out "arrival at the reference pin (the port register nearest the mean arrival).\n"
puts $out [format "%-8s %-7s %-9s %9s %9s %6s  %s" Lines Port Clock "Max (ps)" "Min (ps)" Count "Group, then its ports"]
set references {}
dict for {key values} $::budgets {
  lassign $key group direction ports clock reference
  set max [expr {[dict exists $values max] ? [format %.1f [dict get $values max]] : "-"}]
  set min [expr {[dict exists $values min] ? [format %.1f [dict get $values min]] : "-"}]
  puts $out [format "%-8s %-7s %-9s %9s %9s %6d  %s" [join [dict get $values lines] ,] \
    $direction $clock $max $min [llength $ports] $group]
  puts $out "         [join [compress $ports] { }]"
  if {$reference ne ""} {
    dict set references $clock $reference 1
  }
}
puts $out "\nReference pins"
dict for {clock pins} $references {
  puts $out "  $clock: [join [dict keys $pins] {, }]"
}
puts $out "\nPorts without a budget: [expr {[llength $exempt] ? [join $exempt {, }] : {none}}]"
close $out
puts [exec cat $::env(BUDGET_OUT)]

# Stop on a port that the SDC leaves without a maximum or minimum delay
if {[llength $unbudgeted]} {
  error "[llength $unbudgeted] ports of $level have no maximum or minimum delay in [file tail $sdc]: [join [lrange $unbudgeted 0 9] {, }]"
}
progress "wrote $::env(BUDGET_OUT)"
