# Die and core from the synthesized area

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

# Solve (W - 2m)(1.5W - 2m) = area / 0.48 for the die width W
# The margin is 8 rows (40 sites) and W is rounded up to 10 sites, so the
# core edges fall on the site grid and 1.5W on whole rows.
set utilization 0.48
set margin 2.16
set core_target [expr {$synth_area / $utilization}]
set width [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_target)) / 3.0}]
set width [expr {ceil($width / 0.54 - 1e-9) * 0.54}]
set height [expr {1.5 * $width}]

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
