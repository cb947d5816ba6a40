Corydon-NLE integration notes
=============================

``corydon_nle`` is one flat ASAP7 hard macro. The carrier-recovery slicer
feeds it from the west, the performance monitor takes its result link on the
east, and the register bus, the scan ports, both clocks and both resets enter
from the south. These notes give you what you need to place it in the chip
and to close the chip around it. The function and the ports are specified in
:doc:`interface`, and the floorplan and budgets are derived in :doc:`plan`.

The layout figures come from run r07, the routed layout of the RTL of
commit b3b9ca1, and the sign-off figures from sign-off run r08 of the r07
layout. The views in ``views/`` were written from the same layout. Each
table names its run. The 1.25 GHz grade, which differs only in its ``clk``
budgets and threshold voltages, is described in the last section.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r07)
   * - die
     - 122.04 by 183.06 um, origin at the south-west corner
   * - core
     - 2.16 to 119.88 um in x, 2.16 to 180.90 um in y
   * - standard-cell rows
     - 0.27 um high, sites of 0.054 um
   * - orientation
     - as built (R0), for which the edges below hold

Every signal pin is a shape 0.024 um wide that reaches 0.084 um in from the
die edge, on M4 along the west and east edges and on M5 along the south
edge. The flow places each interface within its own region of an edge. The
order of the bits within a bus is left to the pin placer, so take the exact
positions from the LEF. The positions below are the centres of the pin
shapes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, layer
     - Region rule
     - Pins in r07
   * - ``ing_valid``, ``ing_last``, ``ing_data[159:0]``
     - west, M4
     - level with the decision and error buffers (y 25.39 to 157.44 um)
     - y 41.10 to 149.68 um
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``done``
     - east, M4
     - 30% to 70% of the height (y 54.92 to 128.14 um)
     - y 54.92 to 92.46 um
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, M5
     - 5% to 35% of the width (x 6.10 to 42.71 um)
     - x 9.42 to 42.64 um
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - south, M5
     - 40% to 55% of the width (x 48.82 to 67.12 um)
     - ``clk`` 48.88, ``cfg_clk`` 54.06, ``cfg_rst_n`` 62.99, ``rst_n``
       67.12 um
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - south, M5
     - 58% to 95% of the width (x 70.78 to 115.94 um)
     - x 70.86 to 78.73 um

Layers and power
----------------

The block routes its signals on M2 to M7 and uses M8 and M9 for supplies
only. The grid that the block builds for itself has M1 and M2 rails on every
row, M5 and M6 straps in pairs every 5.4 um, and M7, M8 and M9 straps in
pairs every 10.8 um. Each SRAM macro has M5 straps of its own, a pair every
0.54 um across its M4 supply pins. The M7 straps carry the via stacks from
M6 to M8, because both of those run horizontally. The first M8 pair lies
against the south core edge, so both supplies cross the schedule macros
there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1
     - cell pins and supply rails
   * - M2
     - signals and supply rails
   * - M3
     - signals
   * - M4
     - signals, the west and east pins, the SRAM pins
   * - M5
     - signals, supply straps in the core and over the SRAM macros, the
       south pins
   * - M6, M7
     - signals and supply straps
   * - M8
     - supply straps, horizontal
   * - M9
     - supply straps, vertical, which are also the block's supply pins

The LEF obstructs every layer from M1 to M9 over the whole block, so the chip
routes no signal across it. Route chip wires around the outline.

The supply pins are the M9 straps. Your chip grid must connect to them at
their own pitch, a VDD and VSS pair every 10.8 um. If your grid also runs on
M9 over the block, its straps must lie exactly on the block's, net for net.

.. list-table::
   :header-rows: 1

   * - M9 supply pins (r07)
     - Figure
   * - width
     - 1.6 um
   * - extent in y
     - VSS 1.760 to 180.909 um, VDD 2.151 to 180.909 um
   * - VSS strap centres
     - x = 4.16 + 10.8·k um, k = 0 to 10
   * - VDD strap centres
     - x = 9.56 + 10.8·k um, k = 0 to 10

The VSS straps reach 0.39 um further south than the VDD straps, down to the
first M8 strap, which is VSS.

Clocks
------

Both clock pins are on the south edge. Each tree is built from LVT BUFx12 and
BUFx8 buffers only. ``clk`` and ``cfg_clk`` are asynchronous to each other,
and in functional mode the chip needs no phase relation between them.

The port delays of the block count from the mean clock arrival at its
registers, not from its clock pin. To balance the chip's clock tree, deliver
``clk`` to the block's pin earlier than to the neighbouring flip-flops by the
block's insertion delay at each corner. The Liberty models already carry the
insertion delay in their arcs, so chip timing with the models needs no
adjustment.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register arrival at SS
     - at TT
     - at FF
   * - ``clk``
     - 333.2 ps
     - 246.6 ps
     - 197.6 ps
   * - ``cfg_clk``
     - 69.7 ps
     - 51.7 ps
     - 41.3 ps

These figures are from sign-off run r08 of the r07 layout, with extracted
parasitics. The registers on port paths arrive within 24.3 ps of the mean
on ``clk`` at SS (17.1 ps at TT, 13.2 ps at FF) and within 1.1 ps on
``cfg_clk``, against a limit of 44.4 ps and 250 ps. Inside the block, the
``clk`` registers arrived between 350.9 and 440.4 ps at SS in the clock-tree
report of r07, which uses placement parasitics and no derate.

Port timing by mode
-------------------

The constraints are ``constraints/corydon_nle_func.sdc`` and
``constraints/corydon_nle_shift.sdc``. Every delay below counts from the mean
register arrival of its clock. Every input is driven by a BUFx4 and every
output drives 5 fF. The derates are 5% early and late, and 10% on the SRAM
macros, whose timing views are typical only. Setup uncertainty is 25 ps and
hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay max, min
     - Output delay max, min
   * - ``ing_valid``, ``ing_last``, ``ing_data``
     - func
     - ``clk``
     - 578 ps, 0
     -
   * - ``res_ready``
     - func
     - ``clk``
     - 400 ps, 0
     -
   * - ``res_valid``, ``res_data``, ``done``
     - func
     - ``clk``
     -
     - 400 ps, 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - func
     - ``cfg_clk``
     - 2.0 ns, 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - func
     - ``cfg_clk``
     -
     - 2.0 ns, 0
   * - ``scan_en``, ``scan_in[6:0]``
     - func
     - ``clk``
     - 400 ps, 0
     -
   * - ``scan_in[7]``
     - func
     - ``cfg_clk``
     - 400 ps, 0
     -
   * - ``scan_out``
     - func
     - ``clk``
     -
     - 400 ps, 0
   * - ``rst_n``, ``cfg_rst_n``
     - both
     - own clock
     - bounded to 889 ps from the pin to the first synchronizer flip-flop,
       no hold check
     -
   * - every other port
     - shift
     - ``scan_in[7]`` and the register port on ``cfg_clk``, the rest on
       ``clk``
     - 4.0 ns, 0
     - 4.0 ns, 0

The ingress input delay assumes that the slicer drives these pins from its
decision logic without a flip-flop, so the chip takes 578 ps of the 889 ps
cycle for the slicer's logic and the wire to the block. The result link and
``done`` leave 400 ps for the chip's wire and the monitor's input logic. The
register port assumes a requester on ``cfg_clk`` with 2.0 ns of its own logic
and wire on each side. In functional mode you tie ``scan_en`` to 0, and
sign-off holds it there by case analysis.

Internal margins
----------------

Chip-level flat timing can read a few picoseconds worse than the block
alone, mostly on hold, because the chip's clock reaches the block's pin
with its own skew and slew. Hold inside the block is thin at FF, so keep the
chip's clock skew at the ``clk`` pin within a few picoseconds of what the
models assume, and time the chip flat with the block's netlist and SPEF
where you can.

.. list-table::
   :header-rows: 1

   * - Worst internal slack (ps)
     - SS
     - TT
     - FF
   * - release 1.0, setup, func (r08)
     - +20.2
     - +148.0
     - +178.8
   * - release 1.0, hold, func and shift (r08)
     - +26.7
     - +14.8
     - +5.4
   * - release 1.0, setup, shift (r08)
     - +438.7
     - +563.1
     - +630.8
   * - 1g25, setup, func (r14)
     - +6.5
     - +118.0
     - +147.2
   * - 1g25, hold, func and shift (r14)
     - +18.6
     - +10.4
     - +5.4
   * - 1g25, setup, shift (r14)
     - +366.5
     - +484.0
     - +545.7
   * - release 1.2 at 889 ps, setup, func (r24)
     - +19.8
     - +139.5
     - +176.4
   * - release 1.2 at 889 ps, hold, func and shift (r24)
     - +32.3
     - +20.2
     - +10.6
   * - release 1.2 at 889 ps, setup, shift (r24)
     - +796.0
     - +826.4
     - +841.5
   * - release 1.2 at 800 ps, setup, func (r24)
     - +9.7
     - +101.7
     - +145.1
   * - release 1.2 at 800 ps, hold, func and shift (r24)
     - +30.1
     - +19.4
     - +13.0
   * - release 1.2 at 800 ps, setup, shift (r24)
     - +723.7
     - +746.0
     - +756.8

Resets
------

Each reset is asynchronous, active low, and passes a two-flop synchronizer
inside the block. Hold it low for at least 20 ns with both clocks running. At
power-up assert both together. :doc:`interface` gives what each reset alone
does to traffic on every port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n``
     - the core: capture, engine, result link, ``CTRL``, ``STATUS``,
       ``DROPPED``, the last-burst and power registers, the sequence number,
       and the core side of the register crossing
     - the coefficient, accumulator and schedule memories, the burst
       buffers and the history file
   * - ``cfg_rst_n``
     - the configuration side of the register crossing and ``reg_ack``
     - the core, which runs on, and ``reg_rdata``

Scan
----

The block has full scan in eight chains, stitched by location after
placement. ``scan_in[c]`` and ``scan_out[c]`` are the ends of chain c, and
``scan_en`` selects shift for every chain. It enters one buffer tree inside
the block, which drives the scan enable of every flip-flop and the test
enable of every clock gate. Each stage inverts, because the ASAP7 scan
flip-flop has only an inverted output. A lockup latch (DLLx1) joins the
``cfg_clk`` registers at the head of chain 7 to its ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - Chain (shift simulation of r07)
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - 806
     - true
   * - 7
     - 807, starting with the ``cfg_clk`` registers, one lockup latch
     - inverted

To shift, set ``scan_en`` to 1, keep ``rst_n`` and ``cfg_rst_n`` high, hold
the functional inputs, and run both clocks at 10 ns in phase. Every clock
gate passes the clock while ``scan_en`` is high. A load takes 807 cycles
(8.07 us). ``scripts/scan_shift.sh`` simulates exactly this setup on the
routed netlist.

Power and IR drop
-----------------

The power of each level is that of the sustained workload (bench
``workload``, ``cfg_clk`` at 5.0 ns and ``clk`` at the level's period) at
TT, averaged over its four bursts: from the first beat, once the run has
written every ``SCHED`` and ``COEF`` word, to the end of the run. It is an
estimate, because the SRAM models have typical views only and their power
is the kit's Liberty figure plus the specification's figure for each macro.

.. list-table::
   :header-rows: 1

   * - Power at TT, mW (run r25)
     - ``corydon_nle``
     - ``corydon_nle_1g25``
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - clock network
     - 8.2
     - 9.2
     - 8.2
     - 9.2
   * - sequential cells
     - 10.2
     - 11.4
     - 10.2
     - 11.5
   * - combinational cells
     - 13.4
     - 14.9
     - 13.5
     - 15.1
   * - SRAM macros
     - 47.5
     - 52.7
     - 47.5
     - 52.7
   * - total
     - 79.3
     - 88.2
     - 79.4
     - 88.4

The static IR drop is measured at that power from ideal supplies at the
block's M9 pins. In the chip the drop of your grid up to those pins adds to
the block's own, and the 3% limit per rail covers the sum. Your grid may
therefore drop no more than 3% less the block's figure at the block's pins.

.. list-table::
   :header-rows: 1

   * - Static IR drop (run r25)
     - VDD
     - VSS
     - left to your grid, VDD and VSS
   * - ``corydon_nle``
     - 2.03% (14.2 mV)
     - 1.57% (11.0 mV)
     - 0.97%, 1.43%
   * - ``corydon_nle_1g25``
     - 2.25% (15.8 mV)
     - 1.74% (12.2 mV)
     - 0.75%, 1.26%
   * - ``corydon_nle_eco1``
     - 2.03% (14.2 mV)
     - 1.56% (11.0 mV)
     - 0.97%, 1.44%
   * - ``corydon_nle_1g25_eco1``
     - 2.25% (15.8 mV)
     - 1.74% (12.2 mV)
     - 0.75%, 1.26%

At every level the worst VDD drop is at the accumulator macro of lane 1 in
the north-east corner, at (115.7, 164.1) um, and the worst VSS drop at the
clock buffer of an SRAM macro, at (52.0, 48.1) um. Plan your grid with the
grade that the chip runs: at 1.25 GHz it may drop 0.75% of the supply on
VDD and 1.26% on VSS at the block's pins.

Views
-----

``make views`` builds the hand-off views from the final database of the flow
into ``build/views``. It copies the GDS, and the flow's SPEF under the name of
each corner, because the kit's extraction rules hold one process corner. It
then runs ``flow/views.tcl`` in one OpenROAD session for each corner, which
writes a Liberty timing model of the routed block, and in one session for
each mode, which writes that mode's SDC. The session at SS also writes the
LEF and the netlist. The models carry no input drivers, so your chip timing
adds the real driver of each input, and each clock-to-output table gives the
flat delay of the routed block at the output load.

``make views-compare`` times every setup, hold and clock-to-output arc of
each model against the routed netlist with its parasitics, and fails on a
difference over 1 ps or a missing arc. ``make views-release`` then copies
the LEF and the two Liberty files into ``views/``. The committed views were
written from the r07 layout, and their comparison passed at both corners:

.. code-block:: text

   compare_views: 1058 arcs, largest difference 0.097 ps, 0 misses   (SS)
   compare_views: 1058 arcs, largest difference 0.055 ps, 0 misses   (FF)

The GDS, netlist, SPEF and SDC are built and not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Where
   * - GDS
     - the routed layout
     - built
   * - LEF
     - abstract with pins, M9 supply pins and obstructions
     - ``views/``
   * - Liberty, SS and FF
     - timing model of the extracted block at each corner
     - ``views/``
   * - netlist
     - the routed Verilog netlist, with the scan chains
     - built
   * - SPEF, SS and FF
     - the flow's extracted parasitics, one file under the name of each
       corner
     - built
   * - SDC
     - constraints of each mode, ``func`` and ``shift``
     - built

Speed grade 1g25
----------------

``corydon_nle_1g25`` is the same block for a 1.25 GHz core clock. Its LEF
equals that of release 1.0 in outline and in every pin's layer and
rectangles, so the chip floorplan takes either grade without a change, and
the cell name in both LEF and Liberty is ``corydon_nle``. The grade is the
released layout with 1,592 LVT cells on its late paths swapped to SLVT twins
of the same footprint, so the placement, the wires, the clock trees, the
scan chains and the supply grid are those of release 1.0. Its views are in
``views/1g25/``. The figures below are from sign-off run r14 of the grade.

Only the ``clk`` port budgets differ. Each keeps its share of the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.0 (889 ps)
     - 1g25 (800 ps)
   * - ``ing_valid``, ``ing_last``, ``ing_data``, input delay max
     - 578 ps
     - 520 ps
   * - ``res_ready``, ``scan_en``, ``scan_in``, ``rst_n``, ``cfg_rst_n``,
       input delay max
     - 400 ps
     - 360 ps
   * - ``res_valid``, ``res_data``, ``done``, ``scan_out``, output delay max
     - 400 ps
     - 360 ps
   * - reset bound to the first synchronizer flip-flop, both modes
     - 889 ps
     - 800 ps
   * - register port, scan shift
     - unchanged
     - unchanged

The clock trees are unchanged, so the insertion delay is that of release
1.0: a mean ``clk`` register arrival of 333.2 ps at SS, 246.6 ps at TT and
197.6 ps at FF. The port registers sit within 24.3 ps of the mean at SS,
17.1 ps at TT and 13.2 ps at FF, against the grade's 40 ps limit.

The grade's power and static IR drop are in `Power and IR drop`_. Leakage
rises from 1.10 to 1.12 mW with the SLVT swaps (run r25).

The internal margins of the grade are in the table of internal margins. Its
setup margin at SS (+6.5 ps) is thinner than that of release 1.0, and its
hold margin at FF (+5.4 ps) is the same.

The models of the grade compare with flat timing as closely as those of
release 1.0:

.. code-block:: text

   compare_views: 1058 arcs, largest difference 0.097 ps, 0 misses   (SS)
   compare_views: 1058 arcs, largest difference 0.055 ps, 0 misses   (FF)

Release 1.2
-----------

Release 1.2 adds the ``BURST`` register and raises the ``ID`` version to 2
(:doc:`interface`, register map). Both grades are built again as an ECO on
their released layouts: ``corydon_nle_eco1`` at 889 ps and
``corydon_nle_1g25_eco1`` at 800 ps. The ports, the pin order and shapes,
the outline, the macros, the supply grid and the scan chains' ends are those
of releases 1.0 and 1.1, and the floorplan check compares each ECO level's
LEF with ``views/corydon_nle.lef``. The views are in ``views/eco1/`` and
``views/1g25_eco1/``, written from the routed ECO layouts of run r24, whose
sign-off runs pass (``signoff run --record``, run r24); the LEF of each is
equal to release 1.0's. The change adds standard cells, so release 1.2
needs a full mask set.

The internal margins of both ECO levels are in the table of internal
margins. The hold repair of release 1.2 raises the worst hold slack at FF
from +5.4 ps to +10.6 ps at 889 ps and +13.0 ps at 800 ps, in both modes,
so chip-level flat timing that reads hold a few picoseconds worse than the
block alone still leaves it positive. Setup at SS is +19.8 ps at 889 ps and
+9.7 ps at 800 ps; the grade's worst path at SS is a released path of a
lane's estimate datapath (``est_term_re_c12`` to ``est_re``, sign-off run
r24).

Reset bound
~~~~~~~~~~~

Each reset input is bounded by a ``set_max_delay`` of one core period to the
first stage of its synchronizer, with clock latency ignored and no hold
check. In releases 1.0 and 1.1 the reset input delay counts from the clock
arrival at the reference register, as the data ports' delays do (about
358 ps of insertion at SS), so the bound measures that insertion, the input
delay (400 ps at 889 ps, 360 ps at 800 ps, 0 in shift mode) and the wire
from the pin to the synchronizer, against one period. It reads tighter than
one period from the pin by about 760 ps at 889 ps. In release 1.2 the reset
input delay counts from the clock edge (``constraints/corydon_nle_eco1.tcl``),
so the bound measures the input delay and the wire to the first synchronizer
stage against one period (run r16). Your reset tree may therefore take up to
the period less the input delay, 489 ps at 889 ps and 440 ps at 800 ps, from
its source to the block's pin.

Spare cells
~~~~~~~~~~~

Each ECO layout holds about 1% of its standard cells as spares, in clusters
of twelve named ``spare_UNIT_K_TYPE_N`` over every unit. A cluster holds two
NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AO22x1, one AOI21x1, one
AOI22x1 and one SDFHx1, and the TIELOx1 ``spare_UNIT_K_tie``, whose net
``spare_UNIT_K_low`` ties every input of the cluster low. The outputs are
open. The AO22x1 serves as a two-input multiplexer with one of the
cluster's inverters on the select, because the kit has none.
``scripts/spare_report.tcl`` lists them by unit.

A later change that needs new gates takes them from the nearest cluster and
is made in the metal layers alone:

1. Take the wanted inputs of the spare off the tie net and connect them, and
   its output, with new wires on M2 to M7. Leave the other spares tied.
2. A spare flip-flop takes its clock from the leaf net of the registers
   beside it, as the new registers of release 1.2 do, and its ``SE`` from
   the scan-enable net of the same registers. It is not on a scan chain, so
   either link it into the nearest chain (``SI`` from the previous flop's
   ``QN``, its ``QN`` to the next flop's ``SI``) or leave it out of scan.
3. The spares are marked dont_touch, so repair and sizing leave them alone.
   Clear the mark on the cells that you use.
