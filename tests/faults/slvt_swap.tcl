# SLVT share fault with two cells in five swapped

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"}]

# Read the routed database
puts "slvt_swap: reading $target"
read_db $target
set block [ord::get_db_block]

# Swap two LVT cells in every five to their SLVT twins of the same size
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr count] % 5 >= 2} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "slvt_swap: wrote $target with $swapped cells swapped to SLVT"
