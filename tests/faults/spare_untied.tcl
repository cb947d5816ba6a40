# Spare report fault with one spare input left open

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"}]

# Read the ECO database
puts "spare_untied: reading $target"
read_db $target

# Disconnect input B of the first spare NAND2
# The spare and its tie net are dont_touch, and ODB refuses to change their
# connections, so the marks are lifted for the change and put back.
set opened ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    set pin [$inst findITerm B]
    set net [$pin getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    set opened "[$inst getName]/B"
    break
  }
}
if {$opened eq ""} {
  puts "spare_untied: FAIL no spare NAND2 in $target"
  exit 1
}

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "spare_untied: wrote $target with $opened open"
