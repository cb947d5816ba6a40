# Final report settings

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both supply layers without resistance, which stops the
# static IR analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give the vias their resistance, as the routed ECO does
source [file join $::env(CORYDON_FLOW) via_resistance.tcl]
