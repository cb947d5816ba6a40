# Hand-off views of the routed block

proc fail {message} {
  puts stderr "views: FAIL $message"
  exit 1
}

# Take the inputs from the environment
# A session writes either one corner's views (CORNER) or one mode's
# constraints (MODE). Each corner has a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output delays.
foreach name {ODB SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
if {[info exists ::env(CORNER)] == [info exists ::env(MODE)]} {
  fail "set CORNER (slow, fast) or MODE (func, shift)"
}
set odb $::env(ODB)
set out $::env(OUT)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
file mkdir $out

# Read the libraries of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed database
puts "views: reading $odb at the $corner corner"
if {![file readable $odb] || [catch {read_db $odb} message]} {
  fail "cannot read $odb"
}

# Read the parasitics
# The kit's extraction rules hold one process corner, so the flow's SPEF file
# is copied in under both corners' names.
set spef $out/corydon_nle_$corner.spef
if {![file readable $spef]} {
  fail "missing $spef"
}
read_spef $spef

# Write one mode's constraints as sign-off reads them
# SIGNOFF_MODE holds scan_en at the mode's value. The port delays are placed
# by the clock arrivals of the slow corner.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach file $::env(SDC) {
    read_sdc $file
  }
  write_sdc -no_timestamp $out/corydon_nle_$mode.sdc
  puts "views: wrote the $mode constraints to $out/corydon_nle_$mode.sdc"
  exit 0
}

# Derive the model's constraints from the functional ones
# write_timing_model counts the clock port's driving cell into every arc
# (26 ps at SS on run r04), so the model is written without input drivers.
# scan_en stays free, so the model also holds the scan arcs.
set lines {}
set dropped 0
foreach file $::env(SDC) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      lappend lines $line
    }
  }
  close $handle
}
set constraints [join $lines \n]
if {[regexp {set_driving_cell|set_drive\M|set_input_transition} $constraints]} {
  fail "$::env(SDC) sets an input driver in a form that this script does not remove"
}
set model_sdc $out/corydon_nle_model.sdc
set handle [open $model_sdc w]
puts $handle "# Written by flow/views.tcl from [join [lmap file $::env(SDC) {file tail $file}] {, }] without its $dropped set_driving_cell lines"
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

# Measure the flat clock-to-output delays at the port load
# The model's figures carry no derates, so neither do these. They are taken
# before the model is written, which leaves the output nets' parasitics
# changed in the session.
unset_timing_derate
set flat [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property [get_property $path startpoint] is_port]} {
        continue
      }
      set key [list $name [get_name [get_property $path startpoint_clock]] $edge]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {![dict exists $flat $key] || $arrival > [dict get $flat $key]} {
        dict set flat $key $arrival
      }
    }
  }
  dict set port_loads $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

# Write the timing model
set liberty $out/corydon_nle_$corner.lib
write_timing_model -library_name corydon_nle_$corner -cell_name corydon_nle $liberty.raw

# Shift each clock-to-output table to the flat delay
# write_timing_model takes the output driver's delay at the wire load alone,
# but starts from an arrival that already holds the port load, so its tables
# came out 10 to 15 ps late at SS and 5 to 7 ps at FF on run r04. Each table
# is moved by a constant, so that it gives the flat delay at the port load
# plus the pin's capacitance (the load that a top's timing will see), and
# keeps the driver's slope.
proc table_value {index values load} {
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set handle [open $liberty.raw]
set text [read $handle]
close $handle
set result {}
set pin ""
set related ""
set type ""
set table ""
set shifts {}
foreach line [split $text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> pin_cap
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table] && $table eq "timing"} {
    set related ""
    set type ""
  }
  if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  }
  if {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent numbers tail]
      && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
    if {$type ne "rising_edge"} {
      fail "$pin has a $type arc, which this script does not correct"
    }
    set key [list $pin $related [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
    if {![dict exists $flat $key]} {
      fail "no flat path for the model arc $key"
    }
    set values [split [string map {" " ""} $numbers] ,]
    set load [expr {[dict get $port_loads $pin] + $pin_cap}]
    set shift [expr {[table_value $index $values $load] - [dict get $flat $key]}]
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value - $shift}]]
    }
    set line "${indent}values(\"[join $moved ,]\")$tail"
    lappend shifts $shift
  }
  lappend result $line
}
if {![llength $shifts]} {
  fail "the model has no clock-to-output table"
}
set handle [open $liberty w]
puts $handle "/* Written by flow/views.tcl (make views) from [file tail $odb] at the $corner corner */"
puts -nonewline $handle [join $result \n]
close $handle
file delete $liberty.raw
puts [format "views: wrote %s, %d clock-to-output tables moved by %.1f to %.1f ps to the flat delays" \
  $liberty [llength $shifts] [expr {-[tcl::mathfunc::max {*}$shifts]}] [expr {-[tcl::mathfunc::min {*}$shifts]}]]

# Write the corner-independent views once, with the slow corner
if {$corner eq "slow"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/corydon_nle.v

  write_abstract_lef -bloat_occupied_layers $out/corydon_nle.lef.raw
  set handle [open $out/corydon_nle.lef.raw]
  set text [read $handle]
  close $handle
  set handle [open $out/corydon_nle.lef w]
  puts $handle "# Written by flow/views.tcl (make views) from [file tail $odb]"
  puts -nonewline $handle $text
  close $handle
  file delete $out/corydon_nle.lef.raw
}
puts "views: wrote the $corner views to $out"
