# Corydon-NLE release 1.2: reset bound from the clock edge
# Read ahead of constraints/corydon_nle_func.sdc or corydon_nle_shift.sdc.
# In releases 1.0 and 1.1 the reset inputs take their delay from the mean
# clock arrival at the registers, as the data ports do, so the bounded path
# starts about one clock insertion delay after the edge while its end ignores
# clock latency. The bound then read tighter than one core period by that
# insertion delay (run r13 gives -10.3 ps at 800 ps). Release 1.2 counts the
# reset input delay from the clock edge itself, so the bound measures the
# input delay and the wire to the first synchronizer stage against one core
# period, with clock latency left out at both ends.
set ::corydon_reset_from_edge 1
