# ECO 1 stage 2: placement of the new cells

source [file join [file dirname [info script]] common.tcl]
eco1_require IN_ODB PATCH_TCL OUT_ODB REPORT

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Take out the fill, so the new cells find free sites
remove_fillers

# Lock every released cell
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "NONE"} {
    lappend new_cells $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco1 place: [llength $new_cells] new cells, [llength $locked] released cells locked"

# Start each new cell at the mean of the cells it connects to
# A few passes let the cells of a cone pull on each other.
set guess [dict create]
foreach inst $new_cells {
  dict set guess [$inst getName] ""
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $guess [$neighbour getName]]} {
          set point [dict get $guess [$neighbour getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [center $neighbour]
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set guess [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  set point [dict get $guess [$inst getName]]
  if {$point eq ""} {
    eco1_fail "new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
detailed_placement
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst 0
foreach inst $new_cells {
  set shift [distance [dict get $guess [$inst getName]] [list {*}[$inst getLocation]]]
  if {$shift > $worst} {
    set worst $shift
  }
}
puts [format "eco1 place: new cells legalized, largest shift %.1f um" [expr {double($worst) / $dbu}]]

# Clock each new register from the gate of the register nearest to it
# The peers are the released registers of its own module and clock, so the
# register joins a leaf of an existing tree and no gate or tree is added.
source $::env(PATCH_TCL)
set report [open $::env(REPORT) w]
set taken {}
foreach entry $eco1_new_flops {
  lassign $entry name master peers
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} {
    eco1_fail "new register $name is not in the database"
  }
  set here [center $flop]
  set nearest ""
  set best 0
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL"} {
      continue
    }
    set span [distance $here [center $peer]]
    if {$nearest eq "" || $span < $best} {
      set nearest $peer
      set best $span
    }
  }
  if {$nearest eq ""} {
    eco1_fail "no peer of $name is in the database"
  }
  foreach pin {CLK SE} {
    set iterm [$flop findITerm $pin]
    $iterm disconnect
    $iterm connect [[$nearest findITerm $pin] getNet]
  }

  # Link it into the chain after the nearest register of its clock net
  # Take a link between two scan flip-flops, so no lockup latch or chain end
  # is split, and each link once.
  set clock_net [[$flop findITerm CLK] getNet]
  set link ""
  set best 0
  foreach sink [$clock_net getITerms] {
    set previous [$sink getInst]
    if {$previous eq $flop || ![string match SDFH* [[$previous getMaster] getName]]} {
      continue
    }
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL" || [lsearch -exact $taken [$output getName]] >= 0} {
      continue
    }
    set next ""
    foreach other [$output getITerms] {
      if {[[$other getMTerm] getName] eq "SI" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
        set next $other
      }
    }
    if {$next eq ""} {
      continue
    }
    set span [distance $here [center $previous]]
    if {$link eq "" || $span < $best} {
      set link [list $previous $next]
      set best $span
    }
  }
  if {$link eq ""} {
    eco1_fail "no scan link on the clock net of $name"
  }
  lassign $link previous next
  set output [[$previous findITerm QN] getNet]
  lappend taken [$output getName]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $output
  puts $report [format "%s clock %s from %s, scan after %s before %s, %.1f um from its link" \
    $name [$clock_net getName] [$nearest getName] [$previous getName] [[$next getInst] getName] \
    [expr {double($best) / $dbu}]]
}
close $report

check_placement
write_db $::env(OUT_ODB)
puts "eco1 place: wrote $::env(OUT_ODB)"
