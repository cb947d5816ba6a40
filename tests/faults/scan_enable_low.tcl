# Scan shift fault with one scan enable tied low

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"}]

# Read the routed database
puts "scan_enable_low: reading $target"
read_db $target
set block [ord::get_db_block]

# Find the flop that drives scan_out[3], through any buffers
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set flop ""
while {$flop eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# Tie its SE pin low, so that it loads its functional input in every shift cycle
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set low [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
set pin [$flop findITerm SE]
$pin disconnect
$pin connect $low

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "scan_enable_low: wrote $target with SE of [$flop getName] tied low"
