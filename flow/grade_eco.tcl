# Speed-grade threshold-voltage ECO

proc fail {message} {
  puts stderr "grade_eco: FAIL $message"
  exit 1
}

foreach name {GRADE BASE_ODB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name; usage: GRADE=1g25 BASE_ODB=5_route.odb SPEF=file OUT=dir openroad -exit -no_init flow/grade_eco.tcl"
  }
}
foreach file [list $::env(BASE_ODB) $::env(SPEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set out $::env(OUT)
file mkdir $out
set setup_target [expr {[info exists ::env(SETUP_TARGET_PS)] ? $::env(SETUP_TARGET_PS) : 10}]
set hold_target [expr {[info exists ::env(HOLD_TARGET_PS)] ? $::env(HOLD_TARGET_PS) : 6}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set session [file join [file dirname [file normalize [info script]]] grade_eco_session.tcl]

# Swapped and frozen instances, one name a line
set swaps $out/grade_eco.swaps
set frozen $out/grade_eco.frozen
foreach file [list $swaps $frozen] {
  set handle [open $file w]
  close $handle
}

proc run_session {action corner mode} {
  global session swaps frozen threads setup_target hold_target out
  set ::env(ACTION) $action
  set ::env(CORNER) $corner
  set ::env(MODE) $mode
  set ::env(SWAPS) $swaps
  set ::env(FROZEN) $frozen
  set ::env(SETUP_TARGET_PS) $setup_target
  set ::env(HOLD_TARGET_PS) $hold_target
  set ::env(ECO_OUT) $out
  set log $out/grade_eco_${action}_${corner}_${mode}.log
  if {[catch {exec openroad -exit -no_init -threads $threads $session >$log 2>@1} message]} {
    fail "the $action session at $corner in $mode failed ($log): $message"
  }
  set result ""
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[string match "grade_eco: *" $line]} {
      puts $line
    }
    if {[regexp {^grade_eco: RESULT (.*)$} $line -> value]} {
      set result $value
    }
  }
  close $handle
  if {$result eq ""} {
    fail "the $action session at $corner in $mode gave no result ($log)"
  }
  return $result
}

# Swap for setup at SS, then swap back for hold at FF in both modes
# Each step is a session of its own with one corner loaded, as sign-off
# times them. A cell swapped back for hold is frozen at LVT, and the rounds
# end when hold takes nothing back.
set done 0
for {set round 1} {$round <= 4} {incr round} {
  puts "grade_eco: round $round"
  run_session setup slow func
  set restored 0
  foreach mode {func shift} {
    incr restored [run_session hold fast $mode]
  }
  if {$restored == 0} {
    set done 1
    break
  }
}
if {!$done} {
  fail "hold still swapped cells back after four rounds"
}
# Apply the swaps to the released database
run_session write slow func
puts "grade_eco: wrote $out/5_route.odb and $out/5_route.sdc"
