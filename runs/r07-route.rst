r07: the full layout with the closure changes
==============================================

Run r07 took the RTL of commit b3b9ca1 through the whole flow with the
settings that r06 chose: synthesis that keeps the register names of the RTL,
the fixed outline of the freeze, the macro straps and the moved M8 pair, the
planned scan-enable tree, chains ordered by clock gate, ICGx4 gates for the
large subtrees, 20% slew and capacitance margins, a 12 ps hold margin, the
route-layer adjustments and the routed ECO stage. Its sign-off is run r08.

Before the run, two findings of r05 changed the RTL after the freeze, each
named in its commit. The lane estimate sums are cleared at reset (commit
986cf7b), and the first visit of a burst loads a zero accumulator at the
c10 register in place of an overwrite select after the adder (commit b3b9ca1).
The four-state check of the synthesized netlist then passes:

.. code-block:: text

   xcheck: 31546 clk checks (res_valid, done, scan_out), 3 res_data checks
   xcheck: 0 errors
   XCHECK PASS

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Std-cell area (um²)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - synthesis
     - 52,685
     - 6,790
     - n/a
     - n/a
   * - detailed placement
     - 53,967
     - 7,320
     - +9.3
     - -14.3 (no tree)
   * - clock tree, after repair
     - 3,756 hold buffers added
     - 7,586
     - +0.6
     - +12.0
   * - global route, after repair
     - 59,311 (131 hold buffers)
     - 7,876
     - +0.19
     - +12.0
   * - routed ECO (extracted, resistive vias)
     - 59,311 (no change)
     - 7,876
     - +20.2
     - +5.4
   * - final report
     - 59,311
     - 7,876
     - +20.2
     - +3.9

The ECO found nothing to repair:

.. code-block:: text

   ECO: routed: setup 20.2 ps, hold 5.4 ps, 0 slew and 0 capacitance violations
   ECO: 0 new or resized cells, 0 nets to route again
   ECO: nothing to repair, 5_route.odb is kept

Its first version extracted the wires in its own session and then wrote
5_route.odb. extract_parasitics drops the router's patches from the database
in memory, so the first sign-off of this layout found thousands of spacing
errors wherever a patch had stood (for example ``Corner_Spacing/M3: 3583``)
and one M2 shape of the database missing from the GDS. The run was stopped,
5_route.odb was restored from 5_3_fillcell.odb, and the ECO now extracts in a
child session and writes nothing when nothing changes. The finishing stage
then ran again.

Clock tree
----------

.. code-block:: text

   clock  period  regs macro  ins min ins mean ins max reg skew
   r04    clk 889.0  6371  12  347.1   379.7   455.6    85.0
   r07    clk 889.0  6365  12  350.9   378.3   440.4    76.0
   r07    clk: 20 of 342 port registers shown, largest offset 23.9 ps, 0 beyond 44.4 ps

A trial tree on an r06-like placement with the ICGx1 gates kept gave 110.3 ps
of register skew and one port register 46.5 ps from the mean, beyond its
44.4 ps bound. The ICGx4 gates stay.

Routing
-------

Global route had no overflow:

.. code-block:: text

   M2   356353  132135  37.08%   0 / 0 / 0
   M3   555735  231696  41.69%   0 / 0 / 0
   M4   568246   96930  17.06%   0 / 0 / 0
   M5   552018  115185  20.87%   0 / 0 / 0
   M6   415630   21617   5.20%   0 / 0 / 0
   M7   424200   39985   9.43%   0 / 0 / 0
   Total 2872182  637548  22.20%  0 / 0 / 0

Detailed routing reached 0 violations after eight iterations and 115
minutes on eight threads (r04: 92 minutes):

.. code-block:: text

   16406, 2989, 2693, 282, 69, 4, 4, 0

The layer adjustments did not make detailed routing converge faster. The
router still starts with most of the demand on M2 and M3, and the last four
violations lay at a schedule macro pin (M2 spacing to the macro) and on the
clock nets of three history entries in the band (M3 and M5 spacing of the
double-spaced clock rule). Relieving the band itself, by cell density or
padding, was not tried.

Pictures
--------

``routed.png`` shows the routed layout without the power grid, and
``history_ports.png`` the history file by read port beside the lanes.

Findings on the review of r04 and r05
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r04 / r05
     - r07
   * - hold buffers after the tree and at global route
     - 6,323 and 362 (3,758 of the routed ones on SI pins)
     - 3,756 and 131, with chains ordered by clock gate and a 12 ps margin
   * - register skew and insertion at SS (clock tree)
     - 85.0 ps, 347 to 456 ps
     - 76.0 ps, 351 to 440 ps, with ICGx4 for the seven large gates
   * - largest port-register offset from the mean (bound 44.4 ps)
     - 44.4 ps
     - 23.9 ps
   * - register named by the shift SDC and the crossing entry
     - u_ingress.ingress_live, the survivor of a synthesis merge
     - u_regport.core_active, the only active flag of the core in the RTL
   * - detailed routing
     - 92 minutes, violations 5,020 then 4,106 then 283
     - 115 minutes, 16,406 then 2,989 then 2,693 then 282, 0 after eight
       iterations; not improved
   * - README picture
     - routed layout, mostly power grid
     - history file, lanes and macros told apart; routed picture in runs/
