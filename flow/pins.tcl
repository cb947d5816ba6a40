# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 920 "Pin placement: no port matches $args"
  }
  return $names
}

# Span of the decision and error buffers on the west edge
set buffer_bottom $die_height
set buffer_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_256x32 fakeram_256x128}} {
    set box [$inst getBBox]
    set buffer_bottom [expr {min($buffer_bottom, double([$box yMin]) / $dbu)}]
    set buffer_top [expr {max($buffer_top, double([$box yMax]) / $dbu)}]
  }
}

# Ingress on the west, level with the buffers that it fills
set_io_pin_constraint -pin_names [ports_like ing_valid ing_last ing_data*] \
  -region [format "left:%.2f-%.2f" $buffer_bottom $buffer_top]

# Result link and done on the east, level with the sum unit in the middle band
set_io_pin_constraint -pin_names [ports_like res_* done] \
  -region [format "right:%.2f-%.2f" [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]]

# South edge, west to east: scan, clocks and resets, register port
set_io_pin_constraint -pin_names [ports_like scan_*] \
  -region [format "bottom:%.2f-%.2f" [expr {0.05 * $die_width}] [expr {0.35 * $die_width}]]
set_io_pin_constraint -pin_names [ports_like clk cfg_clk rst_n cfg_rst_n] \
  -region [format "bottom:%.2f-%.2f" [expr {0.40 * $die_width}] [expr {0.55 * $die_width}]]
set_io_pin_constraint -pin_names [ports_like reg_*] \
  -region [format "bottom:%.2f-%.2f" [expr {0.58 * $die_width}] [expr {0.95 * $die_width}]]
