# Clock report fault without the cfg_clk tree

set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "build/flow/base/results/asap7/corydon_nle/base/4_cts.odb"}]

# Read the database after clock tree synthesis
puts "clock_tree_removed: reading $target"
read_db $target
set block [ord::get_db_block]

# Move the loads of every buffer and inverter of the tree to the buffer's
# input net, from the port down, so that the sinks hang on the port net or
# behind the clock gates
set nets [list [[$block findBTerm cfg_clk] getNet]]
set removed 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [$net getITerms]
  while {[llength $loads]} {
    set iterm [lindex $loads 0]
    set loads [lrange $loads 1 end]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              $load disconnect
              $load connect $net
              lappend loads $load
            }
          }
        }
      }
      incr removed
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Write the changed database in place of the original
# The new file is renamed over the old one, so that a linked or shared
# original is never written.
write_db $target.fault
file rename -force $target.fault $target
puts "clock_tree_removed: wrote $target with $removed tree cells of cfg_clk bypassed"
