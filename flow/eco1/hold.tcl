# ECO 1 stage: hold repair on the short branch

# Each round times the database at FF in both modes, one session a mode as
# sign-off does, and takes every path below the target. The setup slack at
# SS of every pin on those paths decides where a delay cell goes: on the pin
# nearest the endpoint whose worst setup slack still has room for it. A pin
# that a long path shares is passed over for one nearer the launch.
source [file join [file dirname [info script]] common.tcl]
eco1_require IN_ODB OUT_ODB WORK REPORT FLOW_HOME
if {![info exists ::env(SPEF)]} {
  eco1_fail "set SPEF, empty for no extracted wires"
}
set script_dir [file dirname [file normalize [info script]]]
set target [expr {[info exists ::env(HOLD_TARGET_PS)] ? $::env(HOLD_TARGET_PS) : 13.0}]
set guard [expr {[info exists ::env(SETUP_GUARD_PS)] ? $::env(SETUP_GUARD_PS) : 40.0}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set pre_sdc [expr {[info exists ::env(PRE_SDC)] ? $::env(PRE_SDC) : ""}]
set delay_master BUFx2_ASAP7_75t_L
# Names of the delay cells and their nets; a second repair takes its own
set prefix [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : "eco1_hold"}]
file mkdir $::env(WORK)

eco1_read_libraries fast
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc session {action corner mode odb out args} {
  global script_dir threads pre_sdc
  set command [list env ODB=$odb CORNER=$corner MODE=$mode ACTION=$action OUT=$out SPEF=$::env(SPEF) \
    PRE_SDC=$pre_sdc {*}$args openroad -exit -no_init -threads $threads $script_dir/session.tcl]
  set log [file rootname $out].log
  if {[catch {exec {*}$command >$log 2>@1} message]} {
    eco1_fail "timing session $action $corner $mode failed, see $log"
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[string match "eco1 timing:*" $line]} {
      puts $line
    }
  }
  close $handle
}

proc read_records {file} {
  set handle [open $file]
  set records [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $records
}

set report [open $::env(REPORT) w]
set inserted 0
set classes [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set odb $::env(WORK)/round_$round.odb
  write_db $odb

  # Collect the paths below the target in both modes
  set paths {}
  foreach mode {func shift} {
    set out $::env(WORK)/hold_${round}_$mode.txt
    session hold fast $mode $odb $out HOLD_TARGET_PS=$target
    foreach record [read_records $out] {
      if {[lindex $record 0] eq "path"} {
        lappend paths [list $mode {*}[lrange $record 1 end]]
      }
    }
  }
  puts "eco1 hold: round $round, [llength $paths] paths below $target ps"
  puts $report "round $round: [llength $paths] paths below $target ps at FF"
  if {[llength $paths] == 0} {
    break
  }

  # Worst setup slack at SS through every load pin of those paths
  set pins [dict create]
  foreach path $paths {
    foreach entry [lindex $path 5] {
      lassign $entry name is_load
      if {$is_load} {
        dict set pins $name 1
      }
    }
  }
  set pin_file $::env(WORK)/pins_$round.txt
  set handle [open $pin_file w]
  puts $handle [join [dict keys $pins] "\n"]
  close $handle
  set out $::env(WORK)/setup_$round.txt
  session setup slow func $odb $out PINS=$pin_file
  set setup [dict create]
  foreach record [read_records $out] {
    if {[lindex $record 0] eq "pin"} {
      dict set setup [lindex $record 1] [lindex $record 2]
    }
  }

  # Choose one pin for each path, worst path first
  set chosen [dict create]
  foreach path [lsort -real -index 1 $paths] {
    lassign $path mode slack endpoint launch capture data
    if {[string match */SI $endpoint]} {
      set class "scan connection"
    } elseif {[string match *u_macro/* $endpoint]} {
      set class "macro input"
    } else {
      set class "register data"
    }
    dict incr classes $class
    set pin ""
    foreach entry $data {
      lassign $entry name is_load
      if {!$is_load} {
        continue
      }
      if {[dict exists $chosen $name]} {
        set pin $name
        break
      }
      if {[dict exists $setup $name] && [dict get $setup $name] >= $guard} {
        set pin $name
        break
      }
    }
    if {$pin eq ""} {
      puts $report [format "  no pin with %.0f ps of setup on the path to %s (%s, %.1f ps)" $guard $endpoint $mode $slack]
      continue
    }
    dict set chosen $pin [list $mode $slack $endpoint]
  }

  # Put a delay cell in front of each chosen pin
  set master [[ord::get_db] findMaster $delay_master]
  set placed {}
  dict for {name info} $chosen {
    set cell [odb::dbInst_create $block $master ${prefix}_$inserted]
    set branch [odb::dbNet_create $block ${prefix}_net_$inserted]
    set sta_pin [get_pins -quiet $name]
    if {$sta_pin ne ""} {
      set iterm [sta::sta_to_db_pin $sta_pin]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      set location [[$iterm getInst] getLocation]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        eco1_fail "no pin or port $name"
      }
      set net [$bterm getNet]
      $bterm disconnect
      $bterm connect $branch
      set box [$bterm getBBox]
      set location [list [$box xMin] [$box yMin]]
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $branch
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend placed $cell
    incr inserted
    lassign $info mode slack endpoint
    puts $report [format "  %s before %s, for %s in %s at %.1f ps" [$cell getName] $name $endpoint $mode $slack]
  }
  puts "eco1 hold: round $round, [llength $placed] delay cells"
  if {[llength $placed] == 0} {
    break
  }

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts $report "delay cells: $inserted"
dict for {class count} $classes {
  puts $report "paths by class: $class $count"
}
close $report
check_placement
write_db $::env(OUT_ODB)
puts "eco1 hold: $inserted delay cells, wrote $::env(OUT_ODB)"
