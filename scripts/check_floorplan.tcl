# Floorplan and scan check

set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the database
if {![info exists ::env(ODB)]} {
  puts stderr "check_floorplan: FAIL usage: ODB=3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
  exit 2
}
puts "check_floorplan: reading $::env(ODB)"
if {![file readable $::env(ODB)] || [catch {read_db $::env(ODB)} message]} {
  puts stderr "check_floorplan: FAIL cannot read $::env(ODB)"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts stderr "check_floorplan: FAIL no block in $::env(ODB)"
  exit 2
}
set tech [[ord::get_db] getTech]

# Die outline, W by 1.5W as frozen with the RTL
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_height / $die_width}]
set message [format "die %.3f x %.3f um, aspect %.4f (122.040 x 183.060 um, 1.5)" \
  $die_width $die_height $aspect]
if {abs($die_width - 122.04) <= 0.001 && abs($die_height - 183.06) <= 0.001
    && abs($aspect - 1.5) <= 0.0001} {
  pass $message
} else {
  fail $message
}

# Core utilization of the synthesized netlist
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set property [odb::dbDoubleProperty_find $block synth_area_um2]
if {$property eq "NULL" || $property eq ""} {
  fail "no synth_area_um2 in the database; the floorplan hook did not size this core"
} else {
  set start [expr {100.0 * [$property getValue] / $core_area}]
  set message [format "synthesized area %.1f um2 fills %.2f%% of the %.1f um2 core (48%% within 1 point)" \
    [$property getValue] $start $core_area]
  if {abs($start - 48.0) <= 1.0} { pass $message } else { fail $message }
}

# Placed utilization, for the record and against a ceiling
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
set message [format "placed cells and macros fill %.2f%% of the core (at most 65%%)" $placed]
if {$placed <= 65.0} { pass $message } else { fail $message }

# Pins by interface and edge
set edges {
  ing_*     west
  res_*     east
  done      east
  reg_*     south
  scan_*    south
  clk       south
  cfg_clk   south
  rst_n     south
  cfg_rst_n south
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set found ""
    if {[microns [$box xMin]] <= $die_left + 0.001} { set found west }
    if {[microns [$box xMax]] >= $die_right - 0.001} { set found east }
    if {[microns [$box yMin]] <= $die_bottom + 0.001} { set found south }
    if {[microns [$box yMax]] >= $die_top - 0.001} { set found north }
    if {$found ne $wanted} {
      incr misplaced
      if {$misplaced <= 10} {
        fail "port $name is on the [expr {$found eq "" ? "inside" : $found}] edge, not $wanted"
      }
    }
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer < 2 || $layer > 7} {
        fail "port $name has a pin on [[$box getTechLayer] getName], outside M2 to M7"
      }
    }
  }
  incr counted
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more ports are on the wrong edge"
}
if {!$misplaced} {
  pass "$counted signal ports on their edges"
}

# Supply pins on M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers eq "M9"} {
    pass "$net_name pins on M9"
  } else {
    fail "$net_name pins on {$layers}, not M9 alone"
  }
}

# Supply straps on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [dict create M8 0 M9 0]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          dict incr straps [[$box getTechLayer] getName]
        }
      }
    }
  }
  set message "$net_name grid has [dict get $straps M8] straps on M8 and [dict get $straps M9] on M9"
  if {[dict get $straps M8] && [dict get $straps M9]} { pass $message } else { fail $message }
}

# Every supply pin of every cell and macro on VDD or VSS
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins found on any cell"
} elseif {[llength $unconnected]} {
  fail "[llength $unconnected] of $supply_pins supply pins not on their supply, first [lindex $unconnected 0]"
} else {
  pass "$supply_pins supply pins on VDD or VSS"
}

# Macros inside the core, legally turned, with halos and free pin edges
set halo 2.0
set pin_clearance 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, 8 expected"
}

# Count the standard cells inside each halo in one pass
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
set crowding [dict create]
foreach inst $macros {
  dict set crowding $inst 0
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_dbu && [$cell_box xMax] > [$box xMin] - $halo_dbu
        && [$cell_box yMin] < [$box yMax] + $halo_dbu && [$cell_box yMax] > [$box yMin] - $halo_dbu} {
      dict incr crowding $inst
    }
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  set orientation [$inst getOrient]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001
      || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
    lappend problems "outside the core"
  }
  if {$orientation ni {R0 MX MY R180}} {
    lappend problems "turned $orientation"
  }

  # The kit SRAMs have their pins on the left edge of the master
  set pin_side [expr {$orientation in {R0 MX} ? "west" : "east"}]
  if {$pin_side eq "west"} {
    set front_left [expr {$left - $pin_clearance}]
    set front_right $left
  } else {
    set front_left $right
    set front_right [expr {$right + $pin_clearance}]
  }
  if {($pin_side eq "west" && $left - $core_left < $pin_clearance - 0.001)
      || ($pin_side eq "east" && $core_right - $right < $pin_clearance - 0.001)} {
    lappend problems "pin edge less than $pin_clearance um from the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set other_left [microns [$other_box xMin]]
    set other_bottom [microns [$other_box yMin]]
    set other_right [microns [$other_box xMax]]
    set other_top [microns [$other_box yMax]]
    if {$other_left < $right + $halo && $other_right > $left - $halo
        && $other_bottom < $top + $halo && $other_top > $bottom - $halo} {
      lappend problems "within the halo of [$other getName]"
    }
    if {$other_left < $front_right && $other_right > $front_left
        && $other_bottom < $top && $other_top > $bottom} {
      lappend problems "pin edge faces [$other getName] closer than $pin_clearance um"
    }
  }
  if {[dict get $crowding $inst]} {
    lappend problems "[dict get $crowding $inst] standard cells inside the halo"
  }

  # Pin edge towards the cells on the macro's signal nets
  # Nets with more than 16 pins are the clock and reset trees, which come
  # from anywhere, so they are left out of the mean.
  set sum_x 0.0
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"
        || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_box [[$other getInst] getBBox]
      if {[$other getInst] ne $inst} {
        set sum_x [expr {$sum_x + [microns [$other_box xMin]] + [microns [$other_box xMax]]}]
        incr neighbours 2
      }
    }
  }
  set middle [expr {($left + $right) / 2.0}]
  if {!$neighbours} {
    lappend problems "no cells on its signal pins"
  } else {
    set logic_x [expr {$sum_x / $neighbours}]
    if {($pin_side eq "west") != ($logic_x < $middle)} {
      lappend problems [format "pins face away from its logic at x = %.1f um" $logic_x]
    }
  }

  set message [format "macro %s (%s) at (%.2f, %.2f) %s, pins %s" $name \
    [[$inst getMaster] getName] $left $bottom $orientation $pin_side]
  if {[llength $problems]} {
    fail "$message: [join $problems {; }]"
  } else {
    pass $message
  }
}

# Schedule macros 10 um apart
set schedule {}
foreach inst $macros {
  if {[string match {u_sequencer.g_sched*.u_sched.u_macro} [$inst getName]]} {
    lappend schedule $inst
  }
}
if {[llength $schedule] != 2} {
  fail "[llength $schedule] schedule macros, 2 expected"
} else {
  lassign $schedule first second
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set gap_x [expr {max([$first_box xMin] - [$second_box xMax], [$second_box xMin] - [$first_box xMax], 0)}]
  set gap_y [expr {max([$first_box yMin] - [$second_box yMax], [$second_box yMin] - [$first_box yMax], 0)}]
  set gap [microns [expr {hypot($gap_x, $gap_y)}]]
  set message [format "schedule macros %.3f um apart (at least 10 um)" $gap]
  if {$gap >= 10.0 - 1e-6} { pass $message } else { fail $message }
}

# Signal routing layers
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
if {$min_layer > 0 && $max_layer > 0} {
  set message "routing layers for signals [[$tech findRoutingLayer $min_layer] getName] to [[$tech findRoutingLayer $max_layer] getName]"
  if {$min_layer == 2 && $max_layer == 7} { pass $message } else { fail "$message, not M2 to M7" }
} else {
  fail "the database records no signal routing layers"
}

# Decode every routed signal wire and look for shapes above M7
# M1 holds the cell pins, so the router's pin access may touch it below the
# M2 floor of the routing range.
puts "check_floorplan: reading the signal wires"
set decoder [odb::dbWireDecoder]
set routed 0
set high_shapes 0
set high_net ""
set shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        incr high_shapes
        set high_net "[$net getName] ([$layer getName], special wire)"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    dict incr shapes [$layer getName]
    if {[$layer getRoutingLevel] > 7} {
      incr high_shapes
      set high_net "[$net getName] ([$layer getName])"
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes signal wire shapes above M7, last on $high_net"
} elseif {$routed} {
  set counts {}
  foreach layer [lsort [dict keys $shapes]] {
    lappend counts "$layer [dict get $shapes $layer]"
  }
  pass "$routed routed signal nets, every shape on M1 to M7 ([join $counts {, }])"
} else {
  puts "check_floorplan: note no routed signal wires in this database, so only the routing range is checked"
}

# Scan chains, traced from each scan_in through buffers to scan_out
proc next_scan_cells {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$depth < 12 && [regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_scan_cells $out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Count the scan flops, without the spares
# Spare flops have every input tied low and sit on no chain until a metal
# change uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$spare_flops} {
  puts "check_floorplan: $spare_flops spare scan flops left out of the chain and scan enable checks"
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set latches 0
  set ended ""
  while {1} {
    set next [next_scan_cells $net 0]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$item findITerm Q] getNet]
    } else {
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $chain breaks after $length flops"
      break
    }
  }
  if {$ended ne ""} {
    if {$ended ne "scan_out\[$chain\]"} {
      fail "chain $chain ends on $ended"
    }
    lappend lengths $length
    incr chained $length
    pass "chain $chain: $length flops, $latches lockup latches, ends on $ended"
  }
}
if {[llength $lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set message "chains hold $chained of $scan_flops scan flops, $shortest to $longest long (within 10%)"
  if {$chained == $scan_flops && $longest <= 1.1 * $shortest} { pass $message } else { fail $message }
}

# Scan enable, traced from each scan flop's SE pin through buffers and
# inverters to the scan_en port, with an even number of inversions
proc enable_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inverted % 2 ? "inverted" : "scan_en"}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match INV* $master]} {
      set iterm [[$driver getInst] findITerm A]
      incr inverted
    } else {
      return "driven by $master"
    }
  }
  return "deeper than 30 cells"
}

set enabled 0
set first_miss ""
set misses 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [enable_source [$inst findITerm SE]]
  if {$source eq "scan_en"} {
    incr enabled
  } else {
    incr misses
    if {$first_miss eq ""} {
      set first_miss "[$inst getName] ($source)"
    }
  }
}
if {$misses} {
  fail "$misses of [expr {$enabled + $misses}] scan flops take SE from elsewhere than scan_en, first $first_miss"
} else {
  pass "$enabled scan flops take SE from scan_en through buffers"
}

# Outline and pins against the released LEF
# A speed grade must drop into the floorplan of release 1.0, so its LEF must
# give the same size and the same layer and rectangles for every pin.
proc lef_pins {file} {
  set handle [open $file]
  set found [dict create]
  set pin ""
  set layer ""
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set found SIZE "$width by $height"
    } elseif {[regexp {^OBS\M} $line]} {
      break
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      dict set found "PIN $pin" {}
    } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^(DIRECTION|USE)\s+(\S+)} $line -> key value]} {
      dict lappend found "PIN $pin" "$key $value"
    } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^RECT\s+(.*?)\s*;} $line -> numbers]} {
      dict lappend found "PIN $pin" "$layer [join [lmap value $numbers {format %.4f $value}]]"
    }
  }
  close $handle
  return $found
}

if {[info exists ::env(LEF)] != [info exists ::env(RELEASED_LEF)]} {
  fail "set both LEF and RELEASED_LEF, or neither"
} elseif {[info exists ::env(LEF)]} {
  set readable 1
  foreach file [list $::env(LEF) $::env(RELEASED_LEF)] {
    if {![file readable $file]} {
      fail "cannot read $file"
      set readable 0
    }
  }
  if {$readable} {
    set built [lef_pins $::env(LEF)]
    set released [lef_pins $::env(RELEASED_LEF)]
    set differences {}
    foreach key [lsort -unique [concat [dict keys $built] [dict keys $released]]] {
      if {![dict exists $built $key]} {
        lappend differences "$key is missing"
      } elseif {![dict exists $released $key]} {
        lappend differences "$key is not in the released LEF"
      } elseif {[lsort [dict get $built $key]] ne [lsort [dict get $released $key]]} {
        lappend differences "$key differs: [dict get $built $key] against [dict get $released $key]"
      }
    }
    if {![dict exists $released SIZE] || [dict size $released] < 2} {
      fail "$::env(RELEASED_LEF) gives no size or no pins"
    } elseif {[llength $differences]} {
      fail "[llength $differences] differences from $::env(RELEASED_LEF), first [lindex $differences 0]"
    } else {
      pass "outline [dict get $built SIZE] um and [expr {[dict size $built] - 1}] pins equal those of $::env(RELEASED_LEF)"
    }
  }
}

# Macros and power grid against the start database
# An ECO builds on the database that it starts from, so each macro and
# each supply shape must be exactly where that database has them.
proc macro_places {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

proc describe_macro {place} {
  lassign $place master x y orientation status
  return [format "%s at (%.3f, %.3f) %s %s" $master [microns $x] [microns $y] $orientation $status]
}

proc supply_shapes {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set shape [list wire [[$box getTechLayer] getName]]
        } elseif {[$box getTechVia] ne "NULL"} {
          set shape [list via [[$box getTechVia] getName]]
        } else {
          set shape [list via [[$box getBlockVia] getName]]
        }
        lappend shapes [concat $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$net getName] [lsort $shapes]
  }
  return $found
}

proc describe_shape {shape} {
  lassign $shape kind name left bottom right top
  return [format "%s %s (%.3f, %.3f) to (%.3f, %.3f)" $kind $name \
    [microns $left] [microns $bottom] [microns $right] [microns $top]]
}

proc shape_summary {shapes} {
  set vias [llength [lsearch -all -exact -index 0 $shapes via]]
  return [format "%d shapes of which %d vias, crc32 %08x" [llength $shapes] $vias [zlib crc32 [join $shapes \n]]]
}

# Walk both sorted lists to the first shape that only one of them holds
proc first_difference {shapes start_shapes} {
  set count [llength $shapes]
  set start_count [llength $start_shapes]
  set i 0
  set j 0
  while {$i < $count || $j < $start_count} {
    set shape [lindex $shapes $i]
    set start_shape [lindex $start_shapes $j]
    if {$i < $count && $j < $start_count && $shape eq $start_shape} {
      incr i
      incr j
    } elseif {$j >= $start_count || ($i < $count && [string compare $shape $start_shape] < 0)} {
      return "[describe_shape $shape] is not in the start database"
    } else {
      return "[describe_shape $start_shape] of the start database is missing"
    }
  }
  return "none"
}

if {[info exists ::env(START_ODB)]} {
  puts "check_floorplan: reading the start database $::env(START_ODB)"
  set start_db [odb::dbDatabase_create]
  set start_block ""
  if {[file readable $::env(START_ODB)] && ![catch {odb::read_db $start_db $::env(START_ODB)}]
      && [$start_db getChip] ne "NULL"} {
    set start_block [[$start_db getChip] getBlock]
  }
  if {$start_block eq "" || $start_block eq "NULL"} {
    fail "cannot read the start database $::env(START_ODB)"
  } elseif {[$start_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    fail "the start database has [$start_block getDbUnitsPerMicron] units per micron, not [$block getDbUnitsPerMicron]"
  } else {

    # Compare the macros
    set start_macros [macro_places $start_block]
    set now_macros [macro_places $block]
    set differences {}
    dict for {name place} $start_macros {
      if {![dict exists $now_macros $name]} {
        lappend differences "$name is missing"
      } elseif {[dict get $now_macros $name] ne $place} {
        lappend differences "$name is [describe_macro [dict get $now_macros $name]], not [describe_macro $place]"
      }
    }
    foreach name [dict keys $now_macros] {
      if {![dict exists $start_macros $name]} {
        lappend differences "$name is not in the start database"
      }
    }
    if {![dict size $start_macros]} {
      fail "the start database holds no macros"
    } elseif {[llength $differences]} {
      fail "[llength $differences] of [dict size $start_macros] macros differ from the start database, first [lindex $differences 0]"
    } else {
      pass "[dict size $start_macros] macros equal those of the start database in master, location, orientation and status"
    }

    # Compare the special wires of each supply net
    set start_grid [supply_shapes $start_block]
    set grid [supply_shapes $block]
    if {![dict size $start_grid]} {
      fail "the start database holds no supply nets"
    }
    foreach net_name [lsort -unique [concat [dict keys $start_grid] [dict keys $grid]]] {
      if {![dict exists $grid $net_name]} {
        fail "power grid net $net_name of the start database is missing"
        continue
      }
      if {![dict exists $start_grid $net_name]} {
        fail "power grid net $net_name is not in the start database"
        continue
      }
      set shapes [dict get $grid $net_name]
      set start_shapes [dict get $start_grid $net_name]
      if {![llength $start_shapes]} {
        fail "power grid net $net_name has no special wires in the start database"
      } elseif {$shapes eq $start_shapes} {
        pass "power grid net $net_name equals the start database, [shape_summary $shapes]"
      } else {
        fail "power grid net $net_name differs from the start database, [shape_summary $shapes] against [shape_summary $start_shapes], first [first_difference $shapes $start_shapes]"
      }
    }
  }
}

# Verdict
if {$failures} {
  puts "check_floorplan: FAIL ($failures misses)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
