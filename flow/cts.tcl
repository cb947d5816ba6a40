# Clock tree preparation
#
# Both trees start at their own pins on the south edge (clk and cfg_clk) and
# are built from BUFx12 and BUFx8 LVT buffers only, so every leaf sees the
# same cell family and the tree has no inverters. Clock wires are estimated
# at M5 resistance, because the platform's default clock wire value (about
# 51 ohm/um) is close to M2 and overstates the insertion delay of a tree that
# the router places on M4 to M7.
#
# The 79 clock gates (ICGx1 behind nle_clock_gate) are sinks of the root tree
# and the tree builder balances a subtree behind each of them. The lane gates
# drive about 980 registers each and the history entry gates a few each.
#
# The twelve SRAM clock pins of the eight macros are taken off their nets before the tree is
# built. Left on, they would be grouped into a separate macro tree whose
# arrival differs from that of the registers around them. After the tree,
# each macro gets a buffer of its own on the level above the leaves of its
# own clock (clk, or the lane gate for an accumulator macro), next to its
# clock pin, so it is clocked with the registers that feed and take its data.
#
# Port registers must arrive within 5% of the period or 30 ps of the mean,
# whichever is larger: 44 ps on clk and 250 ps on cfg_clk. Timing repair
# after the tree reads the SDC again, so the port delays count from the mean
# register arrival, and then repairs setup at the slow corner and hold at
# both corners with a 12 ps hold margin.

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Drive the large gated subtrees from stronger clock gates
# An ICGx1 ahead of about 980 registers gives the subtree below it a slow
# first edge, which the tree builder then balances against the ungated
# registers with extra delay. Gates with more than 100 registers become
# ICGx4, which has the same pins.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] > 101} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates with more than 100 registers swapped to ICGx4"

# Take the SRAM clock pins off their nets
# The fakeram LEFs declare their clock pins as signals, so Liberty tells
# which pins they are.
set ::macro_clock_pins {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
      incr found
    }
    if {!$found} {
      utl::error FLW 940 "Clock tree: no connected clock pin on [get_full_name $cell]"
    }
  }
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins of [llength $macro_masters] macros held out of the tree"
