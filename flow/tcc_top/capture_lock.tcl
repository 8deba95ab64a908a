# Capture strip closure
#
# Repair after global routing legalizes its buffers without a hook, and a
# buffer in the strip or on a capture net would be placed where its wires
# cross ingest. Once the tree's repair is done, the capture cells are
# locked and their nets kept from further repair, so hold on the capture
# nets is fixed as it stands after the tree. A placement blockage over the
# strip would keep new cells out too, but the placement check then fails
# on every locked cell and tap under it.

set block [ord::get_db_block]
set region [$block findRegion capture]
if {$region eq "NULL"} {
  error "no capture region to close"
}
set nets {}
foreach inst [$region getRegionInsts] {
  $inst setPlacementStatus LOCKED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  $net setDoNotTouch 1
}
puts "Capture strip closed: [llength [$region getRegionInsts]] cells locked, [dict size $nets] nets kept from repair"
