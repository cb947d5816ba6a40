# Model comparison fault with one setup arc 5 ps larger

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/views/corydon_nle_slow.lib"}]

# Read the slow timing model
puts "model_arc: reading $target"
set handle [open $target]
set lines [split [read $handle] \n]
close $handle

# Raise the rising setup of ing_valid by 5 ps
set pin ""
set type ""
set changed 0
set result {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {$pin eq "ing_valid" && $type eq "setup_rising" && !$changed
      && [regexp {^(\s*values\(")([-0-9.]+)("\).*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + 5.0}]]$tail"
    set changed 1
  }
  lappend result $line
}
if {!$changed} {
  puts "model_arc: FAIL no rising setup arc of ing_valid in $target"
  exit 1
}

# Write the changed model in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
set handle [open $target.fault w]
puts -nonewline $handle [join $result \n]
close $handle
file rename -force $target.fault $target
puts "model_arc: wrote $target with the rising setup of ing_valid 5 ps larger"
