# ECO 1 route, step 2: detailed route of the changed nets alone

# Runs under the flow's environment (make ... run) for the platform's LEF
# files, in a session of its own read from the held DEF of
# route_prepare.tcl: every released wire there is regular wiring without a
# guide, and the nets of the guide file are routed against it. (Read from
# the database instead, the router stopped with signal 11 in
# dbITerm::setAccessPoint, run r17.)
#
# Writes ECO_DETAIL_ODB and ECO_RELEASE_MORE, the nets that the violations
# left after ECO_END_ITER passes touch (routed or held), empty when the
# route is clean; route.sh routes those nets again on this route. When the
# router stops at a held pin it cannot reach (DRT-1231), it writes no
# database, and ECO_RELEASE_MORE names that pin's net, which route.sh adds
# to the nets of the round and routes again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(CORYDON_FLOW) eco1 common.tcl]
eco1_require ECO_HELD_DEF ECO_HELD_GUIDE ECO_ROUTED_NETS ECO_DETAIL_ODB ECO_RELEASE_MORE ECO_DRC_REPORT \
  ECO_END_ITER ROUTE_LOG

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_HELD_GUIDE)
set block [ord::get_db_block]

set routed [dict create]
set handle [open $::env(ECO_ROUTED_NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $handle

# Held nets are judged by the LEF's spacing, as sign-off judges them
# The released clock nets carry the tree's non-default rules (CTS_NDR_*,
# double spacing). Read with them, the router found 454 violations between
# held clock wires and the rails at clock-gate pins in the released wiring
# (run r23), which sign-off, holding such nets to the LEF's spacing, does
# not count; every pass then routed again the windows around them, which
# took most of a round's time and changed released clock wires. In this
# session alone (its database only lends its wires to route.sh) the held
# nets lose their rule; a routed net keeps its own.
set held_ndr 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $routed [$net getName]]} {
    $net setNonDefaultRule NULL
    incr held_ndr
  }
}
puts "eco1 route: $held_ndr held nets with a non-default rule routed against at the LEF's spacing"

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_END_ITER)]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
file delete -force $::env(ECO_DRC_REPORT) $::env(ECO_RELEASE_MORE) $::env(ECO_DETAIL_ODB)

# The nets of a violation report
# Each violation gives its type, its sources (net:NAME, inst:NAME) and its
# box. A violation counts when a routed net is among its sources; then each
# of its signal nets is routed again (the supply nets keep their wires).
# Two kinds are left as they are:
# - a violation between held wires, supplies and cells alone, which was in
#   the released layout: the router reads the clock nets' non-default
#   spacing against the rails at the clock gates' pins there (run r23, 454
#   of 458 violations of the first round);
# - a metal spacing violation of a net with a non-default rule whose gap,
#   the narrow side of its box, is at least the layer's LEF spacing: the
#   clock nets' rules ask more than the LEF, and sign-off holds such nets
#   to the LEF's spacing (its routing check says so in a note).
proc nets_in_report {file routed} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set held_only 0
  set ndr_only 0
  set nets [dict create]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set type ""
  set sources ""
  foreach line $lines {
    if {[regexp {violation type:\s*(.*)$} $line -> found]} {
      set type [string trim $found]
      set sources ""
      continue
    }
    if {[string match "*srcs:*" $line]} {
      set sources $line
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
           -> x0 y0 x1 y1 layer_name]} {
      continue
    }
    if {$sources eq ""} {
      eco1_fail "violation report $file: a box without sources: $line"
    }
    set names {}
    set ours 0
    set ndr 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        eco1_fail "violation report names net $name, which is not in the database"
      }
      if {[dict exists $routed $name]} {
        set ours 1
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        set ndr 1
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend names $name
      }
    }
    set sources ""
    if {!$ours} {
      incr held_only
      continue
    }
    if {$type eq "Metal Spacing" && $ndr} {
      set layer [$tech findLayer $layer_name]
      set gap [expr {min(abs($x1 - $x0), abs($y1 - $y0)) * $units}]
      if {$layer ne "NULL" && $gap >= [$layer getSpacing] - 0.5} {
        incr ndr_only
        continue
      }
    }
    incr count
    foreach name $names {
      dict set nets $name 1
    }
  }
  return [list $count [dict keys $nets] $held_only $ndr_only]
}

if {[catch {detailed_route {*}$route_args} message]} {
  # The error names the pin in the log alone, so the last one there is taken.
  set pin_name ""
  set handle [open $::env(ROUTE_LOG)]
  foreach line [split [read $handle] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $handle
  if {$pin_name eq ""} {
    eco1_fail "detailed route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The log may give the name with its brackets escaped or not.
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    eco1_fail "detailed route stopped at $pin_name, which is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [dict exists $routed [$net getName]]} {
    eco1_fail "detailed route stopped at $pin_name, a pin of a net that was routed: $message"
  }
  set handle [open $::env(ECO_RELEASE_MORE) w]
  puts $handle [$net getName]
  close $handle
  puts "eco1 route: stopped at $pin_name (DRT-1231), net [$net getName] to be routed again"
  exit 0
}

if {![file exists $::env(ECO_DRC_REPORT)]} {
  eco1_fail "the router wrote no violation report $::env(ECO_DRC_REPORT)"
}
lassign [nets_in_report $::env(ECO_DRC_REPORT) $routed] count nets held_only ndr_only
puts "eco1 route: $held_only violations between held wires, supplies and cells alone, and $ndr_only of\
  a non-default rule at the LEF's spacing or more, left as they are"
if {$count > 0} {
  # The route is kept, and route.sh routes the nets of the violations again
  # in a round of their own on it (ECO_ONLY).
  if {[llength $nets] == 0} {
    eco1_fail "$count routing violations left on the supply nets alone"
  }
  set held 0
  foreach name $nets {
    if {![dict exists $routed $name]} {
      incr held
    }
  }
  set handle [open $::env(ECO_RELEASE_MORE) w]
  puts $handle [join [lsort $nets] "\n"]
  close $handle
  write_db $::env(ECO_DETAIL_ODB)
  puts "eco1 route: $count routing violations left on [llength $nets] nets ($held held), to be routed again"
  exit 0
}

# Every net to route must have a wire now
set unrouted 0
dict for {name -} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "eco1 route: net $name has no wire"
  }
}
if {$unrouted > 0} {
  eco1_fail "$unrouted nets left without a wire"
}
set handle [open $::env(ECO_RELEASE_MORE) w]
close $handle
puts "eco1 route: [dict size $routed] nets routed, 0 routing violations"
write_db $::env(ECO_DETAIL_ODB)
