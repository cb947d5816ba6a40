# Speed-grade ECO session

proc fail {message} {
  puts stderr "grade_eco: FAIL $message"
  exit 1
}

foreach name {GRADE BASE_ODB SPEF ACTION CORNER MODE SWAPS FROZEN ECO_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/vt_swap.tcl

proc read_list {file} {
  set handle [open $file]
  set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $names
}

proc write_list {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# Libraries of the corner, both flavours, and the macros
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] $group $vt libraries at $corner_tag, 1 expected"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Apply the swaps so far
set swapped [read_list $::env(SWAPS)]
foreach name $swapped {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set twin [vt_twin [[$inst getMaster] getName] L SL]
  if {$twin eq ""} {
    fail "$name is not an LVT cell"
  }
  replace_cell [get_cells $name] [get_lib_cells */$twin]
}
set ::vt_frozen [dict create]
foreach name [read_list $::env(FROZEN)] {
  dict set ::vt_frozen $name 1
}

# Read the grade's constraints as sign-off does
# The written database keeps scan_en free, as the flow's own constraints do.
set ::clock_tree_built 1
set sdc [dict get {func corydon_nle_func.sdc shift corydon_nle_shift.sdc} $::env(MODE)]
if {$::env(ACTION) ne "write"} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
}
read_spef $::env(SPEF)
read_sdc $root/constraints/corydon_nle_$::env(GRADE).tcl
read_sdc $root/constraints/$sdc
set_propagated_clock [all_clocks]

proc slack_line {label} {
  puts [format "grade_eco: %s: %s %s, setup %.1f ps, hold %.1f ps, %d SLVT swaps" $label \
    $::env(CORNER) $::env(MODE) [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $::swapped]]
}
slack_line before

# Swap, swap back or write
switch $::env(ACTION) {
  setup {
    set new [vt_swap_setup $::env(SETUP_TARGET_PS)]
    lappend swapped {*}$new
    write_list $::env(SWAPS) $swapped
    slack_line after
    puts "grade_eco: RESULT [llength $new]"
  }
  hold {
    set back [vt_restore_hold $swapped $::env(HOLD_TARGET_PS)]
    set keep [dict create]
    foreach name $swapped {
      dict set keep $name 1
    }
    foreach name $back {
      dict unset keep $name
      dict set ::vt_frozen $name 1
    }
    set swapped [dict keys $keep]
    write_list $::env(SWAPS) $swapped
    write_list $::env(FROZEN) [dict keys $::vt_frozen]
    slack_line after
    puts "grade_eco: RESULT [llength $back]"
  }
  write {
    # Drop the functional setup check from scan_en, as the clock tree stage
    # of release 1.0 does: every sign-off mode holds scan_en by case analysis.
    set_false_path -setup -from [get_ports scan_en]
    write_db $::env(ECO_OUT)/5_route.odb
    write_sdc -no_timestamp $::env(ECO_OUT)/5_route.sdc
    puts "grade_eco: RESULT [llength $swapped]"
  }
  default {
    fail "ACTION is $::env(ACTION), not setup, hold or write"
  }
}
