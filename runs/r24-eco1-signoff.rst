Run r24: release 1.2 ECO layouts routed and signed off
=====================================================

Both ECO layouts were rebuilt from the hold stage of run r17 with the flow
of commits 64beba4 to 2c7f35b (``make final ECO=eco1 FLOW_CORES=8`` and
``make final ECO=eco1 GRADE=1g25 FLOW_CORES=8``, side by side on the
machine), and ``signoff run signoff/NAME.toml --record -j 7`` gives
``SIGNOFF PASS`` at ``corydon_nle_eco1`` and at ``corydon_nle_1g25_eco1``
(commit ec89cb7, 31 checks each; antenna, levels and record not
applicable). The release bars, the project scripts and the DRC stand-in
are in the sections below.

First route: held clock nets at the LEF's spacing
-------------------------------------------------

In run r23 every pass of a round routed again the windows around 454
violations between released clock wires and the rails: the router read the
clock nets' non-default rules (``CTS_NDR_*``, double spacing) there, while
sign-off holds such nets to the LEF's spacing. A round took about an hour
even for four nets, since each pass covered those windows, and the router
changed 188 released clock nets' wires on the way. ``route_detail.tcl`` now
takes the rule off every held net in its own session (172 to 177 nets; its
database only lends its wires to ``route.sh``, so the layout's nets keep
their rules), and a routed net keeps its own.

.. list-table::
   :header-rows: 1

   * - First route (``eco1_6``)
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - nets with changed pins, held nets crossing new cells
     - 1,281, 2,359
     - 1,685, 2,778
   * - first round, violations after each pass
     - 13,746, 708, 302, 13, 4, 4
     - 15,705, 847, 303, 24, 6, 6
   * - left after the first round
     - 4 on 2 nets, 0 between held wires alone
     - 3 on 2 nets, 3 between held wires alone (left)
   * - second round (those nets alone)
     - 0 violations
     - 0 violations
   * - held nets whose wires the router changed, copied
     - 185 and 5
     - 182 and 5
   * - stage time, both levels side by side
     - 2,574 s
     - 2,689 s

Against run r23's 458 violations after the first round's last pass, the
first round now ends at 4 and 6, and the whole stage takes 43 to 45 minutes
with both levels running.

Repair on the routed wires
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - setup repair of the new cells (placement estimates), before and after
     - -148.8 and -6.0 ps
     - -237.8 and -19.6 ps
   * - hold repair on the first route's wires: paths below 13 ps, delay cells
     - 95, 82
     - 106, 91
   * - second route (``eco1_8``): nets, violations after each pass
     - 1,331; 4,111, 242, 109, 12, 0
     - 1,406; 4,687, 265, 98, 6, 6, 0
   * - flow timing after the second route: setup at SS, hold at FF
     - +19.8 ps, +7.6 ps
     - +9.7 ps, +8.4 ps

Hold after the second route missed the +10 ps goal on two and three
paths into SRAM inputs (``u_ingress.u_dec_buffer.u_macro/addr_in[6]`` and
``[7]``, and a schedule macro's ``we_in``), all of them released paths that
the hold repair before the second route had at 13 ps or more. That repair
reads the first route's extracted wires, and a net that the setup stage
changed keeps the wire it had there: ``u_ingress.beat_count[6]``'s output
lost its new loads to a buffer, so its wire was read longer than it is, and
the path faster at FF than read. The flow now ends with a last hold repair
on the finished second route (``unfill``, ``hold_final`` and
``route_final`` in ``flow/eco1/run.sh``): fill off, delay cells judged on
the second route's extracted wires, and only their nets and the held nets
that cross them routed again.

.. list-table::
   :header-rows: 1

   * - Last repair
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - paths below 13 ps at FF, delay cells (macro input, register data,
       scan connection)
     - 22, 17 (10, 5, 7)
     - 24, 20 (8, 10, 6)
   * - last route (``eco1_10``): nets, violations after each pass
     - 82; 410, 2, 1, 0
     - 90; 327, 3, 1, 0
   * - stage time
     - 873 s
     - 880 s

Sign-off
--------

The first ``--record`` run failed in ``frozen`` alone: the placement table
listed the 106 gates that run r17's patch removed, and the proved patch of
run r23 removes 149. ``scripts/frozen_except.py`` writes the table from the
functional stage's report, and its ``--check`` (in ``make scripts-check``)
fails on the old table; it was written again (commit ec89cb7) with the
views of the new layouts, and the second run passed.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff run --record``)
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, func and shift
     - +19.8 ps, +796.0 ps
     - +9.7 ps, +723.7 ps
   * - hold at FF, func and shift (goal +10 ps)
     - +10.6 ps, +10.6 ps
     - +13.0 ps, +13.0 ps
   * - hold at TT and SS
     - +20.2 ps, +32.3 ps
     - +19.4 ps, +30.1 ps
   * - clock skew, port-register skew, clock slew
     - 78.5 ps, 26.3 ps, 33.6 ps
     - 78.4 ps, 25.7 ps, 36.2 ps
   * - cells added and removed against the released layout, nets routed
       again
     - 1,502 and 149, 4,317
     - 1,716 and 149, 5,141
   * - placed cells, cell area, utilization
     - 56,745, 7,895 um², 52.6%
     - 56,959, 7,911 um², 52.7%
   * - static IR drop (worst rail)
     - 1.93% (13.5 mV)
     - 2.13% (14.9 mV)
   * - power (workload, TT)
     - 63.6 mW
     - 69.9 mW
   * - wire length
     - 386,397 um
     - 389,372 um
   * - DRC in the 50 windows of the default draw, LVS
     - 0 violations (34,137 markers of stock rules), pass
     - 0 violations (34,083 markers of stock rules), pass
   * - bench symbol cycles, mutants, lines and branches
     - 128, 100%, 100% and 100%
     - 128, 100%, 100% and 100%

The per-level figures are in ``runs/signoff.csv`` (rows of
``corydon_nle_eco1`` and ``corydon_nle_1g25_eco1``, written by these runs).
The flow's own timing after the last route (``eco1_11_*`` reports) gave the
same setup and hold figures to 0.1 ps.

Release bars and project scripts
--------------------------------

The first ``make signoff LEVELS=NAME`` of each ECO level (commit aefd366)
gave ``SIGNOFF PASS`` under ``--release`` (32 checks, record compared with
``runs/signoff.csv``) and failed in two project scripts:

* ``scripts/xcheck.sh`` expected the ID of release 1.0 (0x4E4C0104), so
  both ECO levels' RTL and netlist failed with ``ID reads 4e4c0204``. The
  expected ID is now an option (``--id``), which the Makefile sets to
  0x4E4C0204 for the ECO levels (commit 44a4617);
* ``scripts/scan_shift.sh`` failed to build its simulator, because both
  levels were checked side by side in one work folder. Each level now has
  its own (``build/scansim/VARIANT``, and so for the four-state check).

``make signoff LEVELS=corydon_nle_eco1`` and ``make signoff
LEVELS=corydon_nle_1g25_eco1`` at commit 44a4617, side by side, then passed
in full: ``SIGNOFF PASS`` under ``--release`` at both (32 checks; antenna
and levels not applicable), and every project script.

.. list-table::
   :header-rows: 1

   * - Project script
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - ``check_floorplan.tcl`` with the start database
     - PASS; outline and 335 pins equal ``views/corydon_nle.lef``; 8
       macros, VDD and VSS grids equal the released database; chains 806
       to 814 flops
     - PASS, the same
   * - ``slvt_share.tcl``
     - 219 SLVT of 56,123 working cells, 0.39% (600 spares apart, all LVT)
     - 1,830 SLVT of 56,337, 3.25%
   * - ``spare_report.tcl``
     - 600 spares in 50 clusters over ten units, 1.07%
     - the same
   * - ``frozen_except.py --check``
     - matches the functional report
     - matches
   * - history report, clock report
     - written (``runs/history_ports_eco1.rst``)
     - written (``runs/history_ports_1g25_eco1.rst``)
   * - ``xcheck.sh`` on the patched RTL and the synthesized netlist
     - PASS, PASS
     - PASS, PASS
   * - ``scan_shift.sh``
     - PASS
     - PASS
   * - ``make views-compare`` (SS, FF)
     - 1,058 arcs, largest difference 0.096 and 0.054 ps
     - 0.100 and 0.055 ps

DRC stand-in
------------

``scripts/drc_windows/standin.sh eco1 base`` and ``standin.sh 1g25_eco1
1g25`` (two clips at a time each, beside the release runs) ran the flow's
deck on all 247 windows of each ECO GDS (``eco1`` e50ef9bb…, ``1g25_eco1``
c4cf1509…) and compared the markers with the released layouts' stand-in of
run r23.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - clips run, failed, time
     - 247, 0, 3,967 s
     - 247, 0, 3,973 s
   * - markers kept, rules
     - 168,135 in 18 rules
     - 168,297 in 18 rules
   * - ACTIVE.LUP.1 and GATE.AUX.2 on the whole die
     - pass (3,911 taps, no active farther than 29 um from one)
     - pass
   * - markers that the released layout lacks, of rules outside the stock
       list (the rules of the level's own default draw)
     - 11 GATE.S.1: FAIL
     - 11 GATE.S.1: FAIL

The stand-in fails on both ECO layouts. Its 11 new GATE.S.1 markers form
one column at x 48.53 to 48.62 um, y 51.55 to 51.86 um (window (5, 5)): a
one-site filler (``FILLERxp5``) between the new ``eco1_cell_32`` (AO21x1)
and the released clock buffer ``clkbuf_regs_0_clk``. The released layout
has one such column of 11 markers at (24.45, 69.65), a ``FILLERxp5``
between a decap and ``_51193_``, in both grades. The ``drc`` check counts
GATE.S.1 among the rules that stock blocks break (run r12), so sign-off
does not judge it, and the default draw of neither ECO level reaches window
(5, 5). The other new markers (3,297 in eleven rules) are all of
stock rules, 1,613 of the released ones are gone, and the windows'
ACTIVE.LUP.1 markers are the 144 taps cut by window borders of the
released layouts. The miss stays listed: the ECO placement leaves a
one-site gap beside a new cell, and the fill puts the one-site filler
there.

Seeded draws
~~~~~~~~~~~~

Seeds 1 to 17 of the ``drc`` check ran on both ECO layouts, three runs at a
time, after the sign-off runs::

   signoff run signoff/corydon_nle_LEVEL.toml --only drc --seed N -j 4 --out build/signoff/drc_LEVEL_seed_N

and ``scripts/drc_windows/find_windows.py`` and ``coverage.py`` read the
windows that each drew (the default draw is that of the level's sign-off
run).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - runs (default draw and seeds 1 to 17), verdict
     - 18, every one PASS with 0 violations
     - 18, every one PASS with 0 violations
   * - new windows by seed, 1 to 17
     - 36, 30, 18, 16, 14, 8, 4, 5, 0, 1, 2, 4, 3, 2, 0, 2, 3
     - 36, 30, 18, 16, 14, 8, 4, 5, 0, 1, 2, 4, 2, 3, 0, 2, 3
   * - windows covered, never drawn
     - 198 of 247, 49
     - 198 of 247, 49
   * - time a seed
     - 457 to 682 s
     - 456 to 679 s
   * - seeds that show GATE.S.1 (stock, not judged)
     - 2, 3, 4, 11, 12, 13, 14, 16 and 17
     - the same

Both levels' seeds drew the same windows, as on the released layouts. The
window of the new GATE.S.1 column, (5, 5), is drawn by seed 2 among others,
and every seed that draws it passes: the check counts GATE.S.1 among the
stock rules. The 49 windows never drawn lie where run r12 found them (the
west and east edges, the error buffer and the macros); the whole-die
stand-in above covers them.

What this run did not do
------------------------

The layouts were rebuilt from the hold stage of run r17 in the build
folder; the clean-checkout ``make signoff`` of all four levels, which also
rebuilds releases 1.0 and 1.1 and the ECO stages before them, was not run
in this session. The first route of ``corydon_nle_eco1`` was started once
by hand from run r23's first-round database (a copy of ``route.sh`` that
began at round two) and stopped when the rule change above was made; the
layouts signed off here come from whole runs of the committed stages.
