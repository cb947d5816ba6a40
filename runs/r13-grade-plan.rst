Run r13: release 1.0 timed at 800 ps
====================================

The routed layout of run r07 was timed at SS with its extracted parasitics
(``6_final.spef``) and the grade's constraints,
``constraints/corydon_nle_1g25.tcl`` read ahead of
``constraints/corydon_nle_func.sdc``, with ``scan_en`` held at 0 as in the
functional sign-off mode::

   ODB=.../base/6_final.odb SPEF=.../base/6_final.spef \
     SDC="constraints/corydon_nle_1g25.tcl constraints/corydon_nle_func.sdc" \
     LIMIT_PS=10000 openroad -exit -no_init scripts/grade_timing.tcl

The same layout with the 1.0 constraints alone gives +20.2 ps, the figure of
sign-off run r08, so the constraint set with the period as a variable times
release 1.0 as before.

At 800 ps, 221 of 13,810 ``clk`` setup endpoints miss, by up to 68.8 ps:

.. code-block:: text

   class                                    endpoints   worst ps
   reset inputs (bounded by the period)             1      -10.3
   ingress capture (from ing_*)                   162       53.4
   result link and done (ports)                   217      -23.5
   history-file read ports                        388       46.4
   history-file writes                           1088      148.0
   lane accumulator write data                    712      -68.3
   lane correlation multipliers                  1424      -66.9
   lane estimate multipliers                     1504       84.9
   lane triplet products                         1312      -17.9
   lane estimate sums                             1396      -53.7
   lane other registers                          2678      105.3
   estimate sum and power squares                 915      -68.8
   result power registers                         161      243.2
   sequencer and register map                    1342       77.1
   ingress registers                              417      206.2
   register port                                   82      298.6
   other                                           11      231.7

The misses by class are 124 accumulator write data (``write_acc_re``,
``write_acc_im``, ``acc_sat``), 37 estimate sums, 22 estimate sum and power
squares in ``u_sum``, 19 correlation products (``corr_prod_*_c9``), 15
triplet high parts (``high_c2``), 3 from ``res_ready``, and the core reset
synchronizer's first stage, whose bound from ``rst_n`` is now 800 ps. The
ingress keeps +53.4 ps and the history-file read ports +46.4 ps, so neither
needs work. Each class is set against its lever in ``doc/plan.rst`` (speed
grade 1g25).

A trial in the same session swapped the LVT cells on the failing paths to
their SLVT twins, 1,476 cells in three rounds, and gave +6.3 ps. That led to
the threshold-voltage ECO of run r14.

Not checked here: hold (the swaps of r14 are judged for hold at FF), the
fast corner, and the shift mode.
