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

# Extract the routed wires with resistive vias
# The technology LEF gives the cut layers no resistance, so without these
# figures the extraction leaves out every via and reads slews low. They are
# the per-cut figures of the platform's parasitics estimate (setRC.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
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
global_route -end_incremental -allow_congestion

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "after ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
