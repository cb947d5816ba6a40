# ECO 1: incremental route

# Runs under the flow's environment (make ... run), so that the platform's
# layers, rules and fill cells are those of the release.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(CORYDON_FLOW) eco1 common.tcl]
eco1_require ECO_IN_ODB ECO_SDC START_DUMP ROUTE_REPORT ROUTE_LOG
set ::clock_tree_built 1
load_design [file tail $::env(ECO_IN_ODB)] [file tail $::env(ECO_SDC)]
set block [ord::get_db_block]

# Drop the functional setup check from scan_en, as the clock tree stage of
# release 1.0 does: every sign-off mode holds scan_en by case analysis.
set_false_path -setup -from [get_ports scan_en]

# Read the connections of every net at the start
set start [dict create]
set handle [open $::env(START_DUMP)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] ne "inst"} {
    continue
  }
  set name [lindex $line 1]
  foreach {pin net} [lindex $line 6] {
    dict lappend start $net "$name/$pin"
  }
}
close $handle
set start_insts [dict create]
set handle [open $::env(START_DUMP)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set start_insts [lindex $line 1] [list [lindex $line 2] [lindex $line 3] [lindex $line 4]]
  }
}
close $handle

# Find the nets whose pins changed, and the new or moved cells
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $start $name] || [lsort [dict get $start $name]] ne [lsort $pins]} {
    lappend changed $net
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    lappend new_insts $inst
    continue
  }
  lassign [dict get $start_insts $name] master x y
  lassign [$inst getLocation] now_x now_y
  if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} {
    lappend new_insts $inst
  }
}
puts "eco1 route: [llength $changed] nets with changed pins, [llength $new_insts] new, moved or resized cells"

# Route them again
# The global router sees only what changes inside its incremental window,
# so each changed net is connected again and each new cell placed again
# there, after its old wires are taken off.
global_route -start_incremental
foreach inst $new_insts {
  $inst setLocation {*}[$inst getLocation]
}
set rerouted 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # The spares and their tie nets are dont_touch, so the mark is lifted
  # while a pin is connected again and then put back.
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
  }
  $net setDoNotTouch $net_kept
  incr rerouted
}
global_route -end_incremental -allow_congestion

set routed_again [dict create]
foreach net $changed {
  dict set routed_again [$net getName] 1
}

# Hold the unchanged nets in place
# The router keeps special wires as fixed shapes, so every unchanged wire is
# copied to a special net of its own, eco1_held_N, and each unchanged net is
# set aside for the detailed route: its wire detached and its pins
# disconnected. The nets and wires are put back once the changed nets are
# routed, so every released wire stays exactly as it was.
proc hold_unchanged {block routed_again} {
  global held_pins held_names
  set held [dict create]
  set held_pins [dict create]
  set held_names [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed_again [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set holder [odb::dbNet_create $block eco1_held_$index]
    incr index
    $holder setSpecial
    set special [odb::dbSWire_create $holder ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    $net clearGuides
    dict set held $net $wire
    dict set held_pins $net $pins
    dict set held_names [$holder getName] $net
  }
  puts "eco1 route: [dict size $held] unchanged nets held as special wires"
  return $held
}

proc release_unchanged {held} {
  global held_pins held_names
  set block [ord::get_db_block]
  if {[info exists held_names]} {
    dict for {name net} $held_names {
      odb::dbNet_destroy [$block findNet $name]
    }
    set held_names [dict create]
  }
  dict for {net wire} $held {
    foreach iterm [dict get $held_pins $net] {
      $iterm connect $net
    }
    $wire attach $net
  }
  puts "eco1 route: [dict size $held] unchanged nets given back their pins and wires"
}

set held [dict create]
if {[info exists ::env(ECO_ROUTE_MODE)] && $::env(ECO_ROUTE_MODE) eq "held"} {
  set held [hold_unchanged $block $routed_again]
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# Held wires cannot move, so the router stops early there and what it leaves
# is routed again with the held nets involved released.
if {[dict size $held] > 0} {
  lappend route_args -droute_end_iter 12
}

# Route a net again from the global route on
proc route_again {block net} {
  global routed_again
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    set owner_kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $owner setDoNotTouch $owner_kept
  }
  dict set routed_again [$net getName] 1
}

# Count the violations of a report, and give the held nets that they touch
proc violation_count {file} {
  global held_names
  set count 0
  set nets {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      foreach name [regexp -all -inline {eco1_held_[0-9]+} $line] {
        if {[info exists held_names] && [dict exists $held_names $name]} {
          lappend nets [dict get $held_names $name]
        }
      }
    }
    close $handle
  }
  return [list $count [lsort -unique $nets]]
}

# Route, and route again what the router cannot finish
# The router can stop with DRT-1231 on a released net beside a new cell,
# whose old wires then block the pin. A held net can also short a new cell's
# pin that now lies under its old wire. Either net is released and goes
# through the incremental global route again.
set drc_file $::env(REPORTS_DIR)/eco1_route_drc.rpt
set retried {}
set retried_pins {}
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_file
  if {![catch {detailed_route {*}$route_args} message]} {
    lassign [violation_count $drc_file] drc_count again
    if {$drc_count == 0 || [llength $again] == 0 || $attempt > 10} {
      break
    }
    puts "eco1 route: attempt $attempt left $drc_count violations, routing [llength $again] held nets again"
  } else {
    # The error names the pin in the log alone, so the last one there is taken.
    set pin_name ""
    set log_file $::env(ROUTE_LOG)
    if {[file readable $log_file]} {
      set handle [open $log_file]
      foreach line [split [read $handle] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $handle
    }
    if {$attempt > 10 || $pin_name eq "" || [lsearch -exact $retried_pins $pin_name] >= 0} {
      eco1_fail "detailed route stopped: $message"
    }
    lappend retried_pins $pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      eco1_fail "detailed route stopped at $pin_name, which is not in the database"
    }
    set mterm [string range $pin_name [expr {$slash + 1}] end]
    set net [[$inst findITerm $mterm] getNet]
    if {$net eq "NULL"} {
      dict for {held_net pins} $held_pins {
        foreach iterm $pins {
          if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $mterm} {
            set net $held_net
          }
        }
      }
    }
    set again [list $net]
    puts "eco1 route: attempt $attempt stopped at $pin_name, routing [$net getName] again"
  }

  # Give every held net back, route the chosen ones again, and hold the rest
  release_unchanged $held
  set held [dict create]
  global_route -start_incremental
  foreach net $again {
    lappend retried [$net getName]
    route_again $block $net
  }
  global_route -end_incremental -allow_congestion
  if {[info exists ::env(ECO_ROUTE_MODE)] && $::env(ECO_ROUTE_MODE) eq "held"} {
    set held [hold_unchanged $block $routed_again]
  }
}
release_unchanged $held

# Count what the router left
lassign [violation_count $drc_file] drc_count drc_nets
puts "eco1 route: $rerouted nets routed again, $drc_count routing violations left"
if {$drc_count > 0} {
  eco1_fail "detailed route left $drc_count violations"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
set handle [open $::env(ROUTE_REPORT) w]
puts $handle "nets routed again: $rerouted"
puts $handle "nets routed again after DRT-1231: [llength $retried] [join $retried { }]"
puts $handle "new, moved or resized cells: [llength $new_insts]"
puts $handle "routing violations left: $drc_count"
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco1 route: wrote $::env(RESULTS_DIR)/5_route.odb"
