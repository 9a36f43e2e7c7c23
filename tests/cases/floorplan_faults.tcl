# A placed slice with five planted faults, for make check-floorplan-bad:
# a bank 1 macro turned to MY so that its pins face away from its channel,
# the clock gate of bank 0 macro 1 moved 20 um into the logic,
# the rsp_valid pin moved to the north edge, the M6 band obstruction removed,
# and the die grown to the 176 x 88 um of the first outline.
read_db $::env(SLICE_BUILD)/place/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *bank1_mem2* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *bank0_mem1/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm rsp_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + 24}] [$die yMax]
}

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set dbu [$block getDbUnitsPerMicron]
set grown [$block getDieArea]
$grown set_xhi [expr {176 * $dbu}]
$grown set_yhi [expr {88 * $dbu}]
$block setDieArea $grown

write_db $::env(SLICE_BUILD)/check/floorplan_faults.odb
