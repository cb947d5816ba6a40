# Floorplan check fault with one scan flop's SE pin left open

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"}]

# Read the routed database
puts "scan_enable_open: reading $target"
read_db $target

# Disconnect the SE pin of the first scan flop
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    puts "scan_enable_open: opened SE of [$inst getName]"
    break
  }
}

# Write the changed database in place of the original
write_db $target.fault
file rename -force $target.fault $target
puts "scan_enable_open: wrote $target"
