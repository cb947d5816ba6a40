Run r22: release 1.2 ECO routed on both grades
==============================================

``flow/eco1/run.sh`` and ``flow/eco1/run.sh 1g25`` (eight threads each,
commit a061d90 and its successor) took both ECO layouts from the hold stage
of run r17 to a routed database, and ``make final`` and ``make views`` ran
on both. The sign-off runs of the two ECO levels were started and did not
finish before the session ended, so release 1.2 is not signed off.

Route with every released wire held
-----------------------------------

``flow/eco1/route.sh``, one round a pass:

1. ``route_prepare.tcl`` takes the wires off the changed nets (and off the
   released nets listed by earlier rounds), routes the block globally, and
   writes a DEF in which every other signal net is special with its wire as
   special wiring, and the guides of the nets to route.
2. ``route_detail.tcl`` reads that DEF in a session of its own and routes
   those nets alone; the held wires are fixed shapes. Held nets named in the
   violations left after six passes go back to step 1.
3. ``wire_copy.py`` copies each routed wire into the global route's
   database, which keeps every released wire, decoding and encoding it by
   name, and compares every copy with its source (a self-test on all 55,572
   wires of the release 1.0 database passes, and the same test with one
   point moved fails).
4. ``route_finish.tcl`` checks that every signal net has a wire, places
   fill and joins the supplies.

The incremental global route gave no guide to nets whose pins changed in an
earlier session (642 of 1,184 in ``corydon_nle_eco1``), so the whole block
is routed globally; only the listed nets are detailed-routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corydon_nle_eco1``
     - ``corydon_nle_1g25_eco1``
   * - first route: changed nets, released nets routed again, rounds
     - 1,184, 51, 3
     - 1,588, 52, 3
   * - first route: violations after the last round
     - 0
     - 0
   * - first route: signal nets with a wire
     - 56,108 of 56,108
     - 56,310 of 56,310
   * - worst setup at SS after the first route, before repair (release
       1.2 constraints, extracted wires, an earlier route of the same kind)
     - -182.2 ps
     - -278.9 ps
   * - released nets whose new gates got a buffer of their own
     - 123
     - 123
   * - setup repair of the new cells (placement estimates), before and after
     - -132.2 and -6.3 ps
     - -221.2 and -19.6 ps
   * - second hold repair on the first route's wires, delay cells
     - 54
     - 49
   * - second route: nets routed, released nets routed again, rounds
     - 493, 6, 3
     - 498, 5, 3
   * - worst setup at SS, func and shift (flow timing on the final
       route's extraction, ``eco1_9_*``)
     - +12.6 and +798.4 ps
     - +11.5 and +725.9 ps
   * - worst hold at FF, func and shift
     - +11.7 and +11.7 ps
     - +11.6 and +11.6 ps
   * - views compared with flat timing
     - 1,058 arcs, largest difference 0.098 ps, 0 misses
     - 1,058 arcs, largest difference 0.094 ps, 0 misses

The first route's setup miss came from the copied cones: synthesis gives
them unsized, and about 120 released nets (the core reset among them, with
12 new loads of 21) took new gates as loads, which slowed released paths to
the lane clock gates' enables (-59 ps at 800 ps). The repair puts those new
gates behind a buffer of their own, sizes the new cells with every released
cell, new register and spare dont_touch, and then repairs hold on the
routed wires, whose clock leaf nets the first route had changed (hold at FF
had fallen from +13.0 to +6.8 ps).

Sign-off of corydon_nle_eco1 (``signoff run --record``, not signed off)
----------------------------------------------------------------------

The one sign-off run that finished, on the routed ``corydon_nle_eco1``:

.. code-block:: text

   SIGNOFF FAIL corydon_nle_eco1 (not signed off): 24 passed; failed: gatesim, equiv, rtl, routing, drc, lvs, electrical

- routing and lvs: 147 M2 shorts and 56 to 61 net shorts, most between the
  spares' tie nets (``spare_*_low``) or spare flip-flops and other nets,
  and about 200 corner-spacing and end-of-line misses between routed and
  held wires: the router, with the held wires as special wiring, did not
  apply every spacing rule to them, and its own count of 0 violations does
  not hold at sign-off. drc finds the same corner spacing (M2.S.6, M3.S.6).
- equiv, gatesim and rtl: six registers' next states differ from the
  synthesized netlist, and ``BURST`` reads 0 after reset where 255 is due.
  The functional patch was equal at all sinks before the route (r17), so a
  later stage changed the logic; not yet traced.
- electrical: the ``SE`` pins of the eight ``length_copy`` flops exceed the
  slew limit by 11 ps.

Not done in this run
--------------------

the sign-off run of ``corydon_nle_1g25_eco1``, ``--release`` of both ECO levels, the project
scripts on the routed layouts, the history-file reports, the DRC windows by
seed and the whole-die stand-in, and the clean-checkout ``make signoff``.
The figures above are the flow's own timing sessions, not sign-off's.
