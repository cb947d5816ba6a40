# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# Width of the ingress capture column between the west pins and the buffers
set capture_width 12.0
# Height of the strip along the south edge for the sequencer and register port
set south_strip 14.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 910 "Macro placement: no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place on the site and row grid, counted from the core origin
# Every kit SRAM has its pins on the left edge (M4). R0 turns them to the
# west and MY to the east, so each macro is mirrored to face its logic.
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set x [expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Macro placement: %-45s %-8s (%.3f, %.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Decision and error buffers, stacked on the west beside the capture registers
set decision_buffer [macros_of fakeram7_256x32]
set error_buffer [macros_of fakeram_256x128]
lassign [macro_size $decision_buffer] decision_width decision_height
lassign [macro_size $error_buffer] error_width error_height
set stack_gap 6.0
set stack_bottom [expr {$core_middle - ($decision_height + $stack_gap + $error_height) / 2.0}]
set buffer_left [expr {$core_left + $capture_width}]
put_macro $decision_buffer $buffer_left $stack_bottom R0
put_macro $error_buffer $buffer_left [expr {$stack_bottom + $decision_height + $stack_gap}] R0

# Accumulator macros at the outer corner of each lane, pins towards the lane
# Lanes 0 and 1 lie north of the history band, lanes 2 and 3 south of it.
set lane_west [expr {$buffer_left + $error_width + 10.0}]
foreach inst [macros_of fakeregfile_128x64] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 911 "Macro placement: no lane index in [$inst getName]"
  }
  lassign [macro_size $inst] macro_width macro_height
  set north [expr {$lane < 2}]
  set west [expr {$lane % 2 == 0}]
  set y [expr {$north ? $core_top - $macro_height : $core_bottom + $south_strip}]
  if {$west} {
    put_macro $inst $lane_west $y MY
  } else {
    put_macro $inst [expr {$core_right - $macro_width}] $y R0
  }
}

# Schedule macros on the south edge, pins facing each other across the
# sequencer's schedule registers
set schedule [macros_of fakeram7_64x28]
lassign [macro_size [lindex $schedule 0]] schedule_width schedule_height
# Leave half a micron over the 10 um keep-out, because placement snaps each
# macro to the site grid.
set schedule_channel 10.5
set schedule_left [expr {$core_left + 0.45 * ($core_right - $core_left) - $schedule_width - $schedule_channel / 2.0}]
put_macro [lindex $schedule 0] $schedule_left $core_bottom MY
put_macro [lindex $schedule 1] [expr {$schedule_left + $schedule_width + $schedule_channel}] $core_bottom R0

# Fix every macro for the rest of the flow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
