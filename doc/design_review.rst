Design review
=============

The plan was reviewed against the requirements before design work began, in
three passes: ordinary operation, limits and mode changes, and budgets. Each
fault below was shown with a failing case and the plan was changed. The last
column names the test or run that now covers the case. Bench tests are runs of
``tb/corydon_nle_tb.sv`` selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The lanes were gated while the engine is idle, which is when firmware
       uses the memory windows. A coefficient write reached a stopped macro
       clock, was lost, and was still acknowledged. The same gates held the
       lane flip-flops out of their synchronous reset.
     - serious
     - A lane's gate is open while the engine runs, while a window access to
       that lane is in flight, and while the core reset is asserted. Every
       gate is open during its domain's reset.
     - bench ``windows``: every window word of every lane written and read
       back right after reset and between bursts
   * - DR-2
     - A result record spans several beats with no framing. With
       ``res_ready`` held low after beat 0 and ``rst_n`` asserted, the next
       record's beat 0 was taken as beat 1 and every later record was
       misframed.
     - serious
     - Each beat carries its beat index and the burst's sequence number. A
       record whose beat 0 was accepted is always completed, except by
       ``rst_n``.
     - bench ``link``: ``res_ready`` held low in each beat of a
       record, ``rst_n`` asserted mid-record
   * - DR-3
     - The core held the acknowledge and the read data. ``rst_n`` cleared
       both between two ``cfg_clk`` edges while the acknowledge synchronizer
       already held 1, so ``reg_ack`` rose while ``reg_rdata`` changed.
     - serious
     - The held data registers in both directions have no reset and load
       only on a handshake step. Only the request, the acknowledge and the
       synchronizers are reset.
     - bench ``handshake``: ``rst_n`` asserted in each ``cfg_clk`` cycle of
       a read and of a write
   * - DR-4
     - With both resets at their minimum length from a random start, the
       core left reset about two ``cfg_clk`` edges before the configuration
       side was cleared, and served a request flip-flop that powered up at 1.
     - serious
     - The core serves requests only while the configuration side's active
       flag, seen through the core's own synchronizer, is set. Each reset's
       minimum length (20 ns) covers both synchronizers and one edge through
       every gate.
     - benches ``handshake`` and ``resets``: both resets together at
       minimum length from random starts, then an access in the first cycle after release;
       gate-level runs of sign-off start from random states
   * - DR-5
     - A valid bit per history entry widened every read port to 9 bits
       (about 1,500 more cells in the most congested unit). Fill and later
       writes ignored N, so a 16-symbol burst read the previous burst's
       decisions 16 to 31.
     - minor
     - The history stores 8 bits only. Each lane zeroes a triplet whose
       absolute indices fall outside 0 to N-1.
     - bench ``lengths``: bursts of 1, 4, 8 and 256 beats after a burst
       of different data, with terms that reach past both ends
   * - DR-6
     - A 1,024-symbol burst takes 1,025 periods plus fill and capture (about
       131,490 cycles), not the 131,072 of the requirements.
     - minor
     - The 131,072 cycles are the throughput, 1,024·P. The latency is stated
       separately in the plan.
     - bench ``workload``: ``FIGURE symbol_cycles`` from two burst lengths
   * - DR-7
     - At LANES = 5 each cycle needs five index pairs, which two 64x28
       macros cannot give.
     - minor
     - Five lanes use three schedule macros. The lane count chosen and the
       reason are recorded with the first synthesis.
     - first synthesis: cell count and lane count in ``runs/``
   * - DR-8
     - Holding ``scan_en`` at 1 in the flow's shift constraints stops every
       gated clock in OpenSTA, so the flow repaired no hold on the gated
       registers' chain connections.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only sign-off's mode
       files hold it by case analysis.
     - sign-off run in ``shift`` at the fast corner, and the scan shift
       simulation
   * - DR-9
     - Accumulators were cleared at each burst start, and 1,024 products of
       at most 1,721 stay below 2^21, so saturation could not be reached or
       tested.
     - minor
     - ``CTRL.ACCUMULATE`` keeps accumulating across bursts.
     - bench ``saturation``: full-scale bursts with accumulation on,
       checking the saturated value
   * - DR-10
     - The port budgets left out the capture flip-flop's setup and the clock
       derate (about 235 ps remain at the ingress). An ``ing_valid`` driving
       a gate enable would leave about 100 ps.
     - minor
     - No pin drives a gate enable or passes through logic before its first
       flip-flop. The capture registers are gated by the registered capture
       flag.
     - placed timing of the ingress paths, reported in each run record.
       Run r02 found the synchronous reset of the ``ing_valid`` register
       ahead of its flip-flop as an AND2. That register has no reset since
       run r03, and the register port's core active flag, a flip-flop
       cleared by the core reset, masks it instead
   * - DR-11
     - The 1.5 aspect was applied to the core, so a core margin made the die
       about 1.46 to 1.48.
     - minor
     - The die is W by 1.5W and the core is derived from it.
     - floorplan check in CI (``scripts/check_floorplan.tcl``)
   * - DR-12
     - The plan's minimum reset length (12.7 ns) covered two core edges, two
       ``cfg_clk`` edges and one gated edge. With a request at 1 when
       ``rst_n`` alone falls, the core left reset before the configuration
       side had cleared its request, served the old request, and served it
       again when the held ``reg_req`` was reissued. A late acknowledge of
       the first could answer the second.
     - serious
     - Each reset is held for at least four ``cfg_clk`` periods (20 ns), which
       covers the edge that clears the request and its return through the
       core's synchronizer. After a core reset the core serves no request
       until it has seen the request low, and the acknowledge is cleared by
       the core reset.
     - bench ``resets``: reset during a held request, at the minimum length

Speed grade 1g25
----------------

The plan of the 1.25 GHz grade (``corydon_nle_1g25``) was reviewed against
its budgets and limits before the limits were fixed. Each finding below
changed the limits or the build, and the last column names the check or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The outline goal had only a maximum, so a grade on a 110 by 165 um
       die passed every limit, and pins could move wherever a report gave a
       reason.
     - serious
     - The die area goal lies between 22,340 and 22,341 um². The grade is
       the released layout with threshold-voltage swaps only, so outline,
       pins and wires stay as released.
     - ``scripts/check_floorplan.tcl`` compares the grade's LEF outline and
       every pin's layer and rectangles with ``views/corydon_nle.lef``
       (fault ``floorplan_lef_pin`` in the grade's configuration), run r14
   * - G-2
     - The 1.0 pattern ``views/corydon_nle_*.lib`` would also match grade
       views named ``views/corydon_nle_1g25_*.lib``, and the 1.0
       ``rebuilt`` check would fail.
     - serious
     - The grade's views are committed under ``views/1g25/``.
     - the 1.0 ``rebuilt`` check after the grade's views were committed,
       run r15
   * - G-3
     - A grade reading the 1.0 design file runs the bench at 0.889 ns, so
       its power is that of 1.125 GHz, and the macro power limits were the
       1.125 GHz figures.
     - serious
     - ``design_1g25.json`` sets ``clk`` to 0.8 ns, and the grade's limits
       scale the macro power by 889/800.
     - the grade's ``power`` and ``ir`` checks, run r14
   * - G-4
     - The grade bounds every ``set_max_delay`` by 0.8 ns, and the shift
       constraints bounded the resets at 889 ps.
     - serious
     - Both modes take the reset bound from the core period, which
       ``constraints/corydon_nle_1g25.tcl`` sets to 800 ps.
     - the grade's ``sdc`` check in ``shift``, run r14
   * - G-5
     - Every class was given 89 ps to find, but the ingress loses 31 ps and
       the result link 49 ps, because their budgets shrink with the period.
     - minor
     - The plan gives the shortfall by class (``doc/plan.rst``, speed
       grade 1g25).
     - the released layout timed at 800 ps by class
       (``scripts/grade_timing.tcl``), run r13

Release 1.2, programmable burst length
--------------------------------------

The plan of the release 1.2 ECO was reviewed against the requirements and
the whole plan before the work was started. Each finding below changed the
plan, and the last column names the test, check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Every new flip-flop was put on the register map's clock, which ticks
       for register accesses, not for beats. With ``BURST`` written to 3
       while idle and no access after it, the copy of ``LENGTH`` kept 255,
       the burst ran 256 beats and ``done`` came after 131,528 cycles instead
       of 2,252.
     - serious
     - Each new flip-flop takes the clock of the registers beside it. The
       copy of ``LENGTH`` is on the ingress capture gate, which opens in
       every cycle while capture is armed.
     - bench test ``burst_writes`` (write while idle, then beats with no
       register traffic) on the RTL, run r21; sign-off's ``gatesim`` runs it
       on the synthesized and routed netlists of both ECO levels and passes
       (run r24)
   * - E-2
     - The copy was loaded at the end of beat 0, so beat 0 was judged by the
       previous burst's value: ``LENGTH`` from 0 to 15 ended the next burst
       after one beat. "Beat ``LENGTH`` + 1" also read as ``LENGTH`` + 2
       beats, and an 8-bit ``LENGTH`` + 1 wraps at 255.
     - serious
     - Beat 0 is compared with the register and later beats with the copy,
       and a burst ends with the beat whose index from 0 equals ``LENGTH``.
     - bench test ``burst_length`` (``LENGTH`` 0, 15 and 0 in a row, and 255
       against release 1.0), run r21; on both ECO levels' netlists in
       sign-off's ``gatesim``, run r24
   * - E-3
     - A functional ECO adds and removes gates, so a ``[frozen]`` table that
       keeps logic and netlist must fail, placement fails on removed gates
       and the clock tree on new sinks, and a mask set of release 1.1 cannot
       be reused.
     - serious
     - The ECO levels keep ports, pins, pin order, outline, placement and
       clock tree, with the removed gates and the added clock sinks listed
       under ``except``. The floorplan check compares macros and grid with
       the start database. Release 1.2 needs a full mask set, and its spare
       cells make later changes metal-only.
     - the ``frozen`` check, passed on the hold stage's database of
       ``corydon_nle_eco1``, and ``scripts/check_floorplan.tcl`` with
       ``START_ODB`` (faults ``floorplan_macro_moved`` and
       ``floorplan_grid_changed``), macros and grid equal on both ECO
       levels, run r17; ``frozen`` (149 removed gates and 66 clock sinks
       excepted) passes on both routed ECO layouts, run r24
   * - E-4
     - Hold repair judged at 889 ps can spend setup on paths that have
       +6.5 ps at 800 ps and are SLVT already, and a swap after the repair
       shortens clock-to-output at FF and undoes part of it.
     - serious
     - Each grade takes the ECO on its own released layout. In the grade
       the threshold-voltage step runs first and the hold repair last,
       guarded by setup at 800 ps at SS.
     - the order of the grade's ECO stages (no swap needed, then hold
       repair guarded by setup at 800 ps at SS, +11.5 ps), run r17; the
       ``slack`` check of the routed ``corydon_nle_1g25_eco1`` passes with
       setup +9.7 ps at SS and hold +13.0 ps at FF, run r24
   * - E-5
     - About 500 tied spares in the denominator would let the working cells
       pass 35% SLVT while the figure reads under it.
     - minor
     - The SLVT share counts working standard cells only, without spares,
       tie cells, fill and taps, and reports the spares apart.
     - ``scripts/slvt_share.tcl`` on the hold stage's database of each ECO
       level (spares printed apart, 0.36% and 3.20%), run r17, and on each
       routed ECO layout in ``make scripts-check``, run r24
