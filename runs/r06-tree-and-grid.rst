r06: power grid, scan order, clock gates and margins, to global route
=====================================================================

Run r06 took the netlist of commit 986cf7b through placement, the clock trees
and global route with the flow changes of commit 7c672cf. It was stopped
after global route, because a change to the lane accumulator (run r07) needed
a new netlist. Its figures decided the flow settings that r07 keeps.

Static IR drop
--------------

The r05 sign-off put the worst drop at the centre of the schedule macro
``u_sequencer.g_sched[0].u_sched.u_macro``:

.. code-block:: text

   drop/VDD  4.973 % (at most 3), 34.8 mV at u_sequencer.g_sched[0].u_sched.u_macro (42.793, 5.28)
   drop/VSS  3.6441 % (at most 3), 25.5 mV at u_sequencer.g_sched[0].u_sched.u_macro (42.793, 4.896)

The current map of OpenROAD's static analysis on the r04 layout, with the
kit's sheet and via resistances, showed where the drop builds up. Each macro's
current enters its M4 supply pins at one point. The core's M5 straps crossed
the schedule macro only twice per supply (every 5.4 um), so the current ran
up to 2.4 um along a 0.096 um M4 pin (5 ohm/um) and through single 11.8 ohm
V4 cuts. Above that, no M8 VDD strap crossed the 6 um tall macros on the south
edge, so their current came down one M7 strap from the M8 strap 5 um north:

.. code-block:: text

   M7,44.9600,3.0570,M7,44.9600,8.4570,2.266e-03
   M7,66.5600,3.0570,M7,66.5600,8.4570,2.376e-03

The macro grid now has its own M5 straps, a pair every 0.54 um over the M4
pins, and stops at M5 so that the core's M6 and M7 straps still cross the
macros. The M8 pair starts 0.4 um above the core edge with 2.2 um between
its straps, so both supplies cross the schedule macros. A macro grid with its
own M5 and M6 straps left the macros unconnected (PSM-0038), because the
core's straps then stopped at the macro grid up to M7.

.. list-table:: Static analysis of the r04 layout with each grid, 0.7 V
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - r04 grid
     - 5.27%
     - 3.83%
     - schedule macro 0
   * - M5 macro straps
     - 2.99%
     - 2.25%
     - schedule macro 0
   * - M5 macro straps, M8 over the south macros (committed)
     - 2.26%
     - 2.29%
     - rows at (38, 171) um

These estimates ran on the r04 placement with its activity. The sign-off
figure of the next routed layout decides the item.

Hold buffers
------------

Of the 6,685 hold buffers of r04, 3,758 ended on a scan input (SI). The
chains were stitched by location only, so a chain passed between lane gates,
ungated registers and history-entry gates whose subtrees have different
arrivals. The stitch now orders each strip half by clock gate (gates with
fewer than 16 registers share a group) and by y inside a group. The hold
margin is 12 ps, from the 10 ps between the r04 hold at global route
(+14.9 ps) and the r05 sign-off hold at FF (+4.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - hold buffers after the clock tree
     - 6,323
     - 4,110
   * - of which end on SI
     - 3,758 (routed count)
     - 890
   * - of which end on D
     - 963 (routed count)
     - 903
   * - hold buffers at global route
     - 362
     - 163
   * - standard-cell area at global route
     - 8,184 um²
     - 7,927 um²

Clock tree
----------

The seven gates with more than 100 registers (the four lane gates, the
ingress capture gate, the sequencer's error-word gate and the sum unit's
pipeline gate) are ICGx4 now. The port registers moved well inside
their bound, but the register skew grew:

.. code-block:: text

   r04  clk  889.0  6371  12  347.1  379.7  455.6   85.0  ...
   r06  clk  889.0  6369  12  342.6  390.2  463.1  108.7  ...
   r06  clk: 20 of 343 port registers shown, largest offset 20.8 ps, 0 beyond 44.4 ps

In r04 the largest port-register offset was 44.4 ps, at the bound.

Scan enable and slew
--------------------

The scan enable is built as a tree before placement: 240 leaf buffers for
6,532 enable pins in bins of 5.4 by 10.8 um, under 22 column buffers. Repair
now keeps slew and capacitance to 80% of their limits at placement, after the
tree and at global route. At global route the flow reported no slew, capacitance
or fanout violation, with 66.9 ps of slack to the slew limit.

The routed ECO was tried on the r04 layout. With OpenRCX extraction alone,
the flow saw no slew violation where sign-off saw 39, because the technology
LEF gives vias no resistance and the extracted wires reached the corners only
through a SPEF. With the platform's via resistance and one SPEF read for each
corner, it saw the same 39 pins and the same hold slack as sign-off
(+4.6 ps). Its detailed route of six changed cells was stopped by the memory
limit (two copies ran at once, 23 GB each), so the ECO stage now skips
routing when repair changes nothing. The flow's final report takes the same
via resistance.

Global route
------------

.. code-block:: text

   M2   356241  132369  37.16%   0 / 0 / 0
   M3   555735  235687  42.41%   0 / 0 / 0
   M4   568246   97579  17.17%   0 / 0 / 0
   M5   552018  118730  21.51%   0 / 0 / 0
   M6   415630   17047   4.10%   0 / 0 / 0
   M7   424200   35624   8.40%   0 / 0 / 0
   Total 2872070  637036  22.18%  0 / 0 / 0

The adjustments (M2 0.45, M3 0.35, M4 to M7 0.15) left M6 and M7 nearly as
empty as before, so most of the demand still sits on M2 and M3. Setup WNS
at global route was -0.14 ps (one endpoint) and hold +11.4 ps, against
+3.2 ps and +14.9 ps in r04.

Not done in this run: detailed route, the ECO, sign-off.
