Run r25: power and IR drop over the workload's bursts, all four levels
======================================================================

Until this run, the ``power`` check of every level averaged the whole
``workload`` run of the bench. That run first writes all 768 ``SCHED`` and
``COEF`` words through the register port, with the engine, the lanes, the
history file and the accumulator macros at rest, and only then runs its
four bursts (16, 48, 16 and 48 beats). About 30% of the averaged time at
889 ps, and 32% at 800 ps, was that programming, so the power figures and
the static IR drop judged at that power understated the block while it
runs bursts.

Window
------

``[power] from_ns`` now starts the average at the first burst, in every
level's configuration (commit 867d2f3). The time was read from the bench
itself: a copy of ``tb/corydon_nle_tb.sv`` (and of the release 1.2 bench,
``make eco-src``), built outside the repository with a ``$display`` of
``$realtime`` after the ``CTRL`` write and before each burst, was run with
``+test=workload`` at both periods.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - programming ends, first burst starts
     - end of the run
     - ``from_ns``
   * - 889 ps (``corydon_nle``, ``corydon_nle_eco1``)
     - 25,398.8 ns
     - 84,758.8 ns
     - 25398
   * - 800 ps (``corydon_nle_1g25``, ``corydon_nle_1g25_eco1``)
     - 24,433.8 ns
     - 77,858.8 ns
     - 24433

The released and the release 1.2 benches give the same times. The
programming takes about 1 us longer at 889 ps than at 800 ps, because each
register access waits for its acknowledge to cross back from ``clk``, so
one time does not serve both periods: each grade has its own. The window
starts less than one ``clk`` cycle before the first beat. The bench run,
its throughput figure (``symbol_cycles`` 128) and the end of the window
are unchanged.

Layouts
-------

The build folder was empty, so every layout was built again from the
committed flow with eight threads: ``make final``, ``make final
GRADE=1g25``, ``make final ECO=eco1`` and ``make final ECO=eco1
GRADE=1g25``. Release 1.0 repeated runs r07 and r10 to the iteration
(detailed routing 16,406, 2,989, 2,693, 282, 69, 4, 4, 0 violations, the
routed ECO found nothing to repair, final WNS +20.2 ps); the grade repeated
run r14 (1,592 SLVT swaps in two rounds, setup +6.5 ps at SS, hold +5.4 ps
at FF). Both ECO levels repeated run r24 stage by stage: 358 and 560 delay cells in the
hold stage, the first route's round ending at 4 violations on 2 nets
(``corydon_nle_eco1``), and the final timing reports of ``eco1_11`` at SS
and FF equal to run r24's (setup +19.8 and +9.7 ps at SS, hold +10.6 and
+13.0 ps at FF).

Power and IR drop
-----------------

``signoff run signoff/NAME.toml --only power,ir --record -j 4`` on each
level (commit 867d2f3 for the configuration) renewed ``power_mw`` in
``runs/signoff.csv``. Both checks pass at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - window (ns)
     - power at TT, mW (before: whole run)
     - VDD drop
     - VSS drop
   * - ``corydon_nle``
     - 25,398 to 84,758.8
     - 79.3 (63.5)
     - 2.03%, 14.2 mV
     - 1.57%, 11.0 mV
   * - ``corydon_nle_1g25``
     - 24,433 to 77,858.8
     - 88.2 (69.7)
     - 2.25%, 15.8 mV
     - 1.74%, 12.2 mV
   * - ``corydon_nle_eco1``
     - 25,398 to 84,758.8
     - 79.4 (63.6)
     - 2.03%, 14.2 mV
     - 1.56%, 11.0 mV
   * - ``corydon_nle_1g25_eco1``
     - 24,433 to 77,858.8
     - 88.4 (69.9)
     - 2.25%, 15.8 mV
     - 1.74%, 12.2 mV

Power rose by a quarter at each level. At 889 ps the clock network rose
from 6.4 to 8.2 mW, the sequential cells from 7.6 to 10.2, the
combinational cells from 9.4 to 13.4 and the SRAM macros from 40.2 to
47.5 (run r08 against this run). The worst VDD drop moved from the west
schedule macro on the south edge (1.93% in run r08) to the accumulator
macro of lane 1 in the north-east corner, at (115.7, 164.1) um, a macro
that is at rest while the run programs the windows; the worst VSS drop
stays at the clock buffer of an SRAM macro, at (52.0, 48.1) um. Every level
keeps both rails within the 3% limit, so the grid is unchanged and no item
is pending. The drop left to the chip's grid at the block's pins falls from
1.07% to 0.97% of the supply on VDD at 889 ps and from 0.87% to 0.75% at
800 ps (``doc/integration.rst``, power and IR drop).

Release bars
------------

After the power records, each level ran the steps of ``make
signoff-level`` (``make views``, ``signoff run signoff/NAME.toml --release``
and ``make scripts-check``), with four jobs or fewer so that the ECO routes
running beside them kept their memory (commit 867d2f3 for the
configuration):

.. code-block:: text

   SIGNOFF PASS corydon_nle: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS corydon_nle_1g25: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS corydon_nle_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS corydon_nle_1g25_eco1: 32 passed; not applicable: antenna, levels

Each passed ``rebuilt`` (the views built equal the committed ones),
``record`` (the renewed ``power_mw`` included) and ``faults``. Every project
script passed at every level. The first release runs of ``corydon_nle``
and ``corydon_nle_1g25`` did not finish. They ran while both ECO routes
(about 19 GB each) were running, and the kernel ended a process of each
when the machine ran out of memory: ``routing`` at ``corydon_nle``, the run
itself at ``corydon_nle_1g25``. Both were run again in full once a route had
ended. Sign-off runs were started at the lowest OOM priority, so the
routes were never the ones ended.

The levels were built with ``make final`` per level and signed off by the
steps above, not by one ``make signoff`` from a clean clone, which would
run the four levels one after another (about ten hours by this run's stage
times).
