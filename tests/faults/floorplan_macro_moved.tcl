# Floorplan check fault with one schedule macro moved by one site

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"}]

# Read the ECO database
puts "floorplan_macro_moved: reading $target"
read_db $target
set block [ord::get_db_block]

# Find the eastern schedule macro
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_sequencer.g_sched*} [$inst getName]]
      && ($macro eq "" || [lindex [$inst getLocation] 0] > [lindex [$macro getLocation] 0])} {
    set macro $inst
  }
}
if {$macro eq ""} {
  puts "floorplan_macro_moved: FAIL no schedule macro in $target"
  exit 1
}

# Move it west by the width of one row site
# ODB refuses to move a FIRM instance, so the status is lifted for the move
# and put back, to leave the location as the only change.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - $site}] $y
$macro setPlacementStatus $status

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "floorplan_macro_moved: wrote $target with [$macro getName] moved west by $site database units"
