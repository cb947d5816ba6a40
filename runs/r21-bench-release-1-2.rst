Run r21: release 1.2 bench, coverage and mutants
================================================

The release 1.2 bench is the released testbench with ``eco/tb.patch``
applied by ``make eco-src``, run on the released RTL with ``eco/rtl.patch``.
The patch changes the released tests only where the specification changed:
``ID`` reads 0x4E4C0204, and the unmapped-address check uses 0x000A in place
of 0x0009, which is now ``BURST``. It adds three tests written from
``doc/interface.rst`` and ``doc/plan.rst`` (release 1.2 parts). The reference
model did not change. ``burst_writes`` and ``burst_resets`` share one run
(``+test=burst_writes,burst_resets``), because the bench may have at most
twelve runs.

.. code-block:: text

   make bench ECO=eco1                  all 13 tests pass at 0.889 ns
   make bench ECO=eco1 GRADE=1g25       all 13 tests pass at 0.8 ns, FIGURE symbol_cycles 128
   signoff run signoff/corydon_nle_eco1.toml --only lock,design,bench,coverage,mutants -j 4

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 294 s
           note: survivor 98 (control): ... nle_sum.sv:244: bit 9 of the value after 'if (rst || burst_start) begin' stuck at 0
           note: survivor 108 (control): ... nle_sequencer.sv:363: u_sequencer.at_err_select stuck at 1
   figures: bench_symbol_cycles=128

Line and branch coverage are 100% (701 of 701 lines, 254 of 254 branches).
The survivors are those of run r11, both in released logic.

What the new tests check
------------------------

Every burst is checked against the reference model for the beats that the
specification says it takes (record, symbol count, both powers), for its
``done`` latency as the released bench does (to within 16 cycles), for
``DROPPED`` growing by the beats after its end, for ``LAST_BURST``, and for a
sample of ``ACC`` words.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
   * - ``burst_length``
     - bursts of 1, 2, 3, 64, 255 and 256 beats by ``LENGTH``; ``LENGTH``
       255 against release 1.0 (256 beats, a 257th beat with ``ing_last``
       dropped); ``ing_last`` on the limit beat, before it, on beat 0 and
       on beat 10 with ``LENGTH`` 255; nine bursts back to back with
       ``LENGTH`` 0, 15, 0, 6, 1, 31, 3, 0, 2, each beat 0 in the cycle after
       the previous ``done``
   * - ``burst_writes``
     - ``BURST`` = 3 written while idle, then 300 beats with no register
       access (E-1: 4 beats taken, ``done`` after 2,252 cycles); read-back
       of the reset value, all ones and single bits; no alias with the 16
       addresses one bit away; writes during capture, while ``BUSY``, swept
       across beat 0 in 30 bursts and across ``done`` in 12 bursts, each
       outcome one of the two that the specification allows
   * - ``burst_resets``
     - ``rst_n`` alone, ``cfg_rst_n`` alone and both, each at minimum length
       in mid-burst with ``LENGTH`` set, with a ``BURST`` access in the first
       ``cfg_clk`` cycle after each reset

.. code-block:: text

   [burst_writes] E-1: BURST 3 written while idle, 300 beats without ing_last: LENGTH 3, 300 beats presented, 4 taken, 2252 cycles to done
   [burst_writes] BURST write swept across beat 0 in 30 bursts: 24 applied to the burst, 6 from the next
   [burst_writes] BURST write swept across done in 12 bursts back to back: 6 applied to the next burst, 6 to the one after
   [burst_length] LENGTH 255 as release 1.0, ing_last on beat 256: LENGTH 255, 259 beats presented, 256 taken, 131528 cycles to done

The new tests also passed with seeds 2 to 9 at both periods.

Seen to fail
------------

On the released RTL, all three new tests fail (``ID`` reads 4e4c0104,
``BURST`` reads 0, and the E-1 burst never ends). On copies of the patched
RTL with faults switched on one at a time, every fault was caught: the copy
never loaded (E-1), beat 0 judged by the copy (E-2), the burst ending one
beat late, the copy following the register during capture, ``CTRL`` writes
landing in ``BURST``, a read-multiplexer bit, ``BURST`` not reset, the
version left at 1, address 9 not decoded, the register seen 40 cycles late
by the ingress, beats judged 15 cycles late, and 42 stuck bits in the copy,
limit and compare. These copies were built outside the repository and are
not part of it.

Not checked
-----------

- ``burst_resets`` does not run a full 256-beat burst after ``rst_n``; it
  checks that ``BURST`` reads 255 and that the next burst is not ended by
  the old value. ``burst_length`` covers the 256-beat burst.
- The reset of the ingress copy to 255 cannot be seen at the ports.
- The sweeps cannot tell which ``clk`` edge performed a write. They hold the
  outcome to the two that the specification allows and to the bounds that
  the bench can prove.
- The default mutant draw took two mutants of the new logic, both caught;
  draws with seeds 2 and 3 took none, so the hand-made faults above stand in
  for mutants of the new logic.
