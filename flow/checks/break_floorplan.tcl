read_db $::env(ODB)
set block [ord::get_db_block]

# One macro is mirrored in place.
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $macro eq ""} {
    set macro $inst
  }
}
set orient [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
puts "broken: [$macro getName] turned to $orient"

# The first signal pin moves to the middle of the die's east edge.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set pin [lindex [$bterm getBPins] 0]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] $y [$die xMax] [expr {$y + 24}]
    $pin setPlacementStatus PLACED
    puts "broken: [$bterm getName] moved to the east edge"
    break
  }
}

# The edge band's strips along the north edge are taken away, where a level
# has a band.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] == [$die yMax] && [$box getDY] < [$box getDX] && [$box getDY] <= [$block getDbUnitsPerMicron]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "broken: $removed edge band strips taken off the north edge"

file mkdir [file dirname $::env(BROKEN)]
write_db $::env(BROKEN)
