Run r17: release 1.2 ECO on both released layouts, up to the route
==================================================================

``make eco ECO=eco1`` and ``make eco ECO=eco1 GRADE=1g25`` (six threads
each) ran ``flow/eco1/run.sh`` on the layouts of run r16: release 1.0
(``corydon_nle``, r07) and the 1.25 GHz grade (``corydon_nle_1g25``, r14).
Every stage up to the hold repair finished on both. The incremental detailed
route did not: four ways of routing the changed nets were tried, and none
gave a routed database that keeps every released wire. The ECO levels are
therefore not finished, and ``signoff/pending`` lists them.

Stages that finished
--------------------

The patched RTL was synthesized once with the release's settings
(``build/flow/eco1``, 53,034 cells against 52,685 released) and serves both
grades.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - sinks whose function changed (of 7,471)
     - 26, and 16 new registers
     - 26, and 16 new registers
   * - cells copied into the database
     - 218 and 16 SDFHx1
     - 218 and 16 SDFHx1
   * - released gates removed (no load left)
     - 106
     - 106
   * - patched database against the netlist, all sinks
     - equal (``eco1 patch: PASS``)
     - equal
   * - largest legalization shift of a new cell
     - 8.5 um
     - 8.5 um
   * - new registers linked into the chains
     - 16
     - 16
   * - spare cells
     - 600 in 50 clusters, 1.08% of 55,498 working cells
     - 600 in 50 clusters
   * - SLVT swaps of the threshold-voltage step at 800 ps
     - not run
     - 0 (setup +6.5 ps with the released constraints)
   * - hold paths below 13 ps at FF, func and shift
     - 356 and 29
     - 559 and 32
   * - delay cells (BUFx2) on the short branch
     - 358 in three rounds
     - 560 in three rounds
   * - worst hold at FF after the hold stage, func and shift (released wires
       extracted, new nets without wire load)
     - +13.0 and +13.1 ps, from +5.4 and +11.4
     - +13.0 and +13.1 ps, from +5.4 and +9.1
   * - worst setup at SS after the hold stage (release 1.2 constraints)
     - +20.2 ps
     - +11.5 ps

The 26 changed sinks are the ingress's beat counter, burst end, capture
flags and beat count (19), and seven bits of the register map's read data
(the ``BURST`` field and the version bits of ``ID``). The cones are copied
down to the first net whose function the released database already has, so
the beat counter's increment is copied again where its burst-end reset
changed. The new registers take their clock from the leaf net of the
nearest register of their own module and clock: ``length_copy`` from the
capture gate's leaf ``clknet_4_3__leaf_u_ingress.capture_clk``, and
``burst_length`` from the register map's ``clk`` leaves.

The hold paths below 13 ps fall into three classes: scan connections
(``QN`` to the next flop's ``SI``, no logic between, 249 paths in
``corydon_nle_eco1``), SRAM inputs, whose hold requirement is about 50 ps
(96), and register data (43). Every delay cell went on the endpoint's own
pin, because each endpoint had 40 ps of setup at SS or more: for the scan
connections the ``SI`` pin is the short branch itself, and no long path
shared a chosen pin.

The frozen check, run on the hold stage's database of
``corydon_nle_eco1`` with the table of ``scripts/frozen_except.py``, passes:
ports, pins, pin order, outline, placement and clock tree are kept, with
106 removed gates and 66 added clock sinks (16 registers, 50 spare
flip-flops) listed.

The project's checks were run on the hold stage's databases. The chains of
``corydon_nle_eco1`` hold 806 to 814 flip-flops (6,465 of 6,465, within
10%), and the macros and both supply grids equal those of the start
database. The only miss is the supply pins of the 358 delay cells, which the
route stage's ``global_connect`` joins. The SLVT share and the spare report
pass on both levels:

.. code-block:: text

   slvt_share: 600 spare cells left out, 0 SLVT, 600 LVT, 0 RVT, 0 other, 50 of them tie cells
   slvt_share: 203 SLVT of 55856 working standard cells, 0.36% (limit 35%)       (eco1)
   slvt_share: 1795 SLVT of 56058 working standard cells, 3.20% (limit 35%)      (1g25_eco1)
   spare_report: 600 spare cells in 50 clusters, 1.07% of 55856 working standard cells (without spares, tie cells, fill and taps)
   check_floorplan: ok   8 macros equal those of the start database in master, location, orientation and status
   check_floorplan: ok   power grid net VDD equals the start database, 34364 shapes of which 27021 vias, crc32 43e1703b
   check_floorplan: ok   chains hold 6465 of 6465 scan flops, 806 to 814 long (within 10%)
   check_floorplan: FAIL 716 of 120794 supply pins not on their supply, first eco1_hold_357/VDD

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Spare cells
   * - lane0 to lane3
     - 8 each
     - 96 each
   * - history
     - 5
     - 60
   * - sequencer
     - 4
     - 48
   * - sum
     - 3
     - 36
   * - ingress, regmap, regport
     - 2 each
     - 24 each
   * - total
     - 50
     - 600

Routing
-------

1,184 nets of ``corydon_nle_eco1`` (1,588 of the grade) have pins that
changed, and 1,192 cells (1,394) are new. Their wires were taken off and the
incremental global route gave them guides.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - guides on every net, as the released database holds them
     - the detailed router routed the whole block again over the old wires:
       19,588 violations after its first pass, against 16,406 for the
       released route, which took 7,253 s. Stopped, and one run was killed
       for memory when three routes shared the machine
   * - guides on the changed nets alone
     - routed in 15 minutes with 0 violations, but the router wrote back
       only the nets it routed: 768 of 56,122 signal nets kept a wire, and
       the new wires overlap 6,041 released segments, because the unchanged
       wires were not obstacles
   * - unchanged nets made special, their wires copied as special wires and
       their own wires detached
     - the copies were kept as fixed shapes (M2 shapes 774,293 against
       59,956) and the route converged to 12 shorts on M2 between new cells'
       pins and held wires, then stopped with signal 11 in
       ``dbITerm::setAccessPoint`` while writing access points
   * - each unchanged wire copied to a special net of its own, the
       unchanged nets' pins disconnected and wires detached
     - converged to 13 violations, and the 9 held nets involved were routed
       again; but the detached wires did not outlast the router: in the
       second pass only 18,873 of the 54,930 unchanged nets still had a
       wire. Stopped
   * - (not run) each unchanged wire kept in a second database or as
       encoded wire data, restored after the route, with the nets in the
       remaining violations routed again
     - the next step
   * - (not run) the whole block routed again from the released guides
     - about two hours a grade on eight threads; it keeps no released wire

Every detailed route also stopped once with ``DRT-1231`` at
``g_lane[1].u_lane.base_c3[0][0]$_DFF_P_/SE``, a released pin of an
unchanged net. Routing that net again let the router go on.

Not done
--------

The routed databases, the final report, the GDS, the views, the sign-off
runs of both ECO levels, their DRC windows and their history-file report
were not made. The hold, setup and SLVT figures above come from the hold
stage's sessions, not from a routed layout.
