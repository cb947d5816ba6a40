# Netlist dump of a database

# Writes one line a master pin, instance and port, with the raw database
# names, for flow/eco1/patch.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

# Record the pins of every master in use
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [list master $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
  }
}

# Record instances with their place and signal connections
foreach inst [$block getInsts] {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$net getName]
  }
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] $connections]
}

# Record the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [list port [$bterm getName] [$bterm getIoType] [$net getName]]
}
close $out
puts "dump: wrote $::env(DUMP)"
