# pins where release 1.1 had them
# the table keeps every signal pin's layer, shape and place from release 1.1's abstract, so that the top
# level's wiring to the block stays as it is. the edges by interface that first set them are stated in the
# specification, section Floorplan.
source flow/pin_places.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] has no place in flow/pin_places.tcl"
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
