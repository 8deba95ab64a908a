# Top power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M6 supply straps of one slice in top coordinates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcc_slice"} {
    set slice $inst
    break
  }
}
proc strap_centres {inst net} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $net} {
      continue
    }
    set origin [lindex [$inst getLocation] 1]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend centres [expr {$origin + ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set vdd [strap_centres $slice VDD]
set vss [strap_centres $slice VSS]

# Lay an M8 strap pair over every partition strap pair, VDD over VDD and
# VSS over VSS, so that the top feeds every M6 strap of each partition, and
# a second pair midway between them. Fed at every second pair alone, ingest
# dropped 1.1% at its north edge. The straps of a pair stand 64 nm apart
# and stay under 0.5 um wide, where M8 needs only its minimum spacing beside
# a long parallel run; from 0.5 um it needs 0.5 um, and a stack from M5
# lands on M6 and M7 no wider than their width table's 0.544 um. With one
# pair every 5.4 um, the fifth routed top dropped 2.60% on VDD in slice 0
# and 6.14% on VSS at ingest. The drop analysis of that database, with the
# VSS bumps in the rows of the VDD bumps (plan, power grid), read 3.64% on
# VSS; with M8's and M9's resistance scaled for a second pair and 3 um M9
# straps, 2.30% on VSS and 1.60% on VDD.
set pitch [expr {([lindex $vdd 1] - [lindex $vdd 0]) / 2}]
set vdd_centre [lindex $vdd 0]
set vss_centre [lindex $vss 0]
foreach centre $vss {
  if {abs($centre - $vdd_centre) < abs($vss_centre - $vdd_centre)} {
    set vss_centre $centre
  }
}
set width [expr {round(0.48 * $dbu)}]
set gap [expr {round(0.064 * $dbu)}]
set middle [expr {($vdd_centre + $vss_centre) / 2}]
set side [expr {$vdd_centre > $vss_centre ? 1 : -1}]
set lower [expr {$middle - ($gap + $width) / 2}]
set offset [expr {$lower % $pitch}]
set m8_nets [expr {$side > 0 ? {VSS VDD} : {VDD VSS}}]
set m8 [list [expr {double($width) / $dbu}] [expr {double($gap) / $dbu}] \
  [expr {double($pitch) / $dbu}] [expr {double($offset) / $dbu}]]
puts [format "M8 straps: width %.3f, spacing %.3f, pitch %.3f, offset %.3f um" {*}$m8]

# Top cells, the M5 straps that feed them, and the mesh. pdngen measures a
# strap offset to its centre line.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(TOP_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
lassign $m8 m8_width m8_spacing m8_pitch m8_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -nets $m8_nets
# M9 straps 4 um wide, one of each rail every 10.8 um: from 1.0 um wide, M9
# needs 1.0 um of spacing beside a long parallel run, and these keep 1.4.
# pdngen measures their offset to the centre line, so the first strap
# starts 0.5 um inside the die. With 3 um straps the sixth routed top
# dropped 2.52% on VSS, and its drop script with M9's resistance scaled to
# 4 um straps read 2.43%. The grid trial with 4 um straps and a third M8
# pair read 1.71%, but that M8 pair's stacks left 322 routing markers in
# the strip under ingest, so M8 keeps two pairs every 5.4 um.
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.4 -pitch 10.8 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks up to M8 and the M8 to M9 arrays need wider cut pitches than
# pdngen's defaults, or the V6 and V8 spacing rules fail at sign-off.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M8 straps above them through
# M7 straps every 5.4 um, where the partitions' drop analysis feeds their
# M6 straps (3.78 um from a partition's edge and every 5.4 um on). M6 and
# M8 both run east to west, so a direct stack between them takes an M7
# plate as long as the straps' overlap, 80 um in a slice, against M7's
# largest width of 0.64 um across its direction (M7.W.2, 194 markers in the
# first routed top). With straps of 0.288 um every 5.4 um, the second routed
# top dropped 2.82% on VDD and 2.97% on VSS at sign-off, worst inside slice
# 0, against 1.74% on VDD with the plates; the straps are now 0.544 um wide
# (the widest step of M7's width table under 0.64 um) every 2.7 um, for
# about four times the cuts between M6 and M8.
#
# The top's M5 straps stop 1 um short of each partition. In the second
# routed top, the M6 landings of the M5 to M8 stacks on the strap 0.18 um
# west of slice 1 (54 nm wide, one under each M8 strap) stood where lane
# wires leave the slice's M6 pins, and left 3 shorts and spacing markers.
# The next strap out stands at least 0.87 um from a partition's edge.
#
# Ingest keeps the halo on three sides only. Under it lie the three rows
# (0.27 to 1.08 um) of the hold buffers on the capture ports, and with the
# halo there the M5 straps stopped at 0.83 um (VDD) and 0.66 um (VSS), so
# the rail at 1.08 um reached the grid only at the ends of ingest, 236 um
# apart: the third routed top dropped 8.65% on VSS at a hold buffer there.
# Without a halo on that side, as in the second routed top, the straps run
# up to ingest's edge and take every rail.
foreach {grid cells halo} {partitions tcc_slice {1 1 1 1} ingest tcc_ingest {1 0 1 1}} {
  define_pdn_grid -macro -cells $cells -name $grid -voltage_domains CORE \
    -halo $halo -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 3.78 -starts_with POWER
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

# Buffer macros: the top's M5 straps cross their M4 supply rails
define_pdn_grid -macro -cells fakeram_256x128 -name buffers -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_connect -grid buffers -layers {M4 M5}
