# ECO 1 route, step 4: fill and supplies on the routed ECO database

# Runs under the flow's environment (make ... run) on the database that
# wire_copy.py wrote: every released wire kept, the routed nets' wires
# copied from the detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(CORYDON_FLOW) eco1 common.tcl]
eco1_require ECO_SPLICED_ODB ECO_SDC ROUTE_REPORT ECO_OUT_ODB
set ::clock_tree_built 1
load_design [file tail $::env(ECO_SPLICED_ODB)] [file tail $::env(ECO_SDC)]
set block [ord::get_db_block]

# Every signal net of two pins or more has a wire
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  eco1_fail "[llength $unrouted] of $nets signal nets have no wire, first [lindex $unrouted 0]"
}
puts "eco1 route: every one of $nets signal nets has a wire"

filler_placement $::env(FILL_CELLS)
global_connect
set handle [open $::env(ROUTE_REPORT) a]
puts $handle "signal nets with a wire: $nets of $nets"
close $handle
orfs_write_db $::env(ECO_OUT_ODB)
orfs_write_sdc [file rootname $::env(ECO_OUT_ODB)].sdc
puts "eco1 route: wrote $::env(ECO_OUT_ODB)"
