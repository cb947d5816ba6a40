# ECO 1 stage: fill taken off a routed database

# The last hold repair works on the finished route, whose rows the fill
# cells close; the delay cells need the free sites, and the route stage
# after it places fill again (route_finish.tcl).
source [file join [file dirname [info script]] common.tcl]
eco1_require IN_ODB OUT_ODB

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
if {$fill == 0} {
  eco1_fail "no fill cells in $::env(IN_ODB)"
}
write_db $::env(OUT_ODB)
puts "eco1 unfill: $fill fill cells removed, wrote $::env(OUT_ODB)"
