Run r02: floorplan and placement at 889 ps
==========================================

The full design of commit af8b777 was synthesized, floorplanned, scan-swapped,
placed and stitched with ``make place`` (eight threads, about nine minutes
from synthesis to ``3_place.odb``). Two passes were made. The first showed
two unconstrained endpoints at the reset synchronizers:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
   Warning: There are 2 unconstrained endpoints.

OpenSTA starts no path at a port without an input delay, so the
``set_max_delay`` on ``rst_n`` and ``cfg_rst_n`` bounded nothing. Each reset
now has an input delay on its own clock, and the bound applies. The second
pass gave the same placement, and ``check_setup`` is clean. The same pass
found that the grid generator cuts no via between the parallel M6 and M8
straps (PDN-0179), so M7 straps join them (see the plan, Floorplan).

Figures
-------

The figures are from ``3_place.odb`` at SS with ideal clocks, placement
parasitics, 5% derates and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die, core
     - 121.5 by 182.25 um, core 117.18 by 177.93 um
   * - standard cells
     - 54,530 (7,297 um², 49.1% of the core), SLVT 0%
   * - setup WNS, TNS
     - +0.64 ps, 0
   * - hold WNS (before the clock tree)
     - -14.4 ps
   * - ingress, pin to first flip-flop
     - +217.5 ps
   * - ``res_ready``, result outputs
     - +110.5 ps, +317.4 ps
   * - scan chains
     - 8, of 762 to 763 flip-flops, one lockup latch in chain 7

The worst setup paths are inside RTL units, with 18 to 20 cells each:

.. code-block:: text

   0.6 ps  20  u_sum.pol[4] -> u_sum.g_component[0].res_square[15]
   4.8 ps  19  g_lane[3].u_lane.u_est_im_im.sum_row[1] -> g_lane[3].u_lane.est_term_re_c11[18]
   5.0 ps  18  u_sum.est_energy[0] -> u_sum.est_power[39]

They meet the placement target (no worse than -45 ps, 5% of the period) with little
margin, and the clock tree's skew can take them either way. They are the
first candidates for another register stage if the routed design misses.

History file
------------

``scripts/history_ports.tcl`` on the same database:

.. code-block:: text

   24 read ports, each 394 to 429 own cells, 52.2 to 55.0 um²
   worst setup slack per port +239.0 ps (lane 1 port 0) to +324.4 ps
   storage 771 cells (512 flip-flops, 64 entry clock gates), 222.1 um²
   whole history file 11,653 cells, 1,648.4 um²

Checks
------

``scripts/check_floorplan.tcl`` passed: aspect 1.5000, synthesized area
47.6% of the core, every port on its edge, supply pins on M9, macros R0 or MY
with their halos clear, signals on M2 to M7, 6,097 of 6,097 flip-flops in
chains. It failed, as it should, on a copy with one ingress pin moved east and
one macro turned R90. ``signoff run --early`` on the database passed lock,
placement, exceptions, constrained and sdc.

Not checked here: clock tree, hold, shift-mode timing in the flow.
