# Routed ECO

# Repair slew and capacitance on the routed layout with extracted wires,
# where the estimates of the earlier stages fell short. Hold is left to the
# clock tree and global route stages: with both corners loaded in one
# session, some fast-corner hold paths here take slow-corner clock arrivals
# and would get buffers that sign-off, one corner at a time, does not need.
# The stage reads the routed and filled database and writes 5_route.odb in
# its place, so the finishing stage takes the repaired layout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints with the tree built
# The setup check from scan_en is dropped for the reason given in the
# clock tree stage.
set ::clock_tree_built 1
source $::env(CORYDON_SDC)
set_false_path -setup -from [get_ports scan_en]

proc eco_report {label} {
  puts [format "ECO: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extract the routed wires in a session of its own
# extract_parasitics drops the router's patches from the database in
# memory, and a database written after it breaks the spacing rules wherever
# a patch stood. The extracted wires reach the timing corners only through a
# SPEF read for each corner.
set ::env(ECO_ODB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
exec openroad -exit -no_init -threads $::env(NUM_CORES) \
  [file join $::env(CORYDON_FLOW) eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_report "routed"

# Record the cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair with the placed cells locked
# Only new and resized cells move in legalization, and the fillers give
# them room.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new or resized cell
set changed 0
set ripped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
puts "ECO: $changed new or resized cells, $ripped nets to route again"

# Route the changed nets
# With nothing changed, 5_route.odb stays the routed database as it is.
if {$changed == 0} {
  puts "ECO: nothing to repair, 5_route.odb is kept"
  exit 0
}
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
