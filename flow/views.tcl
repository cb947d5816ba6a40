# Hand-off views of the routed block
#
# Usage: ODB=6_final.odb SDC=6_final.sdc CORNER=slow|fast OUT=dir openroad -exit -no_init flow/views.tcl
# Each corner runs in a session of its own, because with several corners
# loaded the fast timing model takes the slow clock-to-output delays.

foreach name {ODB SDC CORNER OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "views: FAIL set $name"
    exit 2
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the libraries of one corner
set corner_tag [dict get {slow SS fast FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_\[LS\]*VT_${corner_tag}_*.lib*] {
  if {[string match *SRAM* $library]} {
    continue
  }
  read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed database and the constraints
puts "views: reading $::env(ODB) at the $corner corner"
read_db $::env(ODB)
read_sdc $::env(SDC)

# Drop the driver on the clock ports, which the timing model would otherwise
# count into every arc
set_drive 0 [get_ports {clk cfg_clk}]
source $platform/setRC.tcl

# Extract parasitics and write them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/corydon_nle.$corner.spef
read_spef $out/corydon_nle.$corner.spef

# Write the timing model from the extracted block
write_timing_model -library_name corydon_nle_$corner $out/corydon_nle.$corner.lib

# Write the corner-independent views once, with the slow corner
if {$corner eq "slow"} {
  write_verilog $out/corydon_nle.v
  write_abstract_lef -bloat_occupied_layers $out/corydon_nle.lef
  write_sdc -no_timestamp $out/corydon_nle.sdc
}
puts "views: wrote the $corner views to $out"
