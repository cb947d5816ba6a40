# ECO 1 stage 3: spare cells

source [file join [file dirname [info script]] common.tcl]
eco1_require IN_ODB OUT_ODB REPORT

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# The kit has no two-input multiplexer, so AO22 with an inverter of the
# cluster on the select serves as one. Every input is tied low by the
# cluster's own tie cell.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set cluster_size 12

# Units by the names of their registers
set units {
  lane0 {g_lane\\\[0\\\].u_lane.*}
  lane1 {g_lane\\\[1\\\].u_lane.*}
  lane2 {g_lane\\\[2\\\].u_lane.*}
  lane3 {g_lane\\\[3\\\].u_lane.*}
  history {u_history.*}
  sum {u_sum.*}
  sequencer {u_sequencer.*}
  ingress {u_ingress.*}
  regmap {u_sequencer.u_regmap.*}
  regport {u_regport.*}
}

# Count the working cells and the registers of each unit
set standard 0
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[string match TAP* $name] || [string match spare_* $name]} {
    continue
  }
  incr standard
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set unit ""
  foreach {label pattern} $units {
    if {[string match $pattern $name]} {
      set unit $label
    }
  }
  if {$unit ne ""} {
    set box [$inst getBBox]
    dict lappend registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Share about 1% of the cells out by register count, two clusters at least
set clusters [expr {int(round($standard * 0.01 / $cluster_size))}]
set total_registers 0
dict for {unit points} $registers {
  incr total_registers [llength $points]
}
set share [dict create]
dict for {unit points} $registers {
  set count [expr {max(2, int(round(double($clusters) * [llength $points] / $total_registers)))}]
  dict set share $unit $count
}
puts "eco1 spares: $standard working cells, [tcl::mathop::+ {*}[dict values $share]] clusters of $cluster_size"

# Pick cluster sites spread over each unit's registers
# The first is the register nearest the unit's centre and each next one the
# register farthest from those already taken.
proc spread {points count} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set nearest [lindex $points 0]
  foreach point $points {
    if {[span $point $middle] < [span $nearest $middle]} {
      set nearest $point
    }
  }
  set chosen [list $nearest]
  set gap [dict create]
  foreach point $points {
    dict set gap $point [span $point $nearest]
  }
  while {[llength $chosen] < $count} {
    set far ""
    set best -1
    dict for {point value} $gap {
      if {$value > $best} {
        set far $point
        set best $value
      }
    }
    lappend chosen $far
    dict for {point value} $gap {
      dict set gap $point [expr {min($value, [span $point $far])}]
    }
  }
  return $chosen
}

proc span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Lock everything placed, then drop the clusters at their sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares {}
dict for {unit count} $share {
  set index 0
  foreach site [spread [dict get $registers $unit] $count] {
    set prefix spare_${unit}_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend spares $tie
    foreach {label master_name copies} $cluster_cells {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${label}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm getIoType] eq "INPUT"} {
            $iterm connect $low
          }
        }
        lappend spares $inst
      }
    }
    foreach inst [lrange $spares end-[expr {$cluster_size - 1}] end] {
      $inst setLocation {*}$site
      $inst setPlacementStatus PLACED
    }
    incr index
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Connect their supplies, then keep them out of every later repair
# global_connect passes over dont_touch cells, so it runs first.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Report the spares by unit
set handle [open $::env(REPORT) w]
puts $handle [format "%-10s %8s %6s" unit clusters cells]
dict for {unit count} $share {
  puts $handle [format "%-10s %8d %6d" $unit $count [expr {$count * $cluster_size}]]
}
puts $handle [format "%-10s %8d %6d" total [tcl::mathop::+ {*}[dict values $share]] [llength $spares]]
puts $handle [format "working standard cells before the spares: %d, spares %.2f%%" $standard \
  [expr {100.0 * [llength $spares] / $standard}]]
close $handle
puts "eco1 spares: [llength $spares] spare cells placed"

check_placement
write_db $::env(OUT_ODB)
puts "eco1 spares: wrote $::env(OUT_ODB)"
