# Floorplan check fault with one power grid via removed

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"}]

# Read the ECO database
puts "floorplan_grid_changed: reading $target"
read_db $target
set block [ord::get_db_block]

# Remove the first via of the VDD grid
set removed ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
      set removed "$via at [$box getViaXY]"
      odb::dbSBox_destroy $box
      break
    }
  }
  if {$removed ne ""} {
    break
  }
}
if {$removed eq ""} {
  puts "floorplan_grid_changed: FAIL no via in the VDD grid of $target"
  exit 1
}

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "floorplan_grid_changed: wrote $target without VDD via $removed"
