# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Sort the flops into their clock domains
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { utl::error FLW 930 "Scan stitch: no clock port found for [$inst getName]" }
  }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
puts "Scan stitch: [llength $core_flops] clk and [llength $cfg_flops] cfg_clk flops in $chain_count chains"

# Order a strip half by clock gate, then by y
# A chain that stays behind one clock gate sees only the skew inside that
# gate's subtree, so its scan paths need fewer hold buffers. Gates with fewer
# than 16 flops (the history entries) share one group. Groups follow the mean
# y of their flops, and each group runs the same way as the strip half.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return other
  }
  if {[llength [$net getITerms]] < 17} {
    return other
  }
  return [$net getName]
}

proc order_by_gate {flops descending} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group $inst] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set total 0
    foreach inst $members {
      incr total [lindex [location $inst] 1]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] $members]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set result {}
  foreach group [lsort -real -index 0 $order $keyed] {
    lappend result {*}[lsort $order -command {apply {{a b} {
      expr {[lindex [location $a] 1] - [lindex [location $b] 1]}
    }}} [lindex $group 1]]
  }
  return $result
}

# Cut the clk flops into strips by x
# Each chain runs north on the west half of its strip and back south on the
# east half, so both of its ends lie near the south scan pins. Chain 7, the
# easternmost, starts with the cfg_clk registers and reaches the clk registers
# through a lockup latch.
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == $chain_count - 1} {
    set length [expr {[llength $core_flops] - $start}]
  }
  set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run north on the west half and south on the east half
  set half [expr {[llength $strip] / 2}]
  set north [order_by_gate [lrange $strip 0 [expr {$half - 1}]] 0]
  set south [order_by_gate [lrange $strip $half end] 1]
  lappend chains [concat $north $south]
}

# Keep each synchronizer's first stage followed by its own second stage, so
# that it feeds only the next flop, and never let a chain end on it
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$load getMaster] getName]]} {
      return $load
    }
    if {[[$iterm getMTerm] getName] eq "A" && [string match INV* [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
          return [$next getInst]
        }
      }
    }
  }
  return ""
}

set cfg_flops [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} $cfg_flops]
set last [expr {$chain_count - 1}]
lset chains $last [concat $cfg_flops [lindex $chains $last]]

foreach inst [concat $core_flops $cfg_flops] {
  if {![string match *sync_first* [$inst getName]]} {
    continue
  }
  set partner [second_stage $inst]
  if {$partner eq ""} {
    utl::error FLW 931 "Scan stitch: no second stage found after [$inst getName]"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $partner]
    if {$index >= 0} {
      lset chains $chain [lreplace $members $index $index]
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $inst]
    if {$index >= 0} {
      lset chains $chain [linsert $members [expr {$index + 1}] $partner]
    }
  }
}

# Connect every scan enable and chain
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set cfg_count [llength $cfg_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_port connect $previous
  }
  set index 0
  foreach inst $members {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }

    # The lockup latch is transparent while cfg_clk is low, so the clk
    # flop behind it samples data held for half a cfg_clk period.
    if {$chain == $last && $index == $cfg_count && $cfg_count > 0} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[[lindex $cfg_flops end] findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_net]
      [$latch findITerm Q] connect $previous
    }

    $scan_input connect $previous
    set previous [output_net $inst QN]
    incr index
  }

  # Hand the chain's end to scan_out, in place of its tie cell
  set last_flop [lindex $members end]
  if {[string match *sync_first* [$last_flop getName]]} {
    utl::error FLW 932 "Scan stitch: chain $chain ends on [$last_flop getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
  puts "Scan stitch: chain $chain has [llength $members] flops, ends on [$last_flop getName]"
}

# Build the scan enable tree on the stitched flops
source [file join $::env(CORYDON_FLOW) scan_enable_tree.tcl]
