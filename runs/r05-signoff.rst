Run r05: first whole sign-off of the routed design
==================================================

``signoff run signoff/corydon_nle.toml -j 8 --record`` ran on the r04
database (``6_final.odb``, ``6_final.gds``, RTL of commit a5d5839), in both
modes at both corners. The first run failed structure and crossings on
entries of the configuration, which commit ff1d2cd added or removed; this
second run gives:

.. code-block:: text

   PASS  grid, structure, placement, size, design, parasitics, slack, crossings,
         corners, lvs, equiv, bench, coverage, routing, macros, clocks, constrained,
         exceptions, sdc, gatesim, power, drc, goals
   FAIL  electrical   slew/func/SS: 25 pins over; worst place8057/A 0.3527 ns (at most 0.32)
                      slew/func/FF: 14 pins over; worst u_history.g_entry[25].decision[6]$_DFF_P_/SE 0.327 ns
   FAIL  rtl          registers: 3384 of 6154 registers' next states differ from the RTL
                      macros: 578 of 840 macro inputs differ from the RTL
   FAIL  ir           drop/VDD: 4.973 % (at most 3), 34.8 mV at u_sequencer.g_sched[0].u_sched.u_macro
                      drop/VSS: 3.6441 % (at most 3), 25.5 mV at u_sequencer.g_sched[0].u_sched.u_macro

Setup and hold pass in both modes at SS and FF with extracted parasitics and
5% OCV, and so do the port budgets and the port registers' clock arrival.
The flow's own final report gave setup WNS +26.2 ps and hold WNS +3.2 ps at
its corners. Each failure stands in ``signoff/pending``.

Causes
------

Slew
   The pins over 0.32 ns are the inputs of two placement buffers that
   drive long nets, and the scan-enable pins of history entries at the end
   of the ``scan_en`` tree. Repair at placement met the limit with
   placement parasitics; the extracted wires are longer. An ECO round of
   ``repair_design`` on the routed database is the planned fix.

IR drop
   The worst drop is at the schedule macros on the south edge, where the
   M5/M6 straps are interrupted by the macros and the M8/M9 straps are far
   from the macros' pins. The kit's ``final_ir_drop`` picture shows the same
   place. A denser strap pitch over the south rows is the planned fix.

   .. image:: r05-ir-drop.png
      :width: 200
      :alt: static IR drop map, worst at the south edge

RTL comparison
   The register-by-register comparison of the routed netlist with the RTL
   finds 176 registers that differ and leaves 3,208 unmatched. The differing
   ones are the sum and carry rows of the lanes' estimate multipliers, some
   bound registers of the lane address generation and three bits of
   ``u_regmap.access_kind``. The bench passes on both netlists (gatesim, 20
   runs from random starts) and ``equiv`` proves the routed netlist equal to
   the synthesized one, so the difference lies between the RTL and the
   synthesized netlist's register split. The cause is not yet found: the
   carry-save rows can be split differently by synthesis without changing
   their sum, and flat synthesis merges the lanes' equal bound registers.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the routed design
   * - ``scripts/check_floorplan.tcl``
     - FAIL: the schedule macros stand 9.99 um apart, against 10 um. The
       script then stops with an error at its signal-layer check (an odb
       wire method that does not exist), so the layer and scan-chain items
       did not run on the routed database. The items before it pass: die
       122.04 by 183.06 um (aspect 1.5000), synthesized area 47.7% of the
       core, 279,342 supply pins connected
   * - ``scripts/slvt_share.tcl``
     - PASS: 296 SLVT cells, 0.21% of the cells with fill
   * - ``scripts/history_ports.tcl``
     - 24 ports of 414 to 445 cells (53.5 to 56.0 um²), worst setup slack
       +82.0 ps (lane 0 port 3) to +249.4 ps; history file 12,041 cells,
       1,675 um²
   * - ``scripts/clock_report.tcl`` (``4_cts.odb``)
     - ``clk`` insertion 347 to 456 ps, register skew 85 ps, port registers
       within 44.4 ps of the mean; ``cfg_clk`` skew 1.7 ps
   * - ``scripts/scan_shift.sh``
     - SCAN PASS on the routed netlist: chains of 806 to 807 flip-flops, as
       traced, chain 7 with its lockup latch
   * - ``scripts/xcheck.sh``
     - PASS on the RTL; FAIL on the synthesized netlist (``res_data``
       unknown in the record beats, control outputs known)

The routed layout:

.. image:: routed.png
   :width: 200
   :alt: routed corydon_nle

Hand-off views
--------------

``flow/views.tcl`` ran on the r04 database once for each corner, in a
session of its own, and wrote the LEF, the netlist, the SDC, and the SPEF and
Liberty timing model at SS and at FF. ``make views`` runs the same two
sessions and copies the GDS beside them; the make target itself was not run.

Power grid for the next layout
------------------------------

The flow's static IR analysis, rerun on the routed database with M7 and M8
straps at a 10.8 um pitch in place of 21.6 um, gave 3.50% on VDD and 2.76%
on VSS, against 6.44% and 4.91% with the grid as routed. That analysis reads
higher than sign-off's, so the new grid is expected to come close to the 3%
limit, but sign-off has not judged it. ``flow/pdn.tcl`` now builds it, and
it takes effect at the next floorplan. An ECO that rebuilt the grid on the
routed database failed in detailed routing (a segmentation fault after
about 860,000 violations in the first pass) and is not kept.
