Corydon-NLE design plan
=======================

Corydon-NLE is the perturbation-based nonlinear noise estimator of an 800G
coherent receiver DSP. It captures a burst of up to 1,024 decided symbols with
their slicer errors, forms the first-order perturbation triplets of 256
programmable terms for every symbol, and regresses the slicer error against
them. For each burst you get the power of the nonlinear estimate and of the
residual on the result link, and one correlation accumulator per term and
polarization that firmware reads through the register port. The block is one
flat ASAP7 hard macro, ``corydon_nle``, clocked at 1.125 GHz.

This document is the specification of the function, the arithmetic, the
pipeline, the clocks and the floorplan, with the derivation of the main sizes
and margins. The ports, registers and result record are specified in
:doc:`interface`, and what the chip needs to place the block is in
:doc:`integration`.

Function
--------

A burst holds N symbols, where N is four times the number of beats captured
(4 to 1,024). Symbol k has a decision d[k] and an error e[k]. Each decision
holds a dual-polarization 16QAM point (x[k], y[k]), with every component equal
to -3, -1, +1 or +3. A decision whose index lies outside 0 to N-1 is taken as
zero.

Term t (0 to 255) holds an index pair (m, n) and, for each polarization p, a
complex coefficient C[t,p] and a complex correlation accumulator A[t,p]. For
symbol k the triplets are

.. math::

   T_X[k,t] = x_{k+m}\,x_{k+n}\,x^*_{k+m+n} + y_{k+m}\,y^*_{k+m+n}\,x_{k+n}

   T_Y[k,t] = y_{k+m}\,y_{k+n}\,y^*_{k+m+n} + x_{k+m}\,x^*_{k+m+n}\,y_{k+n}

A term whose m, n or m+n lies outside -31 to +31 gives a zero triplet, so
writing m = -64 disables a term. Each product of three points has components
within ±54, so every triplet component lies within ±108 and is an exact 8-bit
integer.

For each symbol k and polarization p the block computes

1. the estimate, the sum over all terms of C[t,p]·T_p[k,t], rounded to the
   error scale and saturated to 8 bits,
2. the residual r_p[k] = e_p[k] - estimate,
3. for every term, the correlation product r_p[k]·conj(T_p[k,t]), rounded to
   12 bits and added to A[t,p] with saturation.

Both power sums, over all N symbols and both polarizations, are reported at
the end of the burst.

Arithmetic
----------

Every quantity is a complex pair of two's-complement integers. The table gives
the width of each component.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Rule
   * - Decision component
     - 2 bits
     - {sign, magnitude}, value (1 + 2·magnitude)·(-1)^sign
   * - Error component e
     - 8 bits
     - two's complement, 1 LSB is the error scale
   * - Coefficient C
     - 10 bits
     - two's complement with F = 8 fraction bits (range -2 to +1.996)
   * - Triplet T
     - 8 bits
     - exact, within ±108
   * - Term product C·T
     - 19 bits
     - exact, (C_re·T_re - C_im·T_im) and (C_re·T_im + C_im·T_re)
   * - Lane estimate
     - 24 bits
     - exact sum of the lane's 64 term products
   * - Block estimate before rounding
     - 26 bits
     - exact sum of the lanes
   * - Estimate
     - 8 bits
     - (s + 128) >> 8 for s ≥ 0 and -((-s + 128) >> 8) for s < 0, then
       clamped to -128..127
   * - Residual r
     - 9 bits
     - e - estimate, exact
   * - Correlation product
     - 17 bits
     - (r_re·T_re + r_im·T_im) and (r_im·T_re - r_re·T_im), exact
   * - Rounded product q
     - 12 bits
     - product / 32 rounded to nearest, ties to even
   * - Accumulator A
     - 22 bits
     - A + q clamped to -2,097,152..2,097,151
   * - Estimate power, residual power
     - 40 bits
     - exact sum of re² + im² over both polarizations and every symbol

With F = 8 one term alone can drive the estimate past full scale (1.996 · 108
is about 216 LSBs), so estimate saturation is reachable by a single
programmed term. The largest rounded product is 1,721, so a 1,024-symbol burst
adds at most 1,762,304 to an accumulator. Accumulator saturation is therefore
reached only across bursts, with the accumulate bit of ``CTRL`` set.

Within a burst the first correlation product of each accumulator overwrites
it when ``CTRL.ACCUMULATE`` is 0 and is added to it when the bit is 1. Every
later product of the burst is added.

Lanes and terms
---------------

The terms are divided among LANES lanes (4 in this implementation, the
parameter accepts 4 and 5). Each lane holds E = ceil(256 / LANES) entries, and
term t is entry t mod E of lane t div E. At LANES = 5 the last four entries of
lane 4 hold no term and are always zero.

A period is P = 2·E cycles, 128 at four lanes. In period j each lane visits
each of its entries once for polarization X in the first half and once for
polarization Y in the second half. In each visit the lane

* forms the estimate triplet of symbol j and multiplies it by the coefficient,
* forms the correlation triplet of symbol j-1 and multiplies it by the residual
  of symbol j-1, and
* writes the updated accumulator back to the entry it read.

So a lane reads six history entries a cycle, at k+m, k+n and k+m+n for k = j-1
and k = j.

Pipeline
--------

The sequencer hands one entry a cycle to every lane. Counting from the cycle
c0 in which the sequencer's entry counter holds entry i:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c0
     - schedule memory read of entry i
   * - c1
     - schedule data registered in the sequencer
   * - c2, c3
     - lane address generation, absolute-index and offset checks, slot
       addresses registered at the end of c3
   * - c4
     - history read, from registered address to registered data
   * - c5 onwards
     - triplets, multipliers (each followed by a register), accumulation,
       rounding and write-back. The lane's depth is free as long as the lane
       and the sum unit together stay under 32 cycles

The history read sits at a fixed offset of four cycles from c0. The sequencer
uses it to time the history writes. The lane estimate of a half period is
complete a fixed number of cycles after the half ends, and the sum unit then
needs a few cycles more to form the residual and the powers.

History file
------------

The history file holds 64 decisions of 8 bits, in slot d mod 64 for decision d.
In period j it holds decisions j-32 to j+31. Decision j+32 is written into the
slot of decision j-32 in the same cycle as the last history read of period j,
so that read still sees the old decision and the first read of period j+1 sees
the new one. Before period 0 the sequencer writes decisions 0 to 31. Slots
that hold a decision from outside the burst are not cleared, because every
lane zeroes a triplet whose absolute indices k+m, k+n or k+m+n fall outside
0 to N-1.

Every read port takes a registered 6-bit slot address and gives registered
data one cycle later. Each entry has its own clock gate, opened only in the
cycle of its write and during reset.

Residual timing
---------------

The estimate of polarization X for symbol j is complete a few cycles after the
middle of period j, and the estimate of polarization Y a few cycles into period
j+1. The sum unit holds one residual register per polarization. A register is
loaded when its new residual is formed, which is after the last use of the old
residual (the last X or Y visit of the previous period) and before the first
use of the new one. The error word of symbol j is loaded into the sum unit in
cycle 32 of period j, after the Y residual of symbol j-1 has been formed.

Burst timing
------------

Throughput is one symbol per period, so ``symbol_cycles`` is P (128 cycles at
four lanes), and a 1,024-symbol burst occupies the engine for 1,024·P =
131,072 cycles plus one period. The latency from the first beat of a burst of
B beats to ``done``, with the result link free, is

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Capture
     - B, one per beat
   * - End of capture to the engine start
     - 3
   * - History fill
     - 36
   * - Engine
     - (N + 1)·P, because period 0 has no correlation and period N has no
       estimate
   * - Drain
     - 32
   * - Record into the result buffer, ``done``
     - 1

That is B + (N + 1)·P + 72 cycles, so a 1,024-symbol burst takes 131,528
cycles (116.9 us) from its first beat to ``done``. The bench run ``workload``
measured 8,408 and 24,824 cycles for bursts of 16 and 48 beats, which the
formula gives exactly.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 889 ps
     - everything except the configuration side of the register port
   * - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - configuration side of the register port

Each domain has a two-flop reset synchronizer, and every other flip-flop has a
synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset. Data registers that are loaded before they are read (the
history file, capture data, the held register-port data) have no reset. The
lane estimate registers are cleared by the core reset all the same, so that
no unknown value from before the first burst can reach the result record
through the synthesized adders.

The register port crosses with a four-phase handshake. The request and the
acknowledge each pass a two-flop synchronizer, and the address, write data and
read data are held in registers that have no reset and are loaded only on a
handshake step. Each side also passes an "active" flag, cleared during its
reset, to the other side through a synchronizer. The core serves a request only
while both flags are set, and the configuration side accepts a request only
while the core is active.

The ``ing_valid`` pin register has no reset, so that nothing stands between
the pin and its flip-flop. The core's own active flag (one register in the
register port) masks it instead, so a beat sampled in the last cycle of the
core reset is not taken.

Clock gates (``nle_clock_gate``, the ICGx1 cell with its test enable on
``scan_en``) stop the clock of each history entry, each lane with its
accumulator macro, the history read registers of each lane, the ingress
capture registers and the power accumulators. Every gate is open while its
domain's reset is asserted, so the synchronous resets take effect.

Clock trees
~~~~~~~~~~~

Each tree starts at its pin on the south edge and is built from LVT BUFx12
and BUFx8 buffers only, so every leaf sees the same cell family and the tree
has no inverters. The tree builder estimates clock wires with the M5
resistance, because the kit's default clock wire value is close to M2 and
overstates the insertion delay of a tree that is routed on M4 to M7. The 79
clock gates are sinks of the root tree, and a subtree is balanced behind each
of them. The lane gates drive about 1,000 registers each, the history entry
gates a few each. Every gate with more than 100 registers is turned into an
ICGx4 before the tree is built, so that the large subtrees start from a fast
edge. In r07 these are seven gates: the four lane gates, the ingress capture
gate, the sequencer's error-word gate and the sum unit's pipeline gate. A
trial tree that kept ICGx1 gates throughout gave 110.3 ps of register skew
and one port register 46.5 ps from the mean, beyond its 44.4 ps bound.

The twelve SRAM clock pins of the eight macros are taken off their nets
before the tree is built, because the tree builder would otherwise put them
on a macro tree of their own whose arrival differs from that of the
registers that feed them. After the tree, each macro gets a buffer of its
own beside its clock pin, driven from the level above the leaves of its
clock (``clk``, or the lane gate for an accumulator macro).

Port registers must arrive within 5% of the period or 30 ps of the mean
register arrival. After the tree the constraints are read again with the
clock propagated, so port delays count from that mean, and timing is
repaired for setup at SS and for hold at SS and FF with a hold margin of
12 ps. The margin covers the 10 ps by which the worst hold slack fell from
global route to sign-off at FF on the r04 layout (+14.9 ps to +4.6 ps).

Repair keeps slew and capacitance within 80% of their limits at placement,
after the tree and at global route. The extracted wires of the routed block
are longer than the estimates of those stages, and with repair to the full
limit the r04 layout had 39 pins over the slew limit at sign-off.

Clock tree budget
~~~~~~~~~~~~~~~~~

A register-to-register path at SS has 889 ps, less 25 ps of setup
uncertainty. The 5% derates also act on the clock paths, late on the launch
side and early on the capture side, over the part of the tree that the two
registers do not have in common. A path between registers that have only the
root in common therefore loses about 10% of the insertion delay, 33 ps at
the r08 mean of 333 ps, so every buffer level that the tree does not need
costs setup slack. The spread between the gate subtrees shows after the tree
as hold violations, which repair fixes with buffers. The port delays count from
the mean arrival, so the insertion delay costs the port budgets nothing, but
a port register that arrives away from the mean loses the difference. That
difference is the one limit on the tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Figure
   * - port registers against the mean arrival, ``clk``
     - 5% of the period, 44.4 ps
     - 24.3 ps at SS, 13.2 ps at FF (r08)
   * - port registers against the mean arrival, ``cfg_clk``
     - 5% of the period, 250 ps
     - 1.1 ps (r08)
   * - clock slew at TT
     - 60 ps
     - 30.0 ps (r08)
   * - insertion delay of ``clk``, mean at SS
     - none, given to the chip for balancing
     - 378.3 ps after the tree (r07), 333.2 ps extracted (r08)
   * - register arrival spread on ``clk`` at SS
     - none, repaired as hold
     - 350.9 to 440.4 ps after the tree (r07), clock skew 78.0 ps (r08)
   * - hold repair after the tree
     - from the area that the 48% start leaves
     - 3,756 buffers for -54.6 ps of hold (r07)

Test
----

The block uses full scan in eight chains, stitched by location after placement
and balanced within 10%. ``scan_in`` and ``scan_out`` are declared in the RTL,
with the outputs tied low until the flow stitches them. A chain crosses
between the ``clk`` and ``cfg_clk`` domains only through a lockup latch. In
shift mode both clocks run at 10 ns. The ASAP7 scan flip-flop has only an
inverted output, so every chain inverts at each stage.

The ``clk`` registers are cut into eight strips by x. Each chain runs north
on the west half of its strip and back south on the east half, so both of its
ends lie near the south scan pins. Inside a strip half the registers are
ordered by clock gate and then by y, because a chain that stays behind one
gate sees only the skew inside that gate's subtree and needs fewer hold
buffers. Gates with fewer than 16 registers (the history entries) share one
group. Chain 7, the easternmost, starts with the ``cfg_clk`` registers and
reaches its ``clk`` registers through the lockup latch. With chains ordered
by location alone, 3,758 of the hold buffers of r04 ended on a scan input,
and with this order 890 of those of r06. In r07 chains 0 to 6 hold 806
flip-flops and chain 7 holds 807, and the shift simulation of the routed
netlist passes on every chain.

``scan_en`` drives the scan enable of every flip-flop and the test enable of
every clock gate, about 6,500 pins. It is built as a planned tree before
placement, because the far ends of a net left to repair missed the slew limit
once the wires were extracted. A leaf buffer drives the enable pins in each
bin of 5.4 by 10.8 um, and a column buffer drives the leaves of each half
column. In r07 the tree has 241 leaf buffers under 21 column buffers for
6,528 pins.

Floorplan
---------

Outline
~~~~~~~

The die is W by 1.5W, and the core is what remains inside a margin of
2.16 um (8 rows, 40 sites) on each side. The statement of work sets the
aspect, and the floorplan uses the height in two ways. The west edge holds
the 162 ingress pins level with the stacked burst buffers, which take 132 um
with the gap between them. Between the north and south pairs of accumulator
macros (33.6 um each) and the 14 um south strip, the core keeps about 98 um
of height for the history file and the inner rows of the lanes. The width
then follows from the area.

The starting utilization is 48% of the core, low on purpose. Each stored
history bit drives 24 read trees, and 192 data bits and 24 address buses of
6 bits converge on the lanes, so the history file needs far more tracks
than its cells suggest. The area above 48% also takes the repair steps. In
r07 the standard cells grew from 6,874 um² at the floorplan to 7,876 um²
routed, with the scan flip-flops, the clock trees and the repair buffers, and
cells and macros filled 52% of the core (10,931 um², the flow's final
report). Global routing had no overflow at that fill, with 37.1% of the M2
and 41.7% of the M3 resources in use.

The outline was solved once, at the RTL freeze (commit a5d5839), and is
fixed since, so every later netlist starts near 48% of the same core. The
floorplan hook summed the standard cells and the macro outlines of the
synthesized netlist (A) and solved (W - 2m)(1.5W - 2m) = A / 0.48 for the die
width, with m = 2.16 um. That gives W = (5m + sqrt(m² + 6·A / 0.48)) / 3,
which is rounded up to a multiple of 0.54 um (10 sites), so that 1.5W is a
whole number of rows (0.81 um is three) and every core edge lies on the site
grid. The hook now sets the fixed outline and reports the fill of each
netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - At the freeze (a5d5839)
     - Run r07 (b3b9ca1)
   * - standard cells of the synthesized netlist
     - 6,980 um² (53,701 cells)
     - 6,874 um² (52,685 cells)
   * - macro outlines
     - 3,055 um² (8 macros)
     - 3,055 um² (8 macros)
   * - core needed at 48%
     - 20,906 um²
     - 20,684 um²
   * - W from the formula, rounded up
     - 121.66 um, 122.04 um
     - fixed at 122.04 um
   * - die
     - 122.04 by 183.06 um
     - 122.04 by 183.06 um
   * - core
     - 117.72 by 178.74 um, 21,041 um²
     - 117.72 by 178.74 um, 21,041 um²
   * - starting utilization
     - 47.7%
     - 47.2%

Macro placement
~~~~~~~~~~~~~~~

The data flows from west to east. Every kit SRAM has all of its signal pins
on one edge on M4, which R0 turns to the west and MY to the east, so each
macro is mirrored to face the logic that it serves. Every macro has a 2 um
halo, and no other macro stands within 10 um of its pin edge. The macro
script places each macro by a rule on the core edges and snaps it to the
site and row grid.

.. list-table::
   :header-rows: 1

   * - Macro
     - Rule
     - Lower-left corner in r07 (um)
   * - decision buffer, fakeram7_256x32 (8.36 by 42 um)
     - 12 um from the west core edge, lower half of a stack centred on the
       core middle, R0
     - (14.148, 25.392) R0
   * - error buffer, fakeram_256x128 (16.72 by 84 um)
     - above the decision buffer after a 6 um gap, R0
     - (14.148, 73.440) R0
   * - accumulator of lane 0 and lane 2, fakeregfile_128x64 (8.36 by
       33.6 um)
     - 10 um east of the error buffer, against the north core edge (lane 0)
       or on top of the south strip (lane 2), MY
     - (40.878, 147.168) and (40.878, 15.936), MY
   * - accumulator of lane 1 and lane 3
     - against the east core edge, north (lane 1) or on top of the south
       strip (lane 3), R0
     - (111.510, 147.168) and (111.510, 15.936), R0
   * - schedule macros, fakeram7_64x28 (14.63 by 6 um)
     - on the south core edge, pins facing each other across a 10.5 um
       channel centred at 45% of the core width, MY and R0
     - (35.208, 2.160) MY and (60.372, 2.160) R0

The rules follow from the data flow and from pin access.

* Only about 235 ps remain from an ingress pin to its first flip-flop, so the
  capture registers sit in a column against the west pins. The 12 um column
  holds the 162 capture flip-flops (59 um² of SDFHx1) and the beat control
  with room to spare, and keeps every ingress wire short.
* The burst buffers face the capture column, because every beat is written
  from it. The stack is centred on the core middle, and the ingress pins are
  placed level with it. The 6 um gap holds the two 2 um halos and a 2 um
  channel.
* Each accumulator macro stands at the outer corner of its lane, pins facing
  the lane's correlation datapath. The lanes fill the four quadrants east of
  the buffers, and the history file lies beside all of them. The west
  accumulators stand 10 um east of the error buffer's back, which leaves a
  channel where the two overlap in height.
* The south strip is 14 um high. It takes the 6 um schedule macros and a
  band of sequencer and register-port logic above them, near the south pins.
* The schedule channel centre lies at 45% of the core width, between the
  sequencer's state logic to the west and the register port to the east.

The schedule channel carries the pins of both macros. Each has 65 signal
pins on a 6 um edge, so 130 wires leave on M4 into the channel and turn onto
vertical tracks, which takes about 6.2 um of M5 at its 0.048 um pitch. The
rest of the channel takes the buffers on those nets. In r07 it held 240
cells (21 um² of its 63 um², mostly hold and repair buffers and three clock
buffers), and the 56 ``lane_pair`` registers that take the schedule words
sat just west of and above the macros. Both needs fit the 10 um pin
clearance that every macro keeps. Each macro is snapped down to the
0.054 um site grid on its own, which can take up to a site off the channel,
and r04, placed with a 10.0 um channel, ended at 9.99 um. The script
therefore asks for 10.5 um, and r07 ended at 10.53 um.

Standard cells
~~~~~~~~~~~~~~

The placer puts the standard cells without regions or guides. In r07 the
history storage gathered in a column between the error buffer and the lanes
(90% of its registers within x 37 to 53 um and y 70 to 137 um), beside all
four lanes. Lanes 0 and 1 took the north half and lanes 2 and 3 the south
half, each beside its accumulator macro. The registers of the sum and power
unit lie mostly in the middle rows east of the history file (median at
x 91 um, y 81 um).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails on every row boundary, 0.018 um
   * - M5
     - 0.12 um, a VDD and VSS pair every 5.4 um in the core, and a pair
       every 0.54 um over the M4 supply pins of every SRAM macro
   * - M6
     - 0.288 um, a pair every 5.4 um
   * - M7
     - 0.544 um, a pair every 10.8 um
   * - M8
     - 1.6 um, a pair every 10.8 um, the two straps of a pair 2.2 um apart,
       the first (VSS) 0.4 um above the south core edge
   * - M9
     - 1.6 um, a pair every 10.8 um, the supply pins

The M5 straps give each M2 rail a via stack every 5.4 um. M6 and M8 both run
horizontally, and the grid generator cuts no via between parallel straps
(PDN-0179 in run r02), so the M7 straps carry the stacks from M6 to M8. The
cut pitches of the V6, V7 and V8 arrays are set so that the arrays keep the
via spacing rules, which the generator's default arrays break.

The grid is sized at the schedule macros on the south edge, where the r04
layout had its worst static drop (4.97% on VDD and 3.64% on VSS in run r05,
against 3%). Three changes follow from that place.

* Each macro's current enters its M4 supply pins at one point, and every via
  to M5 is a single cut of 11.8 ohm. With only the core's M5 straps, a pair
  every 5.4 um, the current ran up to 2.4 um along a 0.096 um M4 pin. Every
  macro therefore gets M5 straps of its own, a pair every 0.54 um over its
  pins. They stop on M5, so the core's M6 and M7 straps still cross the
  macros and take their current. A macro grid with its own M5 and M6 straps
  left the macros unconnected (PSM-0038), because the core's straps then
  stopped at the macro grid.
* With the M8 pair 3.8 um apart, the nearest VDD strap lay 5 um north of the
  6 um tall schedule macros, and their current came down a single M7 strap.
  The pair is now 2.2 um apart and starts 0.4 um above the core edge, so a
  VSS and a VDD strap both cross the macros.
* The M7 and M8 pitch is 10.8 um, the M9 pitch, in place of 21.6 um. At
  10.8 um the M7 straps cover 10% of the M7 area, and 5.4 um would double
  that on a signal layer that the history file needs.

OpenROAD's static analysis of the r04 layout with the kit's sheet and via
resistances put the drop at 5.27% on VDD and 3.83% on VSS without the macro
straps, 2.99% and 2.25% with them, and 2.26% and 2.29% with the M8 pair moved
as well. Sign-off run r25 of the r07 layout, at the power of the workload's
bursts, measured 2.03% on VDD, worst at lane 1's accumulator macro in the
north-east corner, and 1.57% on VSS, both within the limit.

In a chip the drop of the chip's grid up to the block's M9 pins adds to the
block's own, so the 3% limit per rail is split between the two levels.

Budgets
-------

The figures are those of sign-off run r08 of the r07 layout, at SS with
extracted parasitics unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Figure
   * - Ingress pin to first flip-flop
     - 889 - 578 - 25 = 286 ps, about 235 ps after setup and clock derate
     - met, its own slack not measured
   * - Result link and ``done``, clock to pin
     - 889 - 400 - 25 = 464 ps, about 449 ps after the launch derate
     - met, +219.3 ps at ``res_data[27]``
   * - ``res_ready``, pin to flip-flop
     - 464 ps
     - met, its own slack not measured
   * - Register port
     - 3.0 ns of the 5.0 ns ``cfg_clk`` period
     - met
   * - Register-to-register setup and hold
     - 889 ps with 25 ps setup and 8 ps hold uncertainty, hold also at FF
     - setup +20.2 ps, hold +5.4 ps at FF
   * - Macro read
     - about 240 ps clock to output at SS (typical view, 10% derate),
       registered before any logic
     - estimate, the SRAM views are typical only
   * - Starting utilization
     - 48% of the core
     - 47.2% (r07)
   * - Static IR drop
     - 3% of the supply on each rail, split with the chip in a hierarchy
     - 2.03% on VDD, 1.57% on VSS (r25)
   * - SLVT cells
     - at most 35% of all cells
     - 0.32% (r07, ``scripts/slvt_share.tcl``)

Speed grade 1g25
----------------

The 1.25 GHz grade, ``corydon_nle_1g25``, is the released layout with the
core clock at 800 ps. Its RTL, ports, pin order, outline, macros, grid,
chains and scan-enable tree are those of release 1.0, and its port budgets
keep their share of the period (ingress 520 ps, result link, ``done`` and
the other core-clock ports 360 ps, register port and scan shift unchanged).

Internal paths lose 89 ps against release 1.0. The ingress loses only 31 ps,
because its input delay shrinks by 58 ps, and the result link and ``done``
lose 49 ps. Timed at 800 ps with the grade's budgets (run r13, SS, extracted,
``scripts/grade_timing.tcl``), the released layout misses on 221 endpoints:

.. list-table::
   :header-rows: 1

   * - Class (by endpoint)
     - Endpoints
     - Below 0
     - Worst at 800 ps
     - Made up by
   * - lane accumulator write data
     - 712
     - 124
     - -68.3 ps
     - SLVT on the failing paths
   * - estimate sum and power squares
     - 915
     - 22
     - -68.8 ps
     - SLVT on the failing paths
   * - lane correlation multipliers
     - 1,424
     - 19
     - -66.9 ps
     - SLVT on the failing paths
   * - lane estimate sums
     - 1,396
     - 37
     - -53.7 ps
     - SLVT on the failing paths
   * - result link and ``done``
     - 217
     - 3
     - -23.5 ps
     - SLVT on the failing paths
   * - lane triplet products
     - 1,312
     - 15
     - -17.9 ps
     - SLVT on the failing paths
   * - reset inputs, bounded by the period
     - 1
     - 1
     - -10.3 ps
     - SLVT on the failing path
   * - ingress capture
     - 162
     - 0
     - +53.4 ps
     - nothing needed
   * - history-file read ports
     - 388
     - 0
     - +46.4 ps
     - nothing needed
   * - lane estimate multipliers, other lane registers, sequencer,
       result power registers, history-file writes, ingress and register-port
       registers
     - 7,283
     - 0
     - +77.1 ps or more
     - nothing needed

The shortfall is at most 69 ps on paths of 10 to 20 LVT cells, and an SLVT
twin is 15 to 25% faster than its LVT cell at SS with the same footprint and
pins. SLVT on the failing paths therefore makes up every class without moving
a cell or a wire, so the grade keeps the released placement and routing, and
its LEF equals the released one. The swaps cost a few percent of the SLVT cap
of 35%, which leaves the cap free for a later grade.

The other levers were not needed and were not run: synthesis for delay, gate
and repeater sizes, a new clock tree, placement density around the lanes and
the history band, and repair margins. No class needs an RTL change.

The grade's ECO (``flow/grade_eco.tcl``) swaps every LVT cell on the clk
paths below +10 ps at SS, then swaps back and freezes at LVT each swapped
cell on a path whose hold slack at FF is below +6 ps, in the functional and
the shift mode, until hold takes nothing back. Clock-tree cells, clock gates
and the hold buffers keep LVT, so the clock arrivals, the port-register
offsets and the hold repair of release 1.0 stay. Hold at FF is therefore
that of release 1.0, and setup at SS is limited by paths whose cells are
all SLVT already.

Release 1.2, programmable burst length
--------------------------------------

Release 1.2 adds the ``BURST`` register (address 0x0009, reset value 255)
and raises the version in ``ID`` to 2 (:doc:`interface`, register map). A
burst ends with the beat that has ``ing_last``, or with the beat whose index
from 0 equals ``LENGTH``, whichever comes first. With ``LENGTH`` at 255 the
block behaves as release 1.0. The ports, the result record, the latency
B + (N + 1)·P + 72 and the throughput of P cycles a symbol do not change,
because a burst of one beat was already possible with ``ing_last`` on beat 0,
so the engine, the history fill and the lanes' masking need nothing new.

Burst end
~~~~~~~~~

The ingress counts the accepted beats of a burst in ``beat_count``. It ends
the burst in the cycle in which it accepts a beat that has ``ing_last`` or
whose count equals the limit:

.. list-table::
   :header-rows: 1

   * - Beat
     - Limit
   * - beat 0 (``beat_count`` = 0)
     - ``BURST.LENGTH``, the register in the register map
   * - beats 1 to 255
     - ``length_copy``, loaded from ``BURST.LENGTH`` when beat 0 is accepted

Beat 0 cannot use the copy, because the copy is loaded at the end of the
cycle that accepts beat 0, and it would hold the previous burst's value. The
later beats cannot use the register, because firmware can write it at any
time. ``length_copy`` is clocked by the capture clock gate, which is open in
every cycle while capture is armed and during the core reset. It is therefore
loaded with every beat 0 whatever the register port does, and it is set to
255 by the core reset, as ``BURST`` is. A write that the core performs at
the edge that loads the copy, or later, is not seen by that burst at all,
and one performed at the edge that takes beat 0 at the pins, or earlier, is
seen by all of it, so a burst is always judged by one value
(:doc:`interface`, burst length and capture).

The register sits in the register map beside ``CTRL`` and is reset by the
same core reset. The address decode takes 0x0009 as a register, and the read
multiplexer returns ``LENGTH`` in bits 7 to 0. The change adds 16 flip-flops
(8 for ``BURST``, 8 for the copy), an 8-bit compare with its select, the
decode of address 9 and one input of the read multiplexer.

Physical ECO
~~~~~~~~~~~~

Release 1.2 is made as an ECO on the released routed database of each
grade: the layout of run r07 for ``corydon_nle_eco1`` and that of run r14
for ``corydon_nle_1g25_eco1``. Every released cell, macro, wire, tree and
chain carries over, and closure starts from signed-off timing. The change
adds cells in the base layers, so release 1.2 needs a full mask set. The
spare cells that it places let a later change be made in the metal layers
alone.

``flow/eco1/run.sh`` runs the stages below and saves a database after each.
A stage runs again only when the content of one of its inputs changes. The
route stage is not finished: the ways of routing the changed nets tried so
far either route the whole block again or lose released wires (run r17), so
both ECO layouts stop at the hold stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - resynthesis
     - ``1_2_yosys.v``
     - the patched RTL with the release's synthesis settings
   * - functional patch
     - ``eco1_1_functional.odb``
     - copies the fan-in cones of the changed registers into the released
       database and removes the gates that no longer drive anything
   * - placement
     - ``eco1_2_place.odb``
     - places the new cells next to the cells that they connect to, with
       every released cell locked, and links the new registers into the
       chains
   * - spares
     - ``eco1_3_spares.odb``
     - places about 1% of spare cells in clusters over every unit
   * - threshold voltage (1g25 only)
     - ``eco1_4_vt.odb``
     - the grade's SLVT swap at 800 ps on the patched database
   * - hold
     - ``eco1_5_hold.odb``
     - raises hold at FF with delay cells on the short branch
   * - route
     - ``5_route.odb``
     - incremental global and detailed route of the changed nets, then
       fill
   * - finish
     - ``6_final.odb``, ``6_final.gds``
     - the flow's final report and GDS

The functional patch compares the resynthesized netlist with the released
database at every sink: the D pin of each register, the enable of each
clock gate, each macro input and each output port. It simulates both on
8,192 random values of the cone leaves (register outputs, macro outputs and
inputs), which match by register name, so that only sinks whose function
changed are taken. Each changed cone is copied only down to the first net
whose function the database already has. After the patch the same
comparison is run again on the patched database and must find no
difference. ``equiv`` in sign-off then proves the final netlist against the
resynthesized one.

The new registers are scan flip-flops of the release's type (SDFHx1). Each
takes its clock from the leaf net of the nearest released register of its
own module and clock: the ``BURST`` register from the register map's
registers beside ``CTRL``, and ``length_copy`` from the ingress capture
registers on the capture gate (:doc:`design_review`, E-1). No clock gate is
added and no tree is rebuilt. Each is linked into the scan chain after the
nearest released scan flip-flop on the same clock net, so chain lengths grow
by at most 16.

Hold
~~~~

Both released grades sign off with +5.4 ps of hold at FF, and chip-level
flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
Release 1.2 therefore raises hold to at least +10 ps at FF in both modes.
The hold stage times the database at FF in each mode, one session a mode as
sign-off does, with the wires extracted from the released layout, and takes
every path below 13 ps. For each, it walks back from the endpoint and puts
a BUFx2 (12 to 14 ps at FF, 21 to 25 ps at SS) in front of the first load
pin whose worst setup slack at SS, at the level's own period, is 40 ps or
more. A pin that a long path shares is passed over for one nearer the
launch. Rounds repeat until no path is below 13 ps. The grade runs its
threshold-voltage step before this stage (:doc:`design_review`, E-4).

Spare cells
~~~~~~~~~~~

About 1% of the standard cells are added as spares, in clusters of twelve:
two NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AO22x1, one AOI21x1, one
AOI22x1, one SDFHx1 and the cluster's own TIELOx1, which ties every input
low. The kit has no two-input multiplexer, so an AO22x1 with one of the
cluster's inverters on the select serves as one. The clusters are shared
out over the units by their register count, two at least a unit, and
spread over each unit's registers. Spares are marked dont_touch and are
left out of the SLVT share, which counts working standard cells only
(:doc:`design_review`, E-5).
