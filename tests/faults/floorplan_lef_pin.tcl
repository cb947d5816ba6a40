# Floorplan check fault with one pin moved in the grade's LEF

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/views/1g25/corydon_nle.lef"}]

# Read the LEF
puts "floorplan_lef_pin: reading $target"
set handle [open $target]
set lines [split [read $handle] \n]
close $handle

# Move the first rectangle of res_valid by one M4 track (0.048 um)
set pin ""
set moved 0
set result {}
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin eq "res_valid" && !$moved
      && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + 0.048}] $x1 [expr {$y1 + 0.048}] $tail]
    set moved 1
  }
  lappend result $line
}
if {!$moved} {
  puts "floorplan_lef_pin: FAIL no rectangle of res_valid in $target"
  exit 1
}

# Write the changed LEF in place of the original
set handle [open $target.fault w]
puts -nonewline $handle [join $result \n]
close $handle
file rename -force $target.fault $target
puts "floorplan_lef_pin: wrote $target with res_valid moved up by 0.048 um"
