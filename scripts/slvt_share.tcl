# SLVT share of the standard cells

set limit_pct 35.0

if {![info exists ::env(ODB)]} {
  puts stderr "slvt_share: FAIL usage: ODB=placed.odb openroad -exit -no_init scripts/slvt_share.tcl"
  exit 2
}
set odb $::env(ODB)

# Read the database
puts "slvt_share: reading $odb"
if {![file readable $odb] || [catch {read_db $odb} message]} {
  puts stderr "slvt_share: FAIL cannot read $odb: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts stderr "slvt_share: FAIL $odb holds no block"
  exit 2
}

# Count placed standard cells by flavour
# Fill, taps and macros are left out, so the share is that of the logic,
# buffers and clock cells.
set total 0
set slvt 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}
      || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} {
    incr skipped
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  puts stderr "slvt_share: FAIL no standard cells in $odb"
  exit 2
}
puts "slvt_share: $skipped fill and tap cells left out"

# Judge the share
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_share: %d SLVT of %d placed standard cells without fill and taps, %.2f%% (limit %.0f%%)" $slvt $total $share $limit_pct]
if {$share > $limit_pct} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
exit 0
