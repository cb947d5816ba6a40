# ECO 1 stage 1: functional patch

source [file join [file dirname [info script]] common.tcl]
eco1_require START_ODB PATCH_TCL OUT_ODB REPORT

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc eco1_cell {block master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    eco1_fail "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend ::eco1_created $inst
  return $inst
}

proc eco1_connect {inst pin net} {
  if {$inst eq "NULL" || $net eq "NULL"} {
    eco1_fail "missing instance or net for pin $pin"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco1_fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc eco1_reconnect {inst pin net} {
  if {$inst eq "NULL"} {
    eco1_fail "missing instance for pin $pin"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  eco1_connect $inst $pin $net
  incr ::eco1_reconnected
}

proc eco1_port {bterm net} {
  eco1_fail "the patch changes output port [$bterm getName], which this stage does not support"
}

# Record the cells that drive nothing before the patch
proc eco1_dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr loaded
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] ne "OUTPUT"} {
          incr loaded
          break
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

set dead_before [dict create]
foreach inst [eco1_dead_cells $block] {
  dict set dead_before [$inst getName] 1
}
puts "eco1 functional: [dict size $dead_before] cells drove nothing before the patch"

# Create the new registers as scan flip-flops
# Each takes its clock and scan enable from a released register of its own
# clock gate for now. The placement stage moves it to the register nearest
# to it and links it into a scan chain.
source $::env(PATCH_TCL)
set ::eco1_created {}
set ::eco1_reconnected 0
set flop_names {}
set ::eco1_flop_outputs [dict create]
foreach entry $eco1_new_flops {
  lassign $entry name master peers
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour
  set scan_master SDFHx${drive}_ASAP7_75t_$flavour
  set database_name [string map {[ \\[ ] \\]} $name]
  set flop [eco1_cell $block $scan_master $database_name]
  set peer [$block findInst [lindex $peers 0]]
  if {$peer eq "NULL"} {
    eco1_fail "register [lindex $peers 0] is not in the database"
  }
  eco1_connect $flop CLK [[$peer findITerm CLK] getNet]
  eco1_connect $flop SE [[$peer findITerm SE] getNet]
  set output [odb::dbNet_create $block "eco1_q_[llength $flop_names]"]
  eco1_connect $flop QN $output
  dict set ::eco1_flop_outputs $name $output
  lappend flop_names $database_name
}
puts "eco1 functional: [llength $flop_names] registers added"

# Copy the changed cones
eco1_patch $block
puts "eco1 functional: [llength $::eco1_created] cells created, $::eco1_reconnected released pins reconnected"

# Remove the gates that no longer drive anything
set removed {}
while {1} {
  set sweep {}
  foreach inst [eco1_dead_cells $block] {
    if {![dict exists $dead_before [$inst getName]]} {
      lappend sweep $inst
    }
  }
  if {[llength $sweep] == 0} {
    break
  }
  foreach inst $sweep {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco1 functional: [llength $removed] cells removed"

# Report the change
set handle [open $::env(REPORT) w]
puts $handle "registers added: [llength $flop_names]"
foreach name $flop_names {
  puts $handle "  added [string map {\\ {}} $name]"
}
puts $handle "cells created: [llength $::eco1_created]"
foreach inst $::eco1_created {
  puts $handle "  created [$inst getName] [[$inst getMaster] getName]"
}
puts $handle "cells removed: [llength $removed]"
foreach item $removed {
  puts $handle "  removed [lindex $item 0] [lindex $item 1]"
}
close $handle

write_db $::env(OUT_ODB)
puts "eco1 functional: wrote $::env(OUT_ODB)"
