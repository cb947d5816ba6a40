r09: release run of the r07 layout
==================================

``signoff run signoff/corydon_nle.toml --release -j 8`` ran on the build of
runs r07 and r08 (RTL b3b9ca1, flow d4695a1), after ``make views`` and
``make scripts-check``. The release bars leave nothing open, plant the
faults marked for release too, and compare the figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 394 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbol_cycles=128 synth_cells=52677 die_area_um2=22341 core_area_um2=21041
     cell_area_um2=7762.1 wire_length_um=3.7132e+05 power_mw=63.543 period_ns=0.889
     setup_slack_ns=0.020211 hold_slack_ns=0.005447 timed_endpoints=27798 exceptions=12
     excepted_endpoints=457 max_delays_ns=0.889
   SIGNOFF PASS corydon_nle: 31 passed; not applicable: frozen, antenna, levels

``make scripts-check`` on the same build passed every project script:
check_floorplan (schedule macros 10.534 um apart), slvt_share (438 SLVT
cells), history_ports, clock_report, xcheck on the RTL and on the synthesized
netlist, scan_shift (eight chains of 806 to 807 flip-flops) and
compare_views (1,058 arcs at each corner within 0.1 ps).

Not done in this run: the build was not made again from a clean checkout.
The r07 build ran the committed flow stage by stage, with two restarts: the
netlist of r06 was replaced after the RTL change, and the finishing stage ran
again after 5_route.odb was restored from 5_3_fillcell.odb, which is what the
committed ECO stage now leaves when it has nothing to repair.
