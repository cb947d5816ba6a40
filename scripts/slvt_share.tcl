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

# Count the working standard cells by flavour
# Fill, taps and macros are left out, so the share is that of the logic,
# buffers and clock cells. Spare and tie cells are counted apart and kept out
# of the denominator, because some 500 tied spares would dilute the share.
set total 0
set slvt 0
set skipped 0
set ties 0
set spare_ties 0
set spares [dict create SL 0 L 0 R 0 other 0]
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
  set tie [regexp {^TIE(HI|LO)} [$master getName]]
  if {[string match spare_* [$inst getName]]} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr spares $flavour
    incr spare_ties $tie
    continue
  }
  if {$tie} {
    incr ties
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
puts "slvt_share: $ties tie cells left out"
set spare_count [tcl::mathop::+ {*}[dict values $spares]]
puts [format "slvt_share: %d spare cells left out, %d SLVT, %d LVT, %d RVT, %d other, %d of them tie cells" \
  $spare_count [dict get $spares SL] [dict get $spares L] [dict get $spares R] [dict get $spares other] $spare_ties]

# Judge the share
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_share: %d SLVT of %d working standard cells, %.2f%% (limit %.0f%%)" $slvt $total $share $limit_pct]
if {$share > $limit_pct} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
exit 0
