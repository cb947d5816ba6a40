# ECO 1 route, step 1: global route and the held layout

# Runs under the flow's environment (make ... run), so that the platform's
# layers and rules are those of the release.
#
# Writes three files:
# - ECO_GRT_ODB: the input database with the wires of the nets to route
#   taken off and the block routed globally again; every other wire is
#   the released one, untouched.
# - ECO_HELD_DEF and ECO_HELD_GUIDE: a copy for the detailed route in a
#   session of its own, in which every other signal net keeps its wire and
#   has no guide, so that the router routes the nets given against the
#   released wires with every rule of the layers.
# ECO_ROUTED_NETS lists the nets to route, one a line.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(CORYDON_FLOW) eco1 common.tcl]
eco1_require ECO_IN_ODB ECO_SDC START_DUMP ECO_RELEASE ECO_GRT_ODB ECO_HELD_DEF ECO_HELD_GUIDE ECO_ROUTED_NETS \
  ROUTE_REPORT
set ::clock_tree_built 1
load_design [file tail $::env(ECO_IN_ODB)] [file tail $::env(ECO_SDC)]
set block [ord::get_db_block]

# A later round (ECO_ONLY=1, see route.sh) routes again only the nets that
# the last round left in violations, on that round's routed database; the
# first round finds the nets to route from the reference netlist.
set only [expr {[info exists ::env(ECO_ONLY)] && $::env(ECO_ONLY) eq "1"}]
if {$only} {
  set route_names [dict create]
  set changed 0
  set cell_nets 0
  set crossing 0
  set new_insts {}
  set released 0
  set handle [open $::env(ECO_RELEASE)]
  foreach name [split [read $handle] "\n"] {
    if {$name eq "" || [dict exists $route_names $name]} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      eco1_fail "net $name of $::env(ECO_RELEASE) is not in the database"
    }
    dict set route_names $name released
    incr released
  }
  close $handle
  puts "eco1 route: $released nets of the last round's violations routed again"
} else {
  # Read the connections of every net and the cells at the start
  set start [dict create]
  set start_insts [dict create]
  set handle [open $::env(START_DUMP)]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "inst"} {
      continue
    }
    set name [lindex $line 1]
    dict set start_insts $name [list [lindex $line 2] [lindex $line 3] [lindex $line 4]]
    foreach {pin net} [lindex $line 6] {
      dict lappend start $net "$name/$pin"
    }
  }
  close $handle

  # Nets whose pins changed, and the new, moved or resized cells
  set route_names [dict create]
  set changed 0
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
      dict set route_names $name changed
      incr changed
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

  # The nets of a new, moved or resized cell are routed again too, since its
  # pins are not where the old wires end.
  set cell_nets 0
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $route_names [$net getName]]} {
        continue
      }
      dict set route_names [$net getName] cell
      incr cell_nets
    }
  }

  # Released nets that an earlier detailed route of this stage could not keep
  # (see route.sh): each is routed again with the changed nets.
  set released 0
  set handle [open $::env(ECO_RELEASE)]
  foreach name [split [read $handle] "\n"] {
    if {$name eq "" || [dict exists $route_names $name]} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      eco1_fail "net $name of $::env(ECO_RELEASE) is not in the database"
    }
    dict set route_names $name released
    incr released
  }
  close $handle
  puts "eco1 route: $changed nets with changed pins, $cell_nets more nets of new, moved or resized cells,\
    $released released nets routed again, [llength $new_insts] new, moved or resized cells"

  # Held nets whose wires cross a new, moved or resized cell are routed again
  # too. Such a cell stands on sites that the released wires pass over, and
  # the router takes both a held wire and a cell's own shapes as fixed, so it
  # reports no short between them (run r22: 79 shorts with cells and about
  # 250 spacing misses next to new cells, all counted 0 by the router). A
  # wire or via on M1 or M2 within 0.1 um of the cell's outline counts.
  set units [$block getDbUnitsPerMicron]
  set margin [expr {$units / 10}]
  set bin [expr {2 * $units}]
  set bins [dict create]
  set boxes {}
  foreach inst $new_insts {
    set bbox [$inst getBBox]
    set box [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
    set index [llength $boxes]
    lappend boxes $box
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $index
      }
    }
  }
  set crossing 0
  set cross_iterator [odb::dbWirePathItr]
  set cross_path [odb::dbWirePath]
  set cross_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $route_names [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $cross_iterator begin $wire
    while {!$hit && [$cross_iterator getNextPath $cross_path]} {
      while {!$hit && [$cross_iterator getNextShape $cross_shape]} {
        set shape [odb::dbWirePathShape_shape_get $cross_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > 2} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach index [dict get $bins "$bx,$by"] {
              lassign [lindex $boxes $index] x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set route_names [$net getName] crossing
      incr crossing
    }
  }
  puts "eco1 route: $crossing held nets cross a new, moved or resized cell and are routed again"
}

# Global route
# The wires of the nets to route are taken off, and the whole block is
# routed globally, so that every net to route gets a guide that counts
# the held wires' demand. (The incremental global route gave none to nets
# whose pins changed in an earlier session, run r22.)
dict for {name kind} $route_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion
orfs_write_db $::env(ECO_GRT_ODB)

set handle [open $::env(ECO_ROUTED_NETS) w]
foreach name [lsort [dict keys $route_names]] {
  puts $handle $name
}
close $handle

# Guides of the nets to route, taken from the router's guides of every net
set all_guides $::env(ECO_HELD_GUIDE).all
write_guides $all_guides
set handle [open $all_guides]
set out [open $::env(ECO_HELD_GUIDE) w]
set guides 0
set keep 0
set with_guide [dict create]
while {[gets $handle line] >= 0} {
  if {$line eq "("} {
    if {$keep} {
      puts $out $line
    }
    continue
  }
  if {$line eq ")"} {
    if {$keep} {
      puts $out $line
    }
    set keep 0
    continue
  }
  if {[llength $line] == 1} {
    set keep [dict exists $route_names $line]
    if {$keep} {
      puts $out $line
      dict set with_guide $line 1
      incr guides
    }
    continue
  }
  if {$keep} {
    puts $out $line
  }
}
close $handle
close $out
file delete $all_guides

dict for {name kind} $route_names {
  if {![dict exists $with_guide $name]} {
    set net [$block findNet $name]
    # A net of a single pin, such as a spare's unused output, has no route.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      eco1_fail "net $name has [llength [$net getITerms]] pins and no global route"
    }
  }
}
puts "eco1 route: $guides nets with a global route"

# Every other signal net is held: it keeps its wire as regular wiring and
# gets no guide, so that the router routes the listed nets against it with
# every rule of the layer. (Held as special wiring, run r22 and the first
# route of run r23, the router kept every held wire but applied neither
# corner spacing nor end-of-line keep-out to it: 682 corner-spacing and 146
# end-of-line misses between routed and held wires at sign-off, all counted
# 0 by the router.) The router may move a held wire next to a routed one
# when it repairs a violation; wire_copy.py copies such wires too.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $route_names [$net getName]]} {
    continue
  }
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    incr held
  }
}
puts "eco1 route: [dict size $route_names] nets to route, $held nets held with their wires"
write_def $::env(ECO_HELD_DEF)

set handle [open $::env(ROUTE_REPORT) w]
puts $handle "nets with changed pins: $changed"
puts $handle "other nets of new, moved or resized cells: $cell_nets"
puts $handle "released nets routed again: $released"
puts $handle "held nets crossing a new, moved or resized cell: $crossing"
puts $handle "new, moved or resized cells: [llength $new_insts]"
puts $handle "nets held: $held"
close $handle
