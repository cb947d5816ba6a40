# Extraction for the routed ECO

# Runs in an OpenROAD session of its own, because extract_parasitics drops
# the router's patches from the database it reads, and the ECO must write a
# database that was never extracted.
read_db $::env(ECO_ODB)
source [file join $::env(CORYDON_FLOW) via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "ECO: wrote $::env(ECO_SPEF)"
