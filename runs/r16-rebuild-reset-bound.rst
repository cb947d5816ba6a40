Run r16: released layouts rebuilt, and the reset bound read
============================================================

Release 1.2 starts from the released routed databases of both grades, so
they were rebuilt first in an empty build folder with ``make final
FLOW_CORES=8`` and ``make final GRADE=1g25 FLOW_CORES=8``, from the flow of
commit 4d628dd. Release 1.0 repeated run r07. Detailed routing gave the same
violation counts at each iteration (16,406, 2,989, 2,693, 282, 69, 4, 4, 0)
in 7,253 s, the routed ECO found nothing to repair, and the final report
gave a WNS of +20.21 ps. The grade's ECO repeated run r14, with 1,592 swaps
and setup +6.5 ps at SS.

.. code-block:: text

   ECO: routed: setup 20.2 ps, hold 5.4 ps, 0 slew and 0 capacitance violations
   ECO: nothing to repair, 5_route.odb is kept
   grade_eco: before: slow func, setup -68.8 ps, hold 26.7 ps, 0 SLVT swaps
   grade_eco: after: slow func, setup 6.6 ps, hold 13.3 ps, 1595 SLVT swaps

A stage that rebuilt too much
-----------------------------

The reset constraints in ``constraints/corydon_nle_func.sdc`` and
``corydon_nle_shift.sdc`` were edited while release 1.0 was in detailed
routing. The edit adds a branch that only the release 1.2 levels take, so
the released constraints read as before. The flow's own ``finish`` target
then found the constraints newer than the synthesized netlist and ran
synthesis, floorplan and placement again before the final report, with the
placement's list of barred cells, which lets SLVT into synthesis. That
netlist differed from the released one (7,190,009 bytes against
7,212,564). The run was stopped in the clock tree stage, the synthesis,
floorplan and placement files were moved aside, and ``make synth`` and
``make place`` made them again, equal in size to the first run's (netlist
7,212,564 bytes, ``3_place.odb`` 29,792,738 bytes). The dates of the clock
tree and routing files, which the stop had not touched, were then set in
stage order, and ``make final`` ran the final report and GDS alone.

The stage targets of ``flow/flow.mk`` each pass their own list of barred
cells, so a clean build is not exposed to this. A build folder whose inputs
change date, as a checkout laid anew does, is, and its stage files must be
given their order of dates again before ``make final``.

Reset bound
-----------

The grade's worst setup path, +6.5 ps at SS, is the ``set_max_delay`` from
``rst_n`` to the core reset synchronizer. Both released layouts were timed
at SS with their extracted wires (``flow/eco1/session.tcl``, ``ACTION=path
FROM=rst_n``), once with the released constraints and once with
``constraints/corydon_nle_eco1.tcl`` read first:

.. code-block:: text

   ODB=6_final.odb SPEF=6_final.spef PRE_SDC="..." CORNER=slow MODE=func ACTION=path FROM=rst_n \
     OUT=FILE openroad -exit -no_init -threads 2 flow/eco1/session.tcl

With the released constraints the path starts at the clock arrival of the
reference register that ``at_mean_arrival`` picks, then adds the input
delay, while the bound ignores clock latency at the capture:

.. code-block:: text

   1.0 ps  358.2 ^ g_lane[1].u_lane.u_corr_im_re.sum_row[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 400.0 ps  758.2 ^ input external delay
   6.5     764.6 ^ rst_n (in)
  42.1     806.8 ^ input231/Y (BUFx2_ASAP7_75t_L)
   8.5     815.2 ^ u_core_rst_sync.sync_first$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
 889.0     889.0   max_delay
 -35.1     853.9   library setup time
            38.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Level
     - Reference clock arrival
     - Input delay
     - Pin to first stage
     - Bound
     - Slack, released constraints
     - Slack, release 1.2 constraints
   * - 1.0 (889 ps)
     - 358.2 ps
     - 400 ps
     - 57.0 ps
     - 889 ps
     - +38.7 ps
     - +396.8 ps
   * - 1g25 (800 ps)
     - 358.3 ps
     - 360 ps
     - 49.6 ps
     - 800 ps
     - +6.5 ps
     - +364.8 ps

The released bound therefore measures the reference register's clock
insertion, the input delay and the wire to the synchronizer against one
period. It reads tighter than its comment, which has the bound replace the
input delay, by the insertion delay of about 358 ps, and tighter than one
period from the pin by 758 ps at 1.0. The release 1.2 levels count the
reset input delays from the clock edge itself (``-clock clk`` without a
reference pin), so that clock latency is left out at both ends and the
bound measures the input delay and the wire to the first synchronizer
stage. The released levels keep their constraints and figures. The early
check of the release 1.2 constraints passes and notes that the reset ports
are timed by the bound alone:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 48 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 49 s

With the reset path out of the way, the grade's worst setup at SS with the
release 1.2 constraints is +11.5 ps before any ECO change (the ``worst``
line of the same session).
