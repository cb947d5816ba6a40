# History report fault with one read port renamed

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"}]

# Read the routed database
puts "history_port_name: reading $target"
read_db $target
set block [ord::get_db_block]

# Rename the data registers of lane 0 port 0, as if synthesis had lost the port's name
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_history\.g_lane\\?\[0\\?\]\.g_port\\?\[0\\?\]\.data(.*)$} $name -> rest]} {
    $inst rename "u_history.g_lane\\\[0\\\].spare_data$rest"
    incr renamed
  }
}

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "history_port_name: wrote $target with $renamed registers renamed"
