# Floorplan check fault with done on the west edge

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"}]

# Read the routed database
puts "floorplan_pin_edge: reading $target"
read_db $target
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the pin of done from the east edge to the west edge
set bterm [$block findBTerm done]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$die xMin] $bottom [expr {[$die xMin] + $width}] $top
$pin setPlacementStatus PLACED

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "floorplan_pin_edge: wrote $target with done on [$layer getName] at the west edge"
