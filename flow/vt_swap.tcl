# Threshold-voltage swaps for setup and hold

# The SLVT twin of an LVT cell has the same footprint and pins, so a swap
# keeps placement and wires. Clock-tree cells, clock gates and the flow's
# hold buffers keep LVT, and so do the instances named in ::vt_frozen.
proc vt_twin {master_name from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  return $twin
}

# The database instance of a timing pin, or NULL for a port
proc vt_pin_inst {block pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}
      || [catch {$iterm getInst} inst]} {
    return NULL
  }
  return $inst
}

proc vt_swappable {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  if {[info exists ::vt_frozen] && [dict exists $::vt_frozen $name]} {
    return 0
  }
  if {[regexp {^(hold|clkbuf_|clkload|cts_|ICG)} $name]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {_ASAP7_75t_L$} [$master getName]]} {
    return 0
  }
  # Cells that drive a clock net belong to the tree
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {[regexp {^ICG} [$master getName]]} {
    return 0
  }
  return 1
}

# Swap every LVT cell on the clk paths below the target, until none is left
proc vt_swap_setup {target_ps {max_rounds 20} {paths_per_round 5000}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $paths_per_round \
      -endpoint_path_count 1 -slack_max [expr {$target_ps}] -sort_by_slack]
    set candidates [dict create]
    set failing 0
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      if {$clock eq "" || [get_name $clock] ne "clk"} {
        continue
      }
      incr failing
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [vt_pin_inst $block $pin]
        if {$inst ne "NULL" && [vt_swappable $inst]} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    puts [format "vt_swap: round %d, %d clk endpoints below %.1f ps, worst %.1f ps, %d LVT cells on their paths" \
      $round $failing $target_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] [dict size $candidates]]
    if {$failing == 0 || [dict size $candidates] == 0} {
      break
    }
    dict for {name inst} $candidates {
      set twin [vt_twin [[$inst getMaster] getName] L SL]
      set lib_cell [get_lib_cells -quiet */$twin]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell [get_cells $name] $lib_cell
      lappend swapped $name
    }
  }
  return $swapped
}

# Swap back the given instances on hold paths below the target

proc vt_restore_hold {names target_ps} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set paths [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max [expr {$target_ps}]]
  set restored {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [vt_pin_inst $block $pin]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $wanted $name]} {
        set twin [vt_twin [[$inst getMaster] getName] SL L]
        if {$twin ne ""} {
          replace_cell [get_cells $name] [get_lib_cells */$twin]
          lappend restored $name
        }
        dict unset wanted $name
      }
    }
  }
  return $restored
}
