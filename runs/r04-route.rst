Run r04: clock trees, global and detailed routing
=================================================

The r03 placement (commit a5d5839) was taken through the clock trees, global
routing and detailed routing with eight threads. The stage hooks are
``flow/cts.tcl`` (the tree plan, written at its top), ``flow/cts_repair.tcl``
and ``flow/final.tcl``.

Clock trees
-----------

The first tree, on the r02 placement, left setup at -75 ps after repair.
Two of its worst paths ran from ``scan_en``:

.. code-block:: text

   -96.8 scan_en -> u_regport.cmd_wdata[9]/SE
   -56.1 scan_en -> g_lane[1].u_lane.u_clock_gate.u_icg/SE

``scan_en`` carries the functional 400 ps input delay from the mean register
arrival and then a tree to 6,100 scan-enable pins. Sign-off holds it at a
constant in both modes, so these paths exist only in the flow. The clock-tree
repair hook therefore cuts setup from ``scan_en`` after it reads the
constraints again, with its reason beside it; hold from ``scan_en`` stays
timed, and the committed SDC is unchanged.

On the r03 placement the tree and its repair gave:

.. code-block:: text

   Clock tree: setup -25.4 ps, hold -58.2 ps before repair
   Inserted 6323 hold buffers
   Clock tree: setup 4.9 ps, hold 11.5 ps after repair

``scripts/clock_report.tcl`` on ``4_cts.odb`` (SS, no derate):

.. code-block:: text

   clock    regs  macro  ins min  mean    max   reg skew
   clk      6371  12     347.1    379.7   455.6  85.0
   cfg_clk  84    0      75.4     76.3    77.1   1.7

The largest port-register offset from the mean was 44.4 ps on ``clk``, at
the limit of 44.4 ps. The spread comes from the clock gates: the lane gates'
registers arrive between 338 and 420 ps, the history entries' between 357
and 437 ps.

Global routing
--------------

Global routing with the kit's layer adjustments had no overflow:

.. code-block:: text

   M2 33.09%  M3 39.54%  M4 16.69%  M5 18.80%  M6 6.55%  M7 9.72%
   Total 2951503 resource, 673233 demand, 22.81%, overflow 0 / 0 / 0

Repair then inserted 362 hold buffers and resized 4 cells. At SS with
global-route parasitics, setup WNS was +3.2 ps and hold WNS +14.9 ps, with
8,184 um² of standard cells (63,016 cells). The congestion map shows the
hot area in the history-file band, where the 24 read trees meet:

.. image:: r04-congestion.png
   :width: 200
   :alt: global-route congestion, hottest in the history-file band

Detailed routing
----------------

Detailed routing converged slowly in the history-file band:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 1
     - 5,020
   * - 2
     - 4,106
   * - 3
     - 283
   * - later
     - 5, then 3, then 1 to 3

Each of the late iterations took 15 to 20 minutes, because the router
revisits the whole die.
