# Slice with one bank turned

# Take the newest placed slice
set results $::env(CHECK_BUILD)/flow/tcc_slice/results/asap7/tcc_slice/base
set source ""
foreach stage {3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
  set file $results/$stage.odb
  if {[file exists $file] && ($source eq "" || [file mtime $file] > [file mtime $source])} {
    set source $file
  }
}
if {$source eq ""} {
  error "no placed slice under $results"
}
read_db $source
set block [ord::get_db_block]

# Turn the first bank of the west column back to R0, in place, so that its
# pins face the slice edge instead of the logic.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [[$inst getBBox] xMax] > $middle} {
    continue
  }
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus $status
  puts "Turned [$inst getName] to [$inst getOrient] in a copy of [file tail $source]"
  set turned $inst
  break
}
if {$turned eq ""} {
  error "no bank in the west column of $source"
}
write_db $::env(CHECK_OUT)
