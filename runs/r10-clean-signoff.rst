r10: make signoff from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit 82f10aa, with an empty HOME
and eight flow threads, from synthesis to GDS, the views, ``signoff run`` and
``make scripts-check``. It took 150 minutes and ended with exit status 0.
The flow and the RTL of that commit are those of the release; later commits
add a floorplan-check item with its fault, and documents.

It reproduced run r07 exactly: the same synthesized netlist, global route at
+0.19 ps setup and +12.0 ps hold with 59,311 cells, the same detailed-route
iterations (16,406, 2,989, 2,693, 282, 69, 4, 4, 0), and an ECO with
nothing to repair:

.. code-block:: text

   ECO: routed: setup 20.2 ps, hold 5.4 ps, 0 slew and 0 capacitance violations
   ECO: nothing to repair, 5_route.odb is kept
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 110 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbol_cycles=128 synth_cells=52677 die_area_um2=22341 core_area_um2=21041
     cell_area_um2=7762.1 wire_length_um=3.7132e+05 power_mw=63.543 period_ns=0.889
     setup_slack_ns=0.020211 hold_slack_ns=0.005447 timed_endpoints=27798 exceptions=12
     excepted_endpoints=457 max_delays_ns=0.889
   SIGNOFF PASS corydon_nle: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stood where no locked limits lie beside it, so ``lock`` had nothing
to compare; in the checkout it passes (runs r08 and r09). The rebuilt views
equal the committed ones, and the figures equal ``runs/signoff.csv``.
``make scripts-check`` then passed check_floorplan, slvt_share,
history_ports, clock_report, xcheck on the RTL and on the synthesized
netlist, scan_shift and compare_views.

Not run on this build: ``signoff run --release``, which ran on the r07 build
as run r09.
