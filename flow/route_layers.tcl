# Global route capacity by layer

# The history-file band ran hottest on M2 and M3 at the platform's flat 0.25
# (run r04: 33% and 40% of M2 and M3 in use, 7% to 19% of M4 to M7), and
# detailed routing spent its late iterations there. Less capacity on M2 and
# M3 and more on M4 to M7 moves the long routes of the read trees up. The
# placer keeps the flat value, so cell spreading is unchanged.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
