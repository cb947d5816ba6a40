# Setup repair after global placement

# Repair at both corners before detailed placement legalizes the result.
# Hold waits for the clock tree.
estimate_parasitics -placement
puts "Placement repair: worst setup slack before [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
repair_timing_helper -setup
estimate_parasitics -placement
puts "Placement repair: worst setup slack after [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_tns
report_worst_slack -max

# Connect the supplies of the buffers that repair inserted
global_connect
