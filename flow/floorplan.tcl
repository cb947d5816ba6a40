# Die and core

# Sum the standard cells and macros of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [expr {$cell_area + $macro_area}]

# Outline of the RTL freeze
# At the freeze (commit a5d5839) the die was solved from (W - 2m)(1.5W - 2m)
# = area / 0.48 with 6,980 um2 of cells and 3,055 um2 of macro outlines, and
# W rounded up to 10 sites. The outline stays fixed since, so each later
# netlist starts at about 48% of the same core.
set utilization 0.48
set margin 2.16
set width 122.04
set height 183.06

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, total %.1f um2" \
  $cell_area $macro_area $synth_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core" \
  $width $height [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}] \
  [expr {100.0 * $synth_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]

# Keep the sizing figures in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_area_um2 $synth_area
odb::dbDoubleProperty_create $block target_utilization $utilization
