# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6, one VDD and VSS pair every 5.4 um
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7, M8 and M9, one pair every 10.8 um on each
# M6 and M8 both run horizontally and pdngen cuts no via between parallel
# straps, so M7 straps carry the stacks from M6 to M8. They take about 10% of
# the M7 tracks. A pair every 21.6 um on M7 and M8 left the south rows and the
# east accumulator macros 5% below the supply in static IR analysis.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.0
# The M8 pair sits 2.2 um apart from 0.4 um, so that both supplies cross the
# 6 um tall schedule macros on the south edge. With the pair 3.8 um apart, the
# nearest VDD strap lay 5 um north of them, and their current came down a
# single M7 strap (2.2 mA over 9 um).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.2 -pitch 10.8 -offset 0.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Connections
# The cut pitches keep the V6, V7 and V8 arrays inside the via spacing rules,
# which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, reached from M5 straps of their own
# Each macro's current enters its M4 pins at one point, and every via to M5
# is a single cut of 11.8 ohm, so the drop inside the macro follows the
# number of M5 straps that cross its pins. A pair every 0.54 um, in place of
# the core's pair every 5.4 um, took the schedule macros from 5.3% to under
# 3% in static IR analysis. The straps stop on M5, so the core's M6 and M7
# straps still cross the macros and take their current.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.1
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
