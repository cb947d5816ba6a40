# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flip-flops first, since the loop edits the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each flip-flop, keeping its name and nets
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt by hand as the SDFH
# of the same drive. Both have only QN, so the function with SE low is
# unchanged. SE goes to scan_en now and SI is stitched after placement.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flip-flops now SDFH"

# Stop on any plain flip-flop left behind
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 901 "Scan swap: [$inst getName] is still [[$inst getMaster] getName]"
  }
}
