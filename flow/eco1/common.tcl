# ECO 1 shared procedures

proc eco1_fail {message} {
  puts stderr "eco1: FAIL $message"
  exit 1
}

proc eco1_require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      eco1_fail "set $name"
    }
  }
}

# Read the libraries of one corner, both flavours, and the macros
proc eco1_read_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner_tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        eco1_fail "[llength $found] $group $vt libraries at $corner_tag, 1 expected"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
