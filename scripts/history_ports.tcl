# History file report by read port

# Take the inputs from the environment
# ODB is required. SDC, SPEF and FLOW_HOME are optional, and without SPEF the
# placement estimate is used. Timing is at the slow corner only.
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/corydon_nle_func.sdc"}]

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts stderr "history_ports: FAIL usage: ODB=3_place.odb openroad -exit -no_init scripts/history_ports.tcl"
  exit 2
}

# Read the slow-corner libraries, the database and the constraints
puts "history_ports: reading libraries"
foreach flavour {L SL} {
  set vt [expr {$flavour eq "L" ? "LVT" : "SLVT"}]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
puts "history_ports: reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  puts stderr "history_ports: FAIL $message"
  exit 2
}
read_sdc $sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Cells in the fan-in of the given input pins, up to registers and ports
proc fan_in {iterms} {
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen $inst] || [is_boundary $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend work $input
        }
      }
    }
  }
  return [dict keys $seen]
}

# Find the read registers and the storage
set ports [dict create]
set storage {}
set read_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_history\.g_lane\\?\[(\d+)\\?\]\.g_port\\?\[(\d+)\\?\]\.data} $name -> lane port]} {
    dict lappend ports [list $lane $port] $inst
  } elseif {[regexp {^u_history\.g_entry} $name]} {
    lappend storage $inst
  } elseif {[regexp {^u_history\.g_lane\\?\[\d+\\?\]\.u_gate} $name]} {
    lappend read_gates $inst
  }
}
if {[dict size $ports] != 24} {
  puts stderr "history_ports: FAIL found [dict size $ports] read ports, 24 expected"
  exit 1
}

# Trace every read tree and count how many trees share each cell
set trees [dict create]
set users [dict create]
foreach key [lsort [dict keys $ports]] {
  set pins {}
  foreach flop [dict get $ports $key] {
    lappend pins [$flop findITerm D]
  }
  set cone [fan_in $pins]
  dict set trees $key $cone
  foreach inst $cone {
    dict incr users $inst
  }
}

# Report each port
puts ""
puts [format "%-4s %-4s %-5s %8s %10s %8s %10s %12s  %s" port lane index cells area_um2 shared regs slack_ps worst_start]
set total_cells 0
set total_area 0.0
foreach key [lsort [dict keys $ports]] {
  lassign $key lane port
  set own 0
  set own_area 0.0
  set shared 0
  foreach inst [dict get $trees $key] {
    if {[dict get $users $inst] == 1} {
      incr own
      set own_area [expr {$own_area + [cell_area $inst]}]
    } else {
      incr shared
    }
  }
  set flops [dict get $ports $key]
  set reg_area 0.0
  foreach flop $flops {
    set reg_area [expr {$reg_area + [cell_area $flop]}]
  }
  set pins {}
  foreach flop $flops {
    lappend pins [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == input && name == D"]
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
  } else {
    set slack unconstrained
    set start -
  }
  puts [format "%-4d %-4d %-5d %8d %10.2f %8d %10d %12s  %s" [expr {$lane * 6 + $port}] $lane $port \
    $own $own_area $shared [llength $flops] $slack $start]
  incr total_cells [expr {$own + [llength $flops]}]
  set total_area [expr {$total_area + $own_area + $reg_area}]
}

# Shared cells of the read trees (buffers on the stored bits)
set shared_cells 0
set shared_area 0.0
dict for {inst count} $users {
  if {$count > 1} {
    incr shared_cells
    set shared_area [expr {$shared_area + [cell_area $inst]}]
  }
}

# Storage, its write decode and the read clock gates
set write_pins {}
foreach inst $storage {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend write_pins $iterm
    }
  }
}
set write_logic {}
foreach inst [fan_in $write_pins] {
  if {![dict exists $users $inst]} {
    lappend write_logic $inst
  }
}
set storage_area 0.0
foreach inst [concat $storage $write_logic $read_gates] {
  set storage_area [expr {$storage_area + [cell_area $inst]}]
}

puts ""
puts [format "read trees and registers: %d cells, %.2f um2, plus %d shared cells, %.2f um2" \
  $total_cells $total_area $shared_cells $shared_area]
puts [format "storage: %d cells (%d flops and gates, %d write logic, %d read gates), %.2f um2" \
  [expr {[llength $storage] + [llength $write_logic] + [llength $read_gates]}] \
  [llength $storage] [llength $write_logic] [llength $read_gates] $storage_area]

# Placed extent of the whole history file
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
set everything [concat $storage $write_logic $read_gates [dict keys $users]]
dict for {key flops} $ports {
  lappend everything {*}$flops
}
foreach inst $everything {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set all_area [expr {$total_area + $shared_area + $storage_area}]
puts [format "history file: %d cells, %.2f um2 of cells, placed within (%.1f, %.1f) to (%.1f, %.1f) um" \
  [llength $everything] $all_area [expr {$left / $dbu}] [expr {$bottom / $dbu}] \
  [expr {$right / $dbu}] [expr {$top / $dbu}]]
exit 0
