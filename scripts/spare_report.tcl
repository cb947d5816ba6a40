# Spare cells by unit

set units {lane0 lane1 lane2 lane3 history sum sequencer ingress regmap regport}
set types {
  nand2 NAND2*
  nor2  NOR2*
  inv   INV*
  buf   BUF*
  mux   AO22*
  aoi21 AOI21*
  aoi22 AOI22*
  flop  SDFH*
  tie   TIELO*
}

set failures 0

proc fail {message} {
  global failures
  puts "spare_report: FAIL $message"
  incr failures
}

# Fail once for a group of misses, naming the first
proc judge {misses message} {
  if {[llength $misses]} {
    fail "$message: [llength $misses], first [lindex $misses 0]"
  }
}

# Read the database
if {![info exists ::env(ODB)]} {
  puts stderr "spare_report: FAIL usage: ODB=6_final.odb \[REPORT=spares.rst\] openroad -exit -no_init scripts/spare_report.tcl"
  exit 2
}
set odb $::env(ODB)
puts "spare_report: reading $odb"
if {![file readable $odb] || [catch {read_db $odb} message]} {
  puts stderr "spare_report: FAIL cannot read $odb"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts stderr "spare_report: FAIL $odb holds no block"
  exit 2
}

# Sort the standard cells into working cells and spares
set pattern "^spare_([join $units |])_(\[0-9\]+)_(?:([join [dict keys $types] |])_\[0-9\]+|(tie))\$"
set working 0
set spares {}
set unnamed {}
set counts [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}
      || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {![regexp {^TIE(HI|LO)} [$master getName]]} {
      incr working
    }
    continue
  }
  if {![regexp $pattern $name -> unit index type tie]} {
    lappend unnamed $name
    continue
  }
  if {$tie ne ""} {
    set type tie
  }
  lappend spares [list $inst $unit $index $type]
  dict incr counts "$unit $type"
  dict set clusters "$unit $index" 1
}
puts "spare_report: [llength $spares] spare cells in [dict size $clusters] clusters"
judge $unnamed "spare cells named outside spare_<unit>_<cluster>_<type>_<copy>"
if {![llength $spares]} {
  fail "no spare cells in $odb"
}

# Check the masters, the dont_touch marks and the connections
# Every input must hang on the cluster's own tie net, driven by the cluster's
# own TIELO cell, and every output must stay open until a metal change uses it.
set wrong_master {}
set touchable {}
set untied {}
set driven {}
set tie_nets [dict create]
foreach spare $spares {
  lassign $spare inst unit index type
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set low spare_${unit}_${index}_low
  if {![string match [dict get $types $type] $master]} {
    lappend wrong_master "$name ($master)"
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$type eq "tie"} {
      if {$net eq "NULL" || [$net getName] ne $low} {
        lappend untied "$pin drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $low"
      } else {
        dict set tie_nets $low "$unit $index"
      }
    } elseif {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend untied "$pin (open)"
      } elseif {[$net getName] ne $low} {
        lappend untied "$pin (on [$net getName], not $low)"
      } else {
        dict set tie_nets $low "$unit $index"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend driven "$pin (drives [$net getName])"
    }
  }
}

# Check each tie net's driver and loads
foreach low [lsort [dict keys $tie_nets]] {
  lassign [dict get $tie_nets $low] unit index
  set net [$block findNet $low]
  if {![$net isDoNotTouch]} {
    lappend touchable $low
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers "[$inst getName] ([[$inst getMaster] getName])"
    } elseif {![string match spare_${unit}_${index}_* [$inst getName]]} {
      lappend untied "$low also feeds [$inst getName]/[[$iterm getMTerm] getName] outside its cluster"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend untied "$low reaches a port"
  }
  if {[llength $drivers] != 1 || ![regexp "^spare_${unit}_${index}_tie \\(TIELO" [lindex $drivers 0]]} {
    lappend untied "$low is driven by {[join $drivers {, }]}, not its own TIELO cell alone"
  }
}
judge $wrong_master "spare cells with a master other than their type's"
judge $touchable "spare cells or tie nets not marked dont_touch"
judge $untied "spare inputs not tied to the TIELO net of their own cluster"
judge $driven "spare outputs not open"

# Tabulate by unit
set columns [concat unit clusters [dict keys $types] total]
set rows {}
set empty {}
foreach unit $units {
  set row [list $unit [llength [lsearch -all -glob [dict keys $clusters] "$unit *"]]]
  set total 0
  foreach type [dict keys $types] {
    set count [expr {[dict exists $counts "$unit $type"] ? [dict get $counts "$unit $type"] : 0}]
    lappend row $count
    incr total $count
  }
  lappend row $total
  lappend rows $row
  if {[lindex $row 1] == 0} {
    lappend empty $unit
  }
}
set sum_row total
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend sum_row [tcl::mathop::+ {*}[lmap row $rows {lindex $row $column}]]
}
lappend rows $sum_row
judge $empty "units without a spare cluster"

# Print the table
set widths {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  set width [string length [lindex $columns $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set layout [join [lmap width $widths {expr {"%-${width}s"}}] "  "]
puts "spare_report: [string trimright [format $layout {*}$columns]]"
foreach row $rows {
  puts "spare_report: [string trimright [format $layout {*}$row]]"
}
set spare_count [lindex $sum_row end]
set share [expr {$working ? 100.0 * $spare_count / $working : 0.0}]
set summary [format "%d spare cells in %d clusters, %.2f%% of %d working standard cells (without spares, tie cells, fill and taps)" \
  $spare_count [lindex $sum_row 1] $share $working]
puts "spare_report: $summary"

# Write the table as reStructuredText
if {[info exists ::env(REPORT)]} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  if {[catch {
    set handle [open $::env(REPORT) w]
    puts $handle "Spare cells\n===========\n"
    puts $handle "Counted in $odb by scripts/spare_report.tcl: $summary.\n"
    puts $handle $rule
    puts $handle [string trimright [format $layout {*}$columns]]
    puts $handle $rule
    foreach row $rows {
      puts $handle [string trimright [format $layout {*}$row]]
    }
    puts $handle $rule
    close $handle
  } message]} {
    fail "cannot write $::env(REPORT): $message"
  } else {
    puts "spare_report: wrote $::env(REPORT)"
  }
}

# Verdict
if {$failures} {
  puts "spare_report: FAIL ($failures misses)"
  exit 1
}
puts "spare_report: PASS"
exit 0
