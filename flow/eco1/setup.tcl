# ECO 1 stage: setup repair of the new cells on the routed wires

# The copied cones come from synthesis unsized, and they were placed next to
# their loads without wires. Once routed, their longest paths miss setup at
# SS (run r22). This stage times the first ECO route at SS in the func mode
# and repairs setup with the resizer on the new combinational cells and the
# changed nets alone: every released cell, every new register and spare,
# and every net whose pins did not change are dont_touch. New buffers and
# resized cells are legalized with every other cell locked.
#
# Parasitics: every net is estimated from placement (the platform's layer
# values), which the resizer keeps up to date as it changes nets. (With the
# route's extracted wires read as well, the resizer's buffering stopped with
# signal 11 in GlobalRouter::getPinGridPositions.) The timing stages before
# and after, on extracted wires, give the figures that count.
source [file join [file dirname [info script]] common.tcl]
eco1_require IN_ODB OUT_ODB START_DUMP REPORT DONT_USE FLOW_HOME
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 25.0}]

eco1_read_libraries slow
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Cells and connections at the start
set start [dict create]
set start_insts [dict create]
set handle [open $::env(START_DUMP)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] ne "inst"} {
    continue
  }
  set name [lindex $line 1]
  dict set start_insts $name 1
  foreach {pin net} [lindex $line 6] {
    dict lappend start $net "$name/$pin"
  }
}
close $handle

# Fill goes; the route stage places it again.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}

# What the resizer may touch
set kept_insts {}
set free_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[dict exists $start_insts [$inst getName]] || [$master isSequential] || ![$master isCore]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  } else {
    lappend free_insts $inst
  }
}
set kept_nets {}
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {[dict exists $start $name] && [lsort [dict get $start $name]] eq [lsort $pins]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  } else {
    incr free_nets
  }
}
# Released nets keep their released load
# The copied cones hang new gates on released nets (the core reset and its
# inverter take 12 and 17 new loads of 21 and 26 in the 1.25 GHz grade,
# run r22), which slows released paths that the resizer may not touch.
# Each changed net driven by a released cell, with released loads and new
# gates among its loads, gives its new gates a buffer of their own, placed
# at their centre. Delay cells of the hold repair stay where they are. The
# scan enable pins of new registers count as new gates: the eight copies of
# LENGTH, 50 um from the register whose scan enable they share, took that
# net's slew to 0.331 ns at SS (run r22, limit 0.32).
set isolated 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set driver ""
  set released_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[dict exists $start_insts $name]} {
      incr released_loads
    } elseif {![string match eco1_hold* $name]
              && (![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] eq "SE")} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || ![dict exists $start_insts $driver] || $released_loads == 0 || [llength $new_loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco1_iso_$isolated]
  set branch [odb::dbNet_create $block eco1_iso_net_$isolated]
  set x 0
  set y 0
  foreach iterm $new_loads {
    set load [$iterm getInst]
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    # A new register is dont_touch by now; its scan enable moves all the same
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$x / [llength $new_loads]}] [expr {$y / [llength $new_loads]}]
  $buffer setPlacementStatus PLACED
  incr isolated
}
puts "eco1 setup: $isolated released nets give their new gates a buffer"

# With global routes or wires in the database, every change of the
# resizer goes to the global router, which fails (signal 11 in
# GlobalRouter::addDirtyNet and getPinGridPositions). The stored global
# routes are cleared; the route stage routes the changed nets globally
# again, and the held wires need none.
# The same holds for the routed wires: each is detached from its net for
# the repair and attached again after it.
set detached [dict create]
foreach net [$block getNets] {
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set detached [$net getName] $wire
  }
}
puts "eco1 setup: $fill fill cells removed; [llength $free_insts] new cells and $free_nets changed nets free,\
  [llength $kept_insts] cells and [llength $kept_nets] nets kept"

# Constraints of the func mode, as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach file $::env(PRE_SDC) {
  read_sdc $file
}
read_sdc $root/constraints/corydon_nle_func.sdc
set_propagated_clock [all_clocks]
foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
estimate_parasitics -placement
set estimated_before [worst]
puts [format "eco1 setup: worst setup at SS before, %.1f ps estimated" $estimated_before]

repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_buffering -verbose
set estimated_after [worst]
puts [format "eco1 setup: worst setup at SS after repair, %.1f ps estimated" $estimated_after]

# Legalize what the resizer added or resized, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set attached 0
dict for {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco1_fail "net $name went in the repair"
  }
  $wire attach $net
  incr attached
}
puts "eco1 setup: $attached wires attached again"

foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

set handle [open $::env(REPORT) w]
puts $handle "fill cells removed: $fill"
puts $handle "new cells free to change: [llength $free_insts], changed nets: $free_nets"
puts $handle "released nets whose new gates got a buffer of their own: $isolated"
puts $handle [format "worst setup at SS, func, before: %.1f ps estimated" $estimated_before]
puts $handle [format "worst setup at SS, func, after repair: %.1f ps estimated (margin %.0f ps)" $estimated_after $margin]
close $handle
write_db $::env(OUT_ODB)
puts "eco1 setup: wrote $::env(OUT_ODB)"
