Runs
====

Each run that decided something has a record beside this table. Timing
figures are at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup
uncertainty; area is the standard-cell area.

``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record``
for each level, and holds the figures of runs r08 (``corydon_nle``), r14
(``corydon_nle_1g25``) and r24 (``corydon_nle_eco1`` and
``corydon_nle_1g25_eco1``), with ``power_mw`` of every level from run r25
(``--only power,ir --record``). ``routed.png`` and
``history_ports.png`` are written by ``make picture`` and ``make
history-report RUN=r07`` from the r07 layout; ``history_ports_eco1`` and
``history_ports_1g25_eco1`` (report and picture) by ``make history-report
ECO=eco1 [GRADE=1g25] RUN=r24`` from the r24 layouts. ``placed.png``,
``r04-congestion.png`` and ``r05-ir-drop.png`` are the flow's own report
images of earlier runs, scaled down with ImageMagick ``convert -resize 300x
-colors 32``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - r01
     - add9498
     - synthesis, 53,333 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,882
   * - r02
     - af8b777
     - detailed placement, 54,530 cells
     - +0.6
     - 0
     - -14.4 (no tree)
     - n/a
     - n/a
     - 7,297
   * - r03
     - a5d5839
     - detailed placement, 54,877 cells
     - +27.7
     - 0
     - -14.7 (no tree)
     - n/a
     - n/a
     - 7,420
   * - r04
     - a5d5839
     - clock trees, 62,637 cells after repair
     - +4.9
     - 0
     - +11.5
     - n/a
     - n/a
     - 7,693 before repair
   * - r04
     - a5d5839
     - global route, 63,016 cells
     - +3.2
     - 0
     - +14.9
     - 0
     - n/a
     - 8,184
   * - r04
     - a5d5839
     - detailed route and GDS, 63,016 cells
     - +26.2
     - 0
     - +3.2
     - 0
     - 0
     - 8,184
   * - r05
     - a5d5839
     - whole sign-off of r04: 23 checks pass, electrical, ir and rtl fail
     - met
     - 0
     - met
     - n/a
     - pass
     - 8,184
   * - r06
     - 986cf7b
     - clock trees, hold buffers 4,110 after repair
     - +1.0
     - 0
     - +11.8
     - n/a
     - n/a
     - not recorded
   * - r06
     - 986cf7b
     - global route, 59,919 cells (stopped for the RTL change of r07)
     - -0.14
     - -0.14
     - +11.4
     - 0
     - n/a
     - 7,927
   * - r07
     - b3b9ca1
     - clock trees, 3,756 hold buffers
     - +0.6
     - 0
     - +12.0
     - n/a
     - n/a
     - 7,586
   * - r07
     - b3b9ca1
     - global route, 59,311 cells
     - +0.19
     - 0
     - +12.0
     - 0
     - n/a
     - 7,876
   * - r07
     - b3b9ca1
     - detailed route (0 violations), ECO with nothing to repair, GDS
     - +20.2
     - 0
     - +3.9
     - 0
     - 0
     - 7,876
   * - r08
     - d4695a1
     - whole sign-off of r07: SIGNOFF PASS, 30 checks pass
     - +20.2
     - 0
     - +5.4
     - n/a
     - 0
     - 7,762
   * - r09
     - d4695a1
     - release run of r07: SIGNOFF PASS, 31 checks pass
     - +20.2
     - 0
     - +5.4
     - n/a
     - 0
     - 7,762
   * - r10
     - 82f10aa
     - make signoff from a clean checkout: SIGNOFF PASS, own checks pass
     - +20.2
     - 0
     - +5.4
     - 0
     - 0
     - 7,762
   * - r11
     - f3d0326
     - mutant draw of release 1.0: two survivors, both unreachable
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r12
     - b1e8089
     - DRC by seed: 196 of 247 windows of r07 and 194 of the grade, clean
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r13
     - e532e13
     - r07 timed at 800 ps: 221 endpoints short
     - -68.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,762
   * - r14
     - e532e13
     - grade 1g25, 1,592 SLVT swaps on r07: SIGNOFF PASS, 30 checks pass
     - +6.5
     - 0
     - +5.4
     - n/a
     - 0
     - 7,762
   * - r15
     - b88350f
     - make signoff and make signoff GRADE=1g25 from a clean checkout:
       SIGNOFF PASS for both, own checks pass
     - +20.2, +6.5
     - 0
     - +5.4
     - 0
     - 0
     - 7,762
   * - r16
     - 4d628dd
     - releases 1.0 and 1.1 rebuilt as r07 and r14; reset bound read in
       both grades
     - +20.2, +6.5
     - 0
     - +5.4
     - 0
     - 0
     - 7,876
   * - r21
     - 2eaa02d
     - release 1.2 bench, coverage and mutants on the patched RTL: pass,
       100% line and branch coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17
     - 843f500
     - release 1.2 ECO of both grades up to the hold stage (+13.0 ps hold
       at FF, setup +20.2 and +11.5 ps); incremental route not finished in
       four attempts
     - +20.2, +11.5
     - n/a
     - +13.0
     - n/a
     - n/a
     - n/a
   * - r22
     - a061d90
     - release 1.2 ECO of both grades routed with every released wire held,
       repaired on the routed wires and routed again; flow timing, not
       sign-off (sign-off runs not finished)
     - +12.6, +11.5
     - 0
     - +11.6
     - n/a
     - n/a
     - n/a
   * - r23
     - c9ecab3
     - release 1.2 ECO patch proved equal (262 cells); first route of both
       ECO levels with held wires as regular wiring, not finished; no
       sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r24
     - ec89cb7
     - release 1.2 ECO of both grades rebuilt from the r17 hold stage and
       signed off: SIGNOFF PASS at ``corydon_nle_eco1`` and
       ``corydon_nle_1g25_eco1``, 31 checks each
     - +19.8, +9.7
     - 0
     - +10.6, +13.0
     - n/a
     - 0
     - 7,895, 7,911
   * - r18
     - 504effa
     - release bars of releases 1.0 and 1.1 on the r16 layouts: SIGNOFF
       PASS, 31 checks each
     - +20.2, +6.5
     - 0
     - +5.4
     - n/a
     - 0
     - 7,762
   * - r25
     - 867d2f3
     - all four levels rebuilt from the committed flow, repeating runs r07,
       r14 and r24; power and IR drop averaged over the workload's bursts:
       79.3, 88.2, 79.4 and 88.4 mW, VDD drop 2.03% to 2.25%, every rail
       within 3%
     - +20.2, +6.5, +19.8, +9.7
     - 0
     - +5.4, +5.4, +10.6, +13.0
     - n/a
     - 0
     - 7,762, 7,762, 7,895, 7,911
