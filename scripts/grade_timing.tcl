# Setup endpoints by path class

proc fail {message} {
  puts stderr "grade_timing: FAIL $message"
  exit 1
}

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name; usage: ODB=6_final.odb \[SPEF=6_final.spef\] SDC=\"files\" \[CORNER=slow\] \[LIMIT_PS=0\] \[REPORT=file\] openroad -exit -no_init scripts/grade_timing.tcl"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 0}]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Libraries of the corner, both flavours, and the macros
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] $group $vt libraries at $corner_tag, 1 expected"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}

# Parasitics: extracted if given, else estimated from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints as in the functional sign-off mode, after the clock tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file $::env(SDC) {
  if {[catch {read_sdc $file} message]} {
    fail "cannot read $file: $message"
  }
}
set_propagated_clock [all_clocks]

# Path classes
# The first pattern that matches "start -> end", with bit and lane indices
# removed, gives the class.
set classes {
  {reset inputs (bounded by the period)}    {^(rst_n|cfg_rst_n) }
  {ingress capture (from ing_*)}            {^ing_}
  {result link and done (ports)}            {(^res_ready)|(-> (res_|done))}
  {macro read data (from an SRAM)}          {^u_(dec|err|acc|sched)[^ ]*/(rd|Q|dout|rd_out)|^[^ ]*(u_sram|u_mem|fakeram)[^ ]* }
  {history-file read ports}                 {-> u_history\.g_lane}
  {history-file writes}                     {-> u_history\.}
  {lane accumulator write data}             {-> LANE\.(write_acc|acc_)}
  {lane correlation multipliers}            {-> LANE\.(u_corr_|corr_)}
  {lane estimate multipliers}               {-> LANE\.(u_est_|est_product)}
  {lane triplet products}                   {-> LANE\.(p_|q_|low_|high_|base_|offset_)}
  {lane estimate sums}                      {-> LANE\.est_}
  {lane other registers}                    {-> LANE\.}
  {estimate sum and power squares}          {-> u_sum\.}
  {result power registers}                  {-> u_sequencer\.u_result\.}
  {sequencer and register map}              {-> u_sequencer\.}
  {ingress registers}                       {-> u_ingress\.}
  {register port}                           {-> u_regport\.}
  {SRAM inputs}                             {-> [^ ]*(u_sram|fakeram|_mem)}
  {other}                                   {.}
}

proc group_name {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$[^ ]*} $name {} name
  regsub -all {g_lane\.u_lane} $name {LANE} name
  regsub -all {/[A-Z0-9]+$} $name {} name
  return $name
}

proc pin_or_port_name {pin} {
  return [get_full_name $pin]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max [expr {$limit_ps}] -sort_by_slack]
set count 0
set class_count [dict create]
set class_worst [dict create]
set class_groups [dict create]
set worst_all 1e9
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_clock [get_property $path endpoint_clock]
  if {$end_clock ne "" && [get_name $end_clock] ne "clk"} {
    continue
  }
  set slack [get_property $path slack]
  set start [group_name [pin_or_port_name $start_pin]]
  set end [group_name [pin_or_port_name $end_pin]]
  set key "$start -> $end"
  set class ""
  foreach {name pattern} $classes {
    if {[regexp $pattern $key]} {
      set class $name
      break
    }
  }
  incr count
  dict incr class_count $class
  if {![dict exists $class_worst $class] || $slack < [dict get $class_worst $class]} {
    dict set class_worst $class $slack
  }
  dict incr class_groups "$class\t$end"
  set worst_all [expr {min($worst_all, $slack)}]
}

set lines {}
lappend lines "# grade_timing: [file tail $::env(ODB)], $corner_tag, parasitics $parasitics"
lappend lines "# constraints: [join [lmap f $::env(SDC) {file tail $f}] {, }]"
lappend lines "# clk setup endpoints with slack below $limit_ps ps: $count"
if {$count} {
  lappend lines [format "# worst %.1f ps" $worst_all]
}
lappend lines [format "%-40s %9s %10s" class endpoints "worst ps"]
foreach {name pattern} $classes {
  if {![dict exists $class_count $name]} {
    continue
  }
  lappend lines [format "%-40s %9d %10.1f" $name [dict get $class_count $name] [dict get $class_worst $name]]
}
lappend lines ""
lappend lines "# endpoint groups by class, most endpoints first"
set rows {}
dict for {key n} $class_groups {
  lappend rows [list {*}[split $key "\t"] $n]
}
foreach {name pattern} $classes {
  set mine [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 0 -exact $rows $name]]
  foreach row [lrange $mine 0 9] {
    lappend lines [format "%-40s %6d  %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
  }
}
set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set handle [open $::env(REPORT) w]
  puts $handle $text
  close $handle
}
