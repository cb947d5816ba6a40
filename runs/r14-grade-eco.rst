Run r14: 1.25 GHz grade by threshold-voltage swaps
==================================================

The grade was built with ``make signoff GRADE=1g25`` at commit e532e13 on
the routed database of run r07, then signed off with
``signoff run signoff/corydon_nle_1g25.toml -j 8 --record`` at the same
commit after its views were written (``make views-release GRADE=1g25``).

Cause and fix
-------------

Run r13 found 221 endpoints short by up to 68.8 ps at 800 ps, all on paths
of LVT cells. ``flow/grade_eco.tcl`` extracts the routed r07 database and
runs one OpenROAD session per corner and step. At SS in the functional mode
it swaps every LVT cell on a ``clk`` path below +10 ps to its SLVT twin,
round after round, until no LVT cell is left on such a path. At FF it then
swaps back and freezes each swapped cell on a hold path below +6 ps, in the
functional and the shift mode. Clock-tree cells, clock gates and the hold
buffers are never swapped. The twins have the same footprint and pins, so
the database keeps every placement and wire, and only the masters change.

.. code-block:: text

   grade_eco: before: slow func, setup -68.8 ps, hold 26.7 ps, 0 SLVT swaps
   grade_eco: after: slow func, setup 6.6 ps, hold 13.3 ps, 1595 SLVT swaps
   grade_eco: after: fast func, setup 147.2 ps, hold 5.4 ps, 1592 SLVT swaps
   grade_eco: after: fast shift, setup 538.0 ps, hold 9.1 ps, 1592 SLVT swaps
   grade_eco: round 2
   grade_eco: after: slow func, setup 6.5 ps, hold 18.6 ps, 1592 SLVT swaps

Three cells were frozen at LVT for hold at FF (two ``est_product_c11``
flip-flops and one ``est_running_im`` flip-flop). Setup stops at +6.5 ps
because every cell of the worst paths is SLVT already. Of the 1,592 swaps,
1,551 are logic cells and 41 flip-flops, most of them in ``u_sum``.

The first sign-off run of the grade passed every check but ``rebuilt`` and
``record``, because its views and figures were not yet committed. The final
report of the first build also showed -386 ps from ``scan_en``, because the
written constraints lacked the functional setup exception from ``scan_en``
that release 1.0 sets at its clock-tree stage. The write session now sets it
too, and the flow's final WNS is +6.52 ps.

Results
-------

.. code-block:: text

   SIGNOFF PASS corydon_nle_1g25: 30 passed; not applicable: frozen, antenna, levels, record
   slvt_share: 1795 SLVT of 55392 placed standard cells without fill and taps, 3.24% (limit 35%)
   check_floorplan: ok   outline 122.04 by 183.06 um and 335 pins equal those of views/corydon_nle.lef

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 at 800 ps (r13)
     - 1g25 (r14)
   * - setup, SS, func
     - -68.8 ps
     - +6.5 ps
   * - hold, FF
     - +5.4 ps
     - +5.4 ps
   * - hold, SS
     - +26.7 ps
     - +18.6 ps
   * - SLVT cells
     - 203 (0.37%)
     - 1,795 (3.24%)
   * - port registers from the mean at SS
     - 24.3 ps
     - 24.3 ps (limit 40)
   * - workload power at TT
     - 63.5 mW at 889 ps
     - 69.7 mW
   * - static IR drop, VDD and VSS
     - 1.93%, 1.11% at 889 ps
     - 2.13%, 1.21%
   * - DRC, LVS, equivalence, RTL comparison
     - pass
     - pass

By class, the worst endpoints now read +11.5 ps (estimate sums), +17.8 ps
(estimate sum and power squares), +21.4 ps (result link), +22.1 ps
(correlation products), +35.8 ps (accumulator write data) and +44.7 ps
(triplet products) in the flow's extraction, and +6.5 ps at the reset
synchronizer. Every project script passed on the grade's databases, and the
timing models compared within 0.1 ps at both corners.

Not checked
-----------

The swaps were judged on the flow's extraction, and sign-off's own
extraction gave the same worst setup. The grade's DRC covered the default 50
windows in this run; run r12 has the seeds that cover more.
