# Timing model against flat timing

package require json
set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "compare_views: FAIL $message"
  exit 1
}

# Take the inputs from the environment
set corner [setting CORNER ""]
if {$corner ni {slow fast}} {
  fail "usage: CORNER=slow|fast \[VIEWS=dir\] \[ODB=6_final.odb\] openroad -exit -no_init scripts/compare_views.tcl"
}
set views [setting VIEWS $root/build/views]
set odb [setting ODB $root/build/flow/base/results/asap7/corydon_nle/base/6_final.odb]
set model [setting MODEL $views/corydon_nle_$corner.lib]
set spef [setting SPEF $views/corydon_nle_$corner.spef]
set sdc [setting SDC $views/corydon_nle_model.sdc]
set table_file [setting OUT $views/compare_$corner.txt]
foreach file [list $odb $model $spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Bound and output load
# The model is cut from the same timing graph, so setup and hold agree to the
# rounding of the timing reports (0.1 ps), and flow/views.tcl anchors each
# clock-to-output table to the flat delay at the port load of 5 fF. A driving
# cell left on the clock port moves every arc by about 26 ps at SS, and a
# model of the other corner by far more.
set bound_ps 1.0
set port_load_ff 5.0

# Read the model's arcs
# Keys are {pin clock type edge}. Setup and hold arcs hold one value, and
# clock-to-output arcs a table by load. The clock ports' latency arcs are
# not compared.
puts "compare_views: reading $model"
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  fail "$model is not in ps and fF"
}
if {![regexp {cell\s*\("corydon_nle"\)} $text]} {
  fail "$model has no cell corydon_nle"
}
set run unnamed
regexp {^[^\n]* of run (\S+)} $text -> run
set arcs [dict create]
set tables [dict create]
set pin_caps [dict create]
set skipped [dict create]
set pin ""
set related ""
set type ""
set table ""
set index {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value] && $pin ne ""} {
    dict set pin_caps $pin $value
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    continue
  }
  if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    continue
  }
  if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict incr skipped $type
    } elseif {$type ni {setup_rising hold_rising rising_edge}} {
      fail "$pin has a $type arc, which this check does not compare"
    }
    continue
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    set index {}
    continue
  }
  if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
    continue
  }
  if {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers] && $table ne ""} {
    set values [split [string map {" " ""} $numbers] ,]
    if {$type in {setup_rising hold_rising}} {
      if {[llength $values] != 1} {
        fail "$pin $type $table is not a scalar"
      }
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      dict set arcs [list $pin $related $type $edge] [lindex $values 0]
    } elseif {$type eq "rising_edge"} {
      if {[llength $index] != [llength $values] || ![llength $index]} {
        fail "$pin $type $table has no load index"
      }
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      dict set tables [list $pin $related $type $edge] [list $index $values]
    }
    set table ""
  }
}
if {![dict size $arcs] || ![dict size $tables]} {
  fail "no setup, hold or clock-to-output arcs in $model"
}
puts "compare_views: [dict size $arcs] setup and hold arcs, [dict size $tables] clock-to-output arcs"

# Read the libraries of the corner
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set file $library_dir/asap7sc7p5t_[format $group $flavour $corner_tag]
    if {![file readable $file]} {
      fail "missing $file"
    }
    read_liberty $file
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

# Read the routed block, its parasitics and the model's constraints
puts "compare_views: reading $odb"
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}

# Load the outputs ahead of the parasitics, because a set_load after
# read_spef leaves the changed output nets without their wires
set_load $port_load_ff [all_outputs]
read_spef $spef

set handle [open $sdc]
set constraints [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
  fail "$sdc sets a driving cell, which the model must not count"
}
set ::clock_tree_built 1
puts "compare_views: reading $sdc"
read_sdc $sdc

# Remove the derates
# write_timing_model writes delays without derates, and a top adds its own.
unset_timing_derate

# Launch every input from a clock of its own at time 0
# Each real clock gets an ideal copy with its period, so that the input's own
# delay drops out and a path's figures are those the model stores.
set clocks {}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    lappend clocks [get_name $clock]
  }
}
set clock_ports {}
foreach name $clocks {
  foreach source [get_property [get_clocks $name] sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach name $clocks {
  create_clock -name model_$name -period [get_property [get_clocks $name] period]
  set_input_delay 0 -add_delay -clock model_$name $data_inputs
  group_path -name model_$name -from [get_clocks model_$name]
  foreach other $clocks {
    if {$other ne $name} {
      set_false_path -from [get_clocks model_$name] -to [get_clocks $other]
    }
  }
}

# Report the worst path of a selection, in ps
# Setup and hold are measured as write_timing_model does: data delay against
# the capture clock's latency, plus the library check.
proc worst_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json
  set report [sta::redirect_string_end]
  if {[catch {json::json2dict $report} parsed]} {
    fail "cannot parse the report of $args: $parsed"
  }
  set found {}
  foreach check [dict get $parsed checks] {
    set source_path [dict get $check source_path]
    set data [expr {([dict get $check data_arrival_time] - [dict get [lindex $source_path 0] arrival]) * 1e12}]
    set latency {}
    if {[dict exists $check target_clock_path]} {
      set clock_path [dict get $check target_clock_path]
      set latency [expr {([dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]) * 1e12}]
    }
    lappend found [dict create \
      startpoint [dict get $check startpoint] \
      source_clock [dict get $check source_clock] \
      source_edge [dict get $check source_clock_edge] \
      endpoint [dict get $check endpoint] \
      data $data latency $latency \
      arrival [expr {[dict get $check data_arrival_time] * 1e12}] \
      margin [expr {[dict get $check margin] * 1e12}]]
  }
  return $found
}

# Measure every input against every clock
puts "compare_views: measuring [llength $data_inputs] inputs"
set flat [dict create]
set count 0
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[incr count] % 50 == 0} {
    puts "compare_views: $count inputs measured"
  }
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {type delay} {setup_rising max hold_rising min} {
        set paths [worst_path -${edge}_from $port -path_delay $delay -path_group model_$clock]
        foreach path $paths {
          if {[dict get $path latency] eq {}} {
            fail "$name: path to [dict get $path endpoint] has no capture clock"
          }
          set figure [expr {$type eq "setup_rising"
            ? [dict get $path data] - [dict get $path latency] + [dict get $path margin]
            : [dict get $path latency] - [dict get $path data] + [dict get $path margin]}]
          dict set flat [list $name $clock $type $edge] [list $figure [dict get $path endpoint]]
        }
      }
    }
  }
}

# Measure every output from its launching clock
puts "compare_views: measuring [llength [all_outputs]] outputs"
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach path [worst_path -${edge}_to $port -path_delay max] {
      set clock [dict get $path source_clock]
      if {[llength [get_ports -quiet [dict get $path startpoint]]]} {
        fail "$name is reached from the input [dict get $path startpoint], which this check does not compare"
      }
      if {[dict get $path source_edge] ne "rise"} {
        fail "$name is launched by the falling edge of $clock, which this check does not compare"
      }
      set key [list $name $clock rising_edge $edge]
      set figure [dict get $path arrival]
      if {![dict exists $flat $key] || $figure > [lindex [dict get $flat $key] 0]} {
        dict set flat $key [list $figure [dict get $path endpoint]]
      }
    }
  }
}

# Read each clock-to-output table at the port load plus the pin's own
# capacitance, as a top's timing will, interpolating linearly
proc table_value {index values load} {
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
dict for {key table} $tables {
  set pin [lindex $key 0]
  if {![dict exists $pin_caps $pin]} {
    fail "$pin has no capacitance in $model"
  }
  lassign $table index values
  if {[llength $index] < 2} {
    fail "$pin has a table of one point in $model"
  }
  dict set arcs $key [table_value $index $values [expr {$port_load_ff + [dict get $pin_caps $pin]}]]
}

# Compare
set rows {}
set misses 0
set worst 0.0
foreach key [lsort -unique [concat [dict keys $arcs] [dict keys $flat]]] {
  lassign $key pin clock type edge
  set model_value -
  set flat_value -
  set endpoint -
  set note ""
  if {[dict exists $arcs $key]} {
    set model_value [dict get $arcs $key]
  }
  if {[dict exists $flat $key]} {
    lassign [dict get $flat $key] flat_value endpoint
  }
  if {$model_value eq "-"} {
    set note MISSING
    incr misses
  } elseif {$flat_value eq "-"} {
    set note NO-PATH
    incr misses
  } else {
    set difference [expr {$model_value - $flat_value}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $bound_ps} {
      set note BEYOND
      incr misses
    }
  }
  foreach name {model_value flat_value} {
    if {[set $name] ne "-"} {
      set $name [format %.3f [set $name]]
    }
  }
  lappend rows [list $pin $clock $type $edge $model_value $flat_value $note $endpoint]
}

# Write the table
set handle [open $table_file w]
puts $handle "# Written by scripts/compare_views.tcl for run $run from [file tail $model] and [file tail $odb]"
puts $handle [format "# Corner %s, ps, outputs at %.1f fF plus the pin's capacitance, no derates, bound %.1f ps" \
  $corner $port_load_ff $bound_ps]
puts $handle "# BEYOND: over the bound, MISSING: no arc in the model, NO-PATH: no flat path for the arc"
puts $handle [format "%-16s %-8s %-12s %-4s %10s %10s %10s  %-7s %s" \
  pin clock arc edge model flat difference note "flat endpoint"]
foreach row $rows {
  lassign $row pin clock type edge model_value flat_value note endpoint
  set difference -
  if {$model_value ne "-" && $flat_value ne "-"} {
    set difference [format %.3f [expr {$model_value - $flat_value}]]
  }
  puts $handle [format "%-16s %-8s %-12s %-4s %10s %10s %10s  %-7s %s" $pin $clock $type $edge \
    $model_value $flat_value $difference $note $endpoint]
}
close $handle
puts "compare_views: wrote $table_file"

# Report
dict for {type count} $skipped {
  puts "compare_views: $count $type arcs not compared"
}
foreach row $rows {
  lassign $row pin clock type edge model_value flat_value note
  if {$note ne ""} {
    puts "compare_views: $pin $clock $type $edge model $model_value flat $flat_value $note"
  }
}
puts [format "compare_views: %d arcs, largest difference %.3f ps, %d misses" [llength $rows] $worst $misses]
if {$misses} {
  fail "$misses of [llength $rows] arcs missing or beyond $bound_ps ps"
}
puts "compare_views: PASS"
exit 0
