# Clock tree report

# usage: [ODB=file] [SDC="files"] [LIBERTY="files"] [SKIP_PORTS="ports"] [PORT_ROWS=n] \
#          openroad -exit -no_init scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_report: ERROR $message"
  exit 1
}

proc ps {value} {
  return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Read the database
set odb_file [setting ODB $root/build/flow/base/results/asap7/corydon_nle/base/4_cts.odb]
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$odb_file holds no design"
}
puts "clock_report: database $odb_file"

# Find the macros and the threshold flavours in use
set masters {}
foreach instance [$block getInsts] {
  dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
set macros {}
set flavours {}
dict for {name master} $masters {
  if {[$master isBlock]} {
    lappend macros $name
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend flavours [dict get {R RVT L LVT SL SLVT} $flavour]
  }
}
set flavours [lsort -unique $flavours]

# Read the slow corner
set liberty_files [setting LIBERTY {}]
if {$liberty_files eq {}} {
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour $flavours {
    foreach file [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
      if {![string match *FAKE* $file]} {
        lappend liberty_files $file
      }
    }
  }
  foreach macro $macros {
    if {[file exists $liberty_dir/$macro.lib]} {
      lappend liberty_files $liberty_dir/$macro.lib
    }
  }
}
if {$liberty_files eq {}} {
  fail "no slow-corner Liberty found for the flavours '$flavours'"
}
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
puts "clock_report: [llength $liberty_files] Liberty files, flavours [join $flavours {, }], [llength $macros] macro types"

# Read the constraints
foreach file [setting SDC $root/constraints/corydon_nle_func.sdc] {
  if {[catch {read_sdc $file} message]} {
    fail "cannot read $file: $message"
  }
  puts "clock_report: constraints $file"
}

# Remove the derates so that the figures are the tree's own delays at the
# slow corner, with parasitics estimated from placement.
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Collect the macro clock pins
set macro_cells {}
foreach macro $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend macro_cells [get_full_name $cell]
  }
}
set macro_clock_pins {}
foreach cell_name $macro_cells {
  foreach pin [get_pins -of_objects [get_cells $cell_name]] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}

proc pin_arrival {pin} {
  return [ps [get_property $pin arrival_max_rise]]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# A sink sits behind a built tree when its net is driven by a buffer or an inverter
proc tree_driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -quiet */[get_property $cell ref_name]]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      return 1
    }
  }
  return 0
}

# Measure each clock
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}

set clock_ports {}
set summary {}
set total_sinks 0
foreach clock $clocks {
  set name [get_name $clock]
  set period [ps [get_property $clock period]]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }

  set register_arrivals {}
  set macro_arrivals {}
  set tree_sinks 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $macro_cells $cell_name] < 0} {
      lappend register_arrivals [pin_arrival $pin]
      incr tree_sinks [tree_driven $pin]
    }
  }
  foreach pin $macro_clock_pins {
    if {[lsearch -exact [clock_names $pin] $name] >= 0} {
      lappend macro_arrivals [pin_arrival $pin]
      incr tree_sinks [tree_driven $pin]
    }
  }

  set all_arrivals [concat $register_arrivals $macro_arrivals]
  if {[llength $all_arrivals] == 0} {
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    fail "clock $name reaches no register or macro clock pin"
  }
  if {$tree_sinks == 0} {
    fail "clock $name has no clock tree in $odb_file (no sink is driven by a buffer or inverter)"
  }
  incr total_sinks [llength $all_arrivals]

  set tree_mean [mean $all_arrivals]
  set row [list $name $period [llength $register_arrivals] [llength $macro_arrivals] \
             [tcl::mathfunc::min {*}$all_arrivals] $tree_mean [tcl::mathfunc::max {*}$all_arrivals]]
  if {[llength $register_arrivals] > 0} {
    lappend row [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
  } else {
    lappend row {}
  }
  if {[llength $macro_arrivals] > 0} {
    lappend row [tcl::mathfunc::min {*}$macro_arrivals] [mean $macro_arrivals] \
      [tcl::mathfunc::max {*}$macro_arrivals] \
      [expr {[tcl::mathfunc::max {*}$macro_arrivals] - [tcl::mathfunc::min {*}$macro_arrivals]}]
  } else {
    lappend row {} {} {} {}
  }
  lappend summary $row
  dict set tree_means $name $tree_mean
  dict set periods $name $period
}
if {$total_sinks == 0} {
  fail "no clock pins found"
}

proc column {value} {
  if {$value eq {}} {
    return [format %8s -]
  }
  return [format %8.1f $value]
}

# Print the tree table
puts ""
puts "Clock tree at the slow corner (ps, rising edge, derates removed)"
puts [format "%-10s %8s %6s %6s %8s %8s %8s %8s %8s %8s %8s %8s" \
        clock period regs macro "ins min" "ins mean" "ins max" "reg skew" \
        "mac min" "mac mean" "mac max" "mac skew"]
foreach row $summary {
  lassign $row name period registers macro_pins minimum average maximum skew \
    macro_minimum macro_mean macro_maximum macro_skew
  puts [format "%-10s %8.1f %6d %6d %s %s %s %s %s %s %s %s" $name $period $registers $macro_pins \
          [column $minimum] [column $average] [column $maximum] [column $skew] \
          [column $macro_minimum] [column $macro_mean] [column $macro_maximum] [column $macro_skew]]
}

# Find the port registers
# scan_en is static in functional operation and reaches every scan flip-flop,
# so it is left out by default.
set skip_ports [concat $clock_ports [setting SKIP_PORTS scan_en]]
set port_registers {}

proc add_port_register {clock_pin port} {
  upvar port_registers port_registers
  set key [get_full_name $clock_pin]
  if {[dict exists $port_registers $key]} {
    dict with port_registers $key {
      if {[lsearch -exact $ports $port] < 0} {
        lappend ports $port
      }
    }
  } else {
    dict set port_registers $key [dict create pin $clock_pin ports [list $port]]
  }
}

# Follow each input to its first flip-flop or macro
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[lsearch -exact $skip_ports $port_name] >= 0} {
    continue
  }
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    if {[lsearch -exact $macro_cells [get_full_name $cell]] >= 0} {
      foreach edge [get_timing_edges -to $endpoint] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_clock]} {
          add_port_register $from $port_name
        }
      }
    } else {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          add_port_register $pin $port_name
        }
      }
    }
  }
}

# Follow each output back to its last flip-flop or macro
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  if {[lsearch -exact $skip_ports $port_name] >= 0} {
    continue
  }
  foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $startpoint is_port] && [get_property $startpoint is_clock]} {
      add_port_register $startpoint $port_name
    }
  }
}

# Print the port registers of each clock, largest offset first
# Every flagged register is printed, and the others up to PORT_ROWS (0 for all).
set row_count [setting PORT_ROWS 20]
set limit_fraction 0.05
set limit_ps 30.0
foreach row $summary {
  set name [lindex $row 0]
  set tree_mean [dict get $tree_means $name]
  set limit [expr {max($limit_fraction * [dict get $periods $name], $limit_ps)}]
  set rows {}
  dict for {key entry} $port_registers {
    set pin [dict get $entry pin]
    if {[lsearch -exact [clock_names $pin] $name] < 0} {
      continue
    }
    set ports [dict get $entry ports]
    set label [lindex $ports 0]
    if {[llength $ports] > 1} {
      append label " +[expr {[llength $ports] - 1}]"
    }
    set arrival [pin_arrival $pin]
    lappend rows [list $key $label $arrival [expr {$arrival - $tree_mean}]]
  }
  set rows [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
  }}} $rows]

  puts ""
  puts [format "Port registers of %s: %d, mean arrival %.1f ps, flagged beyond %.1f ps (the larger of 5%% of the period and 30 ps)" \
          $name [llength $rows] $tree_mean $limit]
  if {[llength $rows] == 0} {
    continue
  }
  puts [format "%-56s %-20s %8s %8s %s" "clock pin" port arrival offset flag]
  set flagged 0
  set shown 0
  foreach entry $rows {
    lassign $entry key label arrival offset
    set flag ""
    if {abs($offset) > $limit} {
      set flag BEYOND
      incr flagged
    }
    if {$flag ne "" || $row_count == 0 || $shown < $row_count} {
      puts [format "%-56s %-20s %8.1f %+8.1f %s" $key $label $arrival $offset $flag]
      incr shown
    }
  }
  set worst [expr {abs([lindex $rows 0 3])}]
  puts [format "%s: %d of %d port registers shown, largest offset %.1f ps, %d beyond %.1f ps" \
          $name $shown [llength $rows] $worst $flagged $limit]
}
