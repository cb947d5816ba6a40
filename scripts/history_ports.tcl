# History file report by read port

set lanes 4
set ports_per_lane 6
set entries 64
set bits 8

proc fail {message} {
  puts stderr "history_ports: FAIL $message"
  exit 1
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc total_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Cells in the fan-in of the given input pins, up to registers, gates and ports
proc fan_in {iterms} {
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen $inst] || [is_boundary $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend work $input
        }
      }
    }
  }
  return [dict keys $seen]
}

# Placed extent and mean position of a list of instances, in um
proc extent {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Take the inputs from the environment
# A session with CORNER (slow or fast) times the read ports at that corner and
# writes its table to WORK. A session without CORNER reads both tables and
# writes REPORT and the picture beside it, so it needs the GUI and a display.
foreach name {ODB WORK} {
  if {![info exists ::env($name)]} {
    fail "set $name; usage: ODB=6_final.odb WORK=dir CORNER=slow|fast openroad -exit -no_init scripts/history_ports.tcl, then ODB=6_final.odb WORK=dir RUN=name REPORT=file.rst xvfb-run openroad -exit -no_init scripts/history_ports.tcl"
  }
}
set odb $::env(ODB)
set work $::env(WORK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {"" slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
if {$corner eq ""} {
  foreach name {RUN REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "set $name for the report session"
    }
  }
}
file mkdir $work

# Read the libraries of one corner
if {$corner ne ""} {
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner_tag [dict get {slow SS fast FF} $corner]
  puts "history_ports: reading the $corner_tag libraries"
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        fail "[llength $found] $group $vt libraries at $corner_tag in $platform/lib/NLDM, 1 expected"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Read the routed database
puts "history_ports: reading $odb"
if {![file readable $odb] || [catch {read_db $odb} message]} {
  fail "cannot read $odb"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the registers and gates by their RTL names
set ports [dict create]
set storage {}
set entry_gates {}
set read_gates {}
set lane_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_history\.g_lane\\?\[(\d+)\\?\]\.g_port\\?\[(\d+)\\?\]\.data} $name -> lane port]} {
    dict lappend ports [list $lane $port] $inst
  } elseif {[regexp {^u_history\.g_entry\\?\[\d+\\?\]\.decision} $name]} {
    lappend storage $inst
  } elseif {[regexp {^u_history\.g_entry\\?\[\d+\\?\]\.u_gate} $name]} {
    lappend entry_gates $inst
  } elseif {[regexp {^u_history\.g_lane\\?\[\d+\\?\]\.u_gate} $name]} {
    lappend read_gates $inst
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
set port_count [expr {$lanes * $ports_per_lane}]
if {[dict size $ports] != $port_count} {
  fail "found [dict size $ports] read ports named u_history.g_lane\[*\].g_port\[*\].data in $odb, $port_count expected"
}
dict for {key flops} $ports {
  if {[llength $flops] != $bits} {
    fail "read port $key has [llength $flops] data registers, $bits expected"
  }
}
if {[llength $storage] != $entries * $bits || [llength $entry_gates] != $entries
    || [llength $read_gates] != $lanes || [dict size $lane_cells] != $lanes} {
  fail "found [llength $storage] storage registers, [llength $entry_gates] entry gates, [llength $read_gates] read gates and [dict size $lane_cells] lanes, expected [expr {$entries * $bits}], $entries, $lanes and $lanes"
}
puts "history_ports: found $port_count read ports, [llength $storage] storage registers and $lanes lanes"

# Trace every read tree and count how many trees share each cell
set trees [dict create]
set users [dict create]
foreach key [lsort [dict keys $ports]] {
  set pins {}
  foreach flop [dict get $ports $key] {
    lappend pins [$flop findITerm D]
  }
  set cone [fan_in $pins]
  dict set trees $key $cone
  foreach inst $cone {
    dict incr users $inst
  }
}

# Trace the write port from the data and enable pins of the storage
# Scan and clock pins are left out, because their buffers serve the whole block.
set write_pins {}
foreach inst [concat $storage $entry_gates] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA}} {
      lappend write_pins $iterm
    }
  }
}
set write_logic {}
foreach inst [fan_in $write_pins] {
  if {![dict exists $users $inst]} {
    lappend write_logic $inst
  }
}
set history [concat $storage $entry_gates $write_logic $read_gates [dict keys $users]]
dict for {key flops} $ports {
  lappend history {*}$flops
}
puts "history_ports: traced [llength $history] cells of the history file"

if {$corner ne ""} {

  # Read the constraints and the parasitics
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $odb].sdc"}]
  if {![file readable $sdc]} {
    fail "cannot read the constraints $sdc"
  }
  read_sdc $sdc
  source $platform/setRC.tcl
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
    if {![file readable $spef]} {
      fail "cannot read the parasitics $spef"
    }
    set parasitics "read from [file tail $spef]"
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {!$routed} {
      fail "$odb has no routed wires to extract"
    }

    # Extract, then read the SPEF back, because extraction alone leaves the
    # timer without parasitics
    puts "history_ports: extracting the parasitics of $routed routed nets"
    source [file join [file dirname [info script]] .. flow via_resistance.tcl]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $work/history_ports.$corner.spef
    write_spef $spef
    set parasitics "extracted with the kit's rcx_patterns.rules and the flow's via resistance"
  }
  puts "history_ports: reading $spef"
  read_spef $spef

  # Every net driven by a history cell must carry parasitics
  set history_names [dict create]
  foreach inst $history {
    dict set history_names [string map {\\ ""} [$inst getName]] 1
  }
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no count of unannotated drivers in the annotation report"
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {[regexp {^(.+)/[^/]+$} $pin -> inst_name] && [dict exists $history_names $inst_name]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] history-file drivers without parasitics, first [lindex $bare 0]"
  }
  puts "history_ports: every history-file driver has parasitics ($unannotated others in the block have none)"

  # Worst setup slack at SS and worst hold slack at FF by port
  set check [dict get {slow setup fast hold} $corner]
  set delay [dict get {slow max fast min} $corner]
  set data_pins [dict create]
  foreach cell [get_cells {u_history.g_lane*.g_port*.data*}] {
    if {![regexp {g_lane\[(\d+)\]\.g_port\[(\d+)\]\.data} [get_full_name $cell] -> lane port]} {
      fail "cannot read the port of [get_full_name $cell]"
    }
    dict lappend data_pins [list $lane $port] [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  if {[dict size $data_pins] != $port_count} {
    fail "the timer sees [dict size $data_pins] read ports, $port_count expected"
  }
  set table $work/history_ports.$corner.txt
  set channel [open $table w]
  puts $channel "# $check at $corner_tag, parasitics $parasitics, constraints [file tail $sdc]"
  foreach key [lsort [dict keys $data_pins]] {
    lassign $key lane port
    set paths [find_timing_paths -to [dict get $data_pins $key] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      close $channel
      file delete $table
      fail "lane $lane port $port has no constrained $check path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "history_ports: lane %d port %d %s slack %7.1f ps at %s from %s" \
      $lane $port $check $slack $endpoint $startpoint]
    puts $channel [list $lane $port [format %.1f $slack] $endpoint $startpoint]
  }
  close $channel
  puts "history_ports: wrote $table"
  exit 0
}

# Read the timing tables of both corners
set timing [dict create]
foreach table_corner {slow fast} {
  set table $work/history_ports.$table_corner.txt
  if {![file readable $table]} {
    fail "no $table; run the $table_corner session first"
  }
  if {[file mtime $table] < [file mtime $odb]} {
    fail "$table is older than $odb"
  }
  set channel [open $table r]
  set header [string range [gets $channel] 2 end]
  dict set timing $table_corner header $header
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[catch {llength $line} length] || $length != 5
        || ![string is integer [lindex $line 0]] || ![string is double [lindex $line 2]]} {
      close $channel
      fail "cannot read the line '$line' of $table"
    }
    dict set timing $table_corner [lrange $line 0 1] [lrange $line 2 4]
    incr rows
  }
  close $channel
  if {$rows != $port_count} {
    fail "$table holds $rows ports, $port_count expected"
  }
}

# Size of each read port, of the shared read cells and of the storage
set shared {}
dict for {inst count} $users {
  if {$count > 1} {
    lappend shared $inst
  }
}
set port_rows {}
foreach key [lsort [dict keys $ports]] {
  set own [dict get $ports $key]
  foreach inst [dict get $trees $key] {
    if {[dict get $users $inst] == 1} {
      lappend own $inst
    }
  }
  lappend port_rows $key [llength $own] [total_area $own]
}

# Place the units
set units [list "storage and write port" [concat $storage $entry_gates $write_logic]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set cells {}
  dict for {key flops} $ports {
    if {[lindex $key 0] == $lane} {
      lappend cells {*}$flops
      foreach inst [dict get $trees $key] {
        if {[dict get $users $inst] == 1} {
          lappend cells $inst
        }
      }
    }
  }
  lappend units "read ports of lane $lane" $cells
}
lappend units "whole history file" $history
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend units "lane $lane (named cells)" [dict get $lane_cells $lane]
}

# Draw the floorplan with the history file highlighted
# Green is the storage, its write port and the shared read cells; yellow,
# cyan, magenta and red are the read ports of lanes 0 to 3; blue is the
# lanes' own named cells.
set picture [file rootname $::env(REPORT)].png
file delete $picture
proc draw_picture {} {
  global storage entry_gates write_logic shared read_gates ports trees users lane_cells picture units lanes
  foreach inst [concat $storage $entry_gates $write_logic $shared $read_gates] {
    gui::highlight_inst [$inst getName] 0
  }
  dict for {key flops} $ports {
    set group [expr {[lindex $key 0] + 1}]
    foreach inst [concat $flops [dict get $trees $key]] {
      if {[dict exists $users $inst] && [dict get $users $inst] > 1} {
        continue
      }
      gui::highlight_inst [$inst getName] $group
    }
  }
  dict for {lane cells} $lane_cells {
    foreach inst $cells {
      gui::highlight_inst [$inst getName] 7
    }
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [extent [dict get $units "lane $lane (named cells)"]] left bottom right top x y
    gui::add_label $x $y "lane $lane" center white 14
  }
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 300 $picture
}
puts "history_ports: drawing $picture"
gui::show draw_picture false
if {![file exists $picture]} {
  fail "the GUI wrote no $picture"
}

# Write the report
set report $::env(REPORT)
set run $::env(RUN)
set channel [open $report w]
puts $channel ".. generated by scripts/history_ports.tcl from run $run"
puts $channel ""
puts $channel "History file by read port"
puts $channel "========================="
puts $channel ""
puts $channel "This report covers the history file of run $run, read from the routed"
puts $channel "database ([file tail $odb]). Setup is timed at SS and hold at FF, each"
puts $channel "corner in an OpenROAD session of its own, with the derates and uncertainty"
puts $channel "of the constraints:"
puts $channel ""
foreach table_corner {slow fast} {
  puts $channel "* [dict get $timing $table_corner header]"
}
puts $channel ""
puts $channel "The kit has one set of extraction rules, so both corners use the same"
puts $channel "wire parasitics. Only the data registers of each port are timed, so a"
puts $channel "path ends at ``data\[*\]`` and starts at a lane's address register or at a"
puts $channel "storage register."
puts $channel ""
puts $channel "Cells"
puts $channel "-----"
puts $channel ""
puts $channel "The flat netlist keeps the RTL names of registers and clock gates only."
puts $channel "The storage, the clock gates and the data registers of each port are"
puts $channel "found by name. A read port is its eight data registers and every cell in"
puts $channel "their fan-in up to the lane's address registers and the storage, which is"
puts $channel "its address decode and read tree. A cell that lies in the fan-in of"
puts $channel "several ports (a buffer on a stored bit) is counted once, as a shared"
puts $channel "read cell, and under no port. The write port is the fan-in of the storage"
puts $channel "registers' data pins and of the entry clock gates' enables. Buffers on"
puts $channel "the scan and clock pins serve the whole block and are not counted."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - Part"
puts $channel "     - Cells"
puts $channel "     - Area (um²)"
set parts [list \
  "storage registers" $storage \
  "entry clock gates" $entry_gates \
  "write port" $write_logic \
  "read clock gates" $read_gates \
  "shared read cells" $shared]
foreach {part cells} $parts {
  puts $channel "   * - $part"
  puts $channel "     - [llength $cells]"
  puts $channel [format "     - %.2f" [total_area $cells]]
}
set port_cells 0
set port_area 0.0
foreach {key count area} $port_rows {
  incr port_cells $count
  set port_area [expr {$port_area + $area}]
}
puts $channel "   * - $port_count read ports"
puts $channel "     - $port_cells"
puts $channel [format "     - %.2f" $port_area]
puts $channel "   * - history file"
puts $channel "     - [llength $history]"
puts $channel [format "     - %.2f" [total_area $history]]
puts $channel ""
puts $channel "Read ports"
puts $channel "----------"
puts $channel ""
set worst [dict create]
foreach table_corner {slow fast} {
  set lowest ""
  dict for {key row} [dict remove [dict get $timing $table_corner] header] {
    if {$lowest eq "" || [lindex $row 0] < [lindex $lowest 1]} {
      set lowest [list $key [lindex $row 0]]
    }
  }
  lassign $lowest key slack
  dict set worst $table_corner [format "%s ps at port %d" $slack \
    [expr {[lindex $key 0] * $ports_per_lane + [lindex $key 1]}]]
}
puts $channel "Port n is port p of lane l, with n = 6l + p. The slacks are in ps. The"
puts $channel "worst setup slack at SS is [dict get $worst slow], and the worst hold"
puts $channel "slack at FF is [dict get $worst fast]."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - Port"
puts $channel "     - Lane"
puts $channel "     - Cells"
puts $channel "     - Area (um²)"
puts $channel "     - Setup at SS"
puts $channel "     - Setup endpoint and startpoint"
puts $channel "     - Hold at FF"
puts $channel "     - Hold endpoint and startpoint"
foreach {key count area} $port_rows {
  lassign $key lane port
  puts $channel "   * - [expr {$lane * $ports_per_lane + $port}]"
  puts $channel "     - $lane"
  puts $channel "     - $count"
  puts $channel [format "     - %.2f" $area]
  foreach table_corner {slow fast} {
    lassign [dict get $timing $table_corner $key] slack endpoint startpoint
    regexp {(data\[\d+\])} $endpoint -> bit
    puts $channel "     - $slack"
    puts $channel "     - ``$bit`` from ``$startpoint``"
  }
}
puts $channel ""
puts $channel "Placement"
puts $channel "---------"
puts $channel ""
puts $channel "Each box encloses every cell of the part, and the mean is the average of"
puts $channel "the cell centres, in um from the die origin. Only the registers, clock"
puts $channel "gates and macro of a lane keep its name, so a lane's box leaves out its"
puts $channel "combinational logic."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - Part"
puts $channel "     - Cells"
puts $channel "     - Box"
puts $channel "     - Mean"
foreach {unit cells} $units {
  lassign [extent $cells] left bottom right top x y
  puts $channel "   * - $unit"
  puts $channel "     - [llength $cells]"
  puts $channel [format "     - (%.1f, %.1f) to (%.1f, %.1f)" $left $bottom $right $top]
  puts $channel [format "     - (%.1f, %.1f)" $x $y]
}
puts $channel ""
puts $channel "In the picture, green marks the storage, its write port and the shared"
puts $channel "read cells. Yellow, cyan, magenta and red mark the read ports of lanes 0"
puts $channel "to 3, and blue the named cells of the lanes."
puts $channel ""
puts $channel ".. image:: [file tail $picture]"
puts $channel "   :width: 300"
puts $channel "   :alt: history file cells of run $run"
close $channel
puts "history_ports: wrote $report and $picture"
exit 0
