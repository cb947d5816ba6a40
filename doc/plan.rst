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
pipeline, the clocks and the floorplan. The ports, registers and result record
are specified in :doc:`interface`.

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

The terms are shared among LANES lanes (4 in this implementation, the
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

The sequencer issues one entry a cycle to every lane. Counting from the cycle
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
       rounding and write-back; the lane's depth is free as long as the lane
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
131,072 cycles plus one period. The latency from the first beat to ``done`` is

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Capture
     - one per beat, plus 3
   * - History fill
     - 40
   * - Engine
     - (N + 1)·P, because period 0 has no correlation and period N has no
       estimate
   * - Drain and record
     - 32

A 1,024-symbol burst therefore takes about 131,490 cycles (117 us) from its
first beat to ``done``.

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
history file, capture data, the held register-port data) have no reset.

The register port crosses with a four-phase handshake. The request and the
acknowledge each pass a two-flop synchronizer, and the address, write data and
read data are held in registers that have no reset and are loaded only on a
handshake step. Each side also passes an "active" flag, cleared during its
reset, to the other side through a synchronizer. The core serves a request only
while both flags are set, and the configuration side accepts a request only
while the core is active.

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
gates a few each.

The ten SRAM clock pins are taken off their nets before the tree is built,
because the tree builder would otherwise put them on a macro tree of their
own whose arrival differs from that of the registers that feed them. After
the tree, each macro gets a buffer of its own beside its clock pin, driven
from the level above the leaves of its clock (``clk``, or the lane gate for
an accumulator macro).

Port registers must arrive within 5% of the period or 30 ps of the mean
register arrival. After the tree the constraints are read again with the
clock propagated, so port delays count from that mean, and timing is
repaired for setup at SS and for hold at SS and FF with a 15 ps hold margin.

Test
----

The block uses full scan in eight chains, stitched by location after placement
and balanced within 10%. ``scan_in`` and ``scan_out`` are declared in the RTL,
with the outputs tied low until the flow stitches them. A chain crosses
between the ``clk`` and ``cfg_clk`` domains only through a lockup latch. In
shift mode both clocks run at 10 ns. The ASAP7 scan flip-flop has only an
inverted output, so every chain inverts at each stage.

Floorplan
---------

The die is W by 1.5W, derived from the synthesized area at 48% utilization of
the core. The first synthesis at four lanes gave 6,877 um² of standard cells
and 3,055 um² of macro outlines, 9,932 um² in all (run r01). At 48% that needs
a core of 20,690 um², and with a 2.16 um margin on each side the die is
121.5 by 182.25 um with a core of 117.18 by 177.93 um. The floorplan hook
computes these figures from the netlist, so they follow the RTL. The data
flows from west to east.

* The ingress capture registers sit against the west pins, because only about
  235 ps remain from pin to first flip-flop after the input delay, the
  uncertainty, the scan flip-flop's setup and the clock derate.
* The error and decision buffers are placed on the west side, pins facing the
  capture logic.
* The history file forms a band across the middle of the core. The read trees
  of lanes 0 and 1 lie north of it, those of lanes 2 and 3 south of it.
* Each accumulator macro stands at its lane's corner, pins facing the lane.
* The sum and power unit is on the east side of the band, beside the
  result-link pins.
* The sequencer, schedule macros and register port lie along the south edge
  near their pins.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with
the supply pins on M9. M6 and M8 both run horizontally, and the grid generator
cuts no via between parallel straps, so narrow M7 straps (0.544 um, one pair
every 21.6 um, about 5% of the M7 tracks) join them. Signals route on M2 to
M7.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Ingress pin to first flip-flop
     - 889 - 578 - 25 = 286 ps, about 235 ps after setup and clock derate
   * - Result link and ``done``, clock to pin
     - 889 - 400 - 25 = 464 ps, about 449 ps after the launch derate
   * - ``res_ready``, pin to flip-flop
     - 464 ps
   * - Register port
     - 3.0 ns of the 5.0 ns ``cfg_clk`` period
   * - Macro read
     - about 240 ps clock to output at SS (typical view, 10% derate),
       registered before any logic
   * - Static IR drop
     - 3% of the supply on each rail
   * - SLVT cells
     - at most 35% of all cells
