# Corydon-NLE 1.25 GHz speed grade: core period and port budgets
# Read ahead of constraints/corydon_nle_func.sdc or corydon_nle_shift.sdc,
# which take these globals in place of the release 1.0 values. The slicer and
# the performance monitor run on the same 800 ps clock, so the budgets keep
# their share of the period: 65% for the ingress, 45% for the result link,
# done and the other functional core-clock ports. The register port (2 ns on
# cfg_clk) and scan shift (10 ns) do not change.
set ::corydon_core_period 800
set ::corydon_ingress_budget 520
set ::corydon_port_budget 360
