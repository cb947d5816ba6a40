# ECO 1 timing session, one corner and one mode

source [file join [file dirname [info script]] common.tcl]
eco1_require ODB CORNER MODE ACTION OUT FLOW_HOME
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set root [file dirname $flow_dir]

eco1_read_libraries $::env(CORNER)
read_db $::env(ODB)
set block [ord::get_db_block]

# Read the constraints as sign-off does
# Nets that the ECO added or changed have no extracted wires before the
# ECO's own route, so they are timed without wire load.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
# PRE_SDC lists the files that set the grade's and the release's globals
if {[info exists ::env(PRE_SDC)]} {
  foreach file $::env(PRE_SDC) {
    read_sdc $file
  }
}
read_sdc $root/constraints/corydon_nle_$::env(MODE).sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco1 timing: %s %s setup %.1f ps, hold %.1f ps" $::env(CORNER) $::env(MODE) $setup $hold]
set handle [open $::env(OUT) w]
puts $handle [format "worst %s %s %.2f %.2f" $::env(CORNER) $::env(MODE) $setup $hold]

# List the hold paths below the target, each with its pins
if {$::env(ACTION) eq "hold"} {
  eco1_require HOLD_TARGET_PS
  set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_TARGET_PS) \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $paths {
    # Keep the data pins, from the endpoint back to the launching output
    set data {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      lappend data [list $name [$pin is_load]]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set cell [get_cells -of_objects [get_pins $name]]
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fake)} [get_property $cell ref_name]]} {
          break
        }
      } elseif {[$pin is_top_level_port]} {
        break
      }
    }
    puts $handle [list path [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end source_clk_latency]] [sta::time_sta_ui [$path_end target_clk_delay]] $data]
  }
  puts "eco1 timing: [llength $paths] hold paths below $::env(HOLD_TARGET_PS) ps"
}

# Print the worst path from a port, with the clock paths expanded
if {$::env(ACTION) eq "path"} {
  eco1_require FROM
  close $handle
  report_checks -from [get_ports $::env(FROM)] -path_delay max -format full_clock_expanded \
    -fields {input_pin} -digits 1 -no_line_splits >> $::env(OUT)
  set handle [open $::env(OUT) a]
}

# Give the worst setup slack through each listed pin
if {$::env(ACTION) eq "setup"} {
  eco1_require PINS
  set input [open $::env(PINS)]
  foreach name [split [read $input] "\n"] {
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      eco1_fail "no pin $name"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      set slack 1e6
    }
    puts $handle [list pin $name $slack]
  }
  close $input
}
close $handle
