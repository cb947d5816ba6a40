# Scan enable tree
#
# scan_en reaches the SE pin of every scan flop and the test enable of every
# clock gate, about 6,500 pins. Left to repair, its far ends missed the slew
# limit once the wires were extracted. Here it is built as a planned tree:
# a leaf buffer for each bin of 5.4 by 10.8 um drives the enable pins in that
# bin, a column buffer drives the leaves of one half column, and repair then
# buffers the port net to the column buffers with the flow's slew margin.
# Global placement moves every buffer to its loads afterwards.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin_width [expr {round(5.4 * $dbu)}]
set bin_height [expr {round(10.8 * $dbu)}]
set column_width [expr {2 * $bin_width}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set column_master [$db findMaster BUFx12f_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL" || $leaf_master eq "NULL" || $column_master eq "NULL"} {
  utl::error FLW 950 "Scan enable tree: scan_en net or buffer masters not found"
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the enable pins into bins
set bins [dict create]
set pin_count 0
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_center $iterm] x y
  set column [expr {($x - [$core xMin]) / $bin_width}]
  set row [expr {($y - [$core yMin]) / $bin_height}]
  dict lappend bins [list $column $row] $iterm
  incr pin_count
}

# Place a leaf buffer at the center of each bin's pins
set leaves [dict create]
set leaf_count 0
dict for {key pins} $bins {
  lassign $key column row
  set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_${column}_${row}]
  set leaf_net [odb::dbNet_create $block scan_enable_leaf_net_${column}_${row}]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $leaf setPlacementStatus PLACED
  set half [expr {$sum_y / [llength $pins] < $core_middle ? "south" : "north"}]
  dict lappend leaves [list [expr {$column / 2}] $half] $leaf
  incr leaf_count
}

# Drive the leaves of each half column from one column buffer
set column_count 0
dict for {key members} $leaves {
  lassign $key column half
  set buffer [odb::dbInst_create $block $column_master scan_enable_column_${column}_${half}]
  set column_net [odb::dbNet_create $block scan_enable_column_net_${column}_${half}]
  set sum_x 0
  set sum_y 0
  foreach leaf $members {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
    [$leaf findITerm A] connect $column_net
  }
  [$buffer findITerm Y] connect $column_net
  [$buffer findITerm A] connect $enable_net
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr column_count
}
global_connect
puts "Scan enable tree: $pin_count enable pins, $leaf_count leaf buffers, $column_count column buffers"
