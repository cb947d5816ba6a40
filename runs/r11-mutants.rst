Run r11: mutant survivors of release 1.0
========================================

``signoff run signoff/corydon_nle.toml --only mutants -j 4 --out
build/signoff/mutants_r11`` ran from a checkout of commit f3d0326, whose RTL,
testbench and model are those of release 1.0. The check passed in 265 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 265 s
         note: control: set aside by rule, without proof, and redrawn: 107.
         note: survivor 98 (control): rtl/nle_sum.sv:244: bit 9 of the value after 'if (rst || burst_start) begin' stuck at 0, in the logic of u_sum.est_high
         note: survivor 108 (control): rtl/nle_sequencer.sv:361: u_sequencer.at_err_select stuck at 1 as the condition of 'err_word <= err_buffer_word[32 * ctl_period[1:0] +: 32];', in the logic of u_sequencer.err_word
   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Numbers
     - Caught
     - Replaced
     - Survived
   * - all
     - 0 to 31
     - 30
     - 3 and 7, proved equivalent
     - none
   * - control
     - 90 to 110
     - 18
     - 107 (``nle_regmap.sv:150``, ``step == 3'd3`` stuck at 1), set aside
     - 98 and 108

The survivors carry the numbers and descriptions that run r03 gave them.
Numbers 105 and 110 are caught mutants of ``nle_lane.sv`` lines 570 and 599,
and no mutant of the sequencer's ``state == STATE_RUN`` conditions is drawn.
The check's own proofs stopped at their limits:

.. code-block:: text

   proof98.log:  Reached limit on the number of timeframes (8).
   proof108.log: Reached local conflict limit (500).

Survivor 98
-----------

``est_high`` holds bits 39 to 20 of the estimate power, so the mutant holds
bit 29 at 0. An estimate component lies within -128 to 127, a symbol adds four
squares, and a burst has at most 1,024 symbols (256 beats), so the power of a
burst stays within 2^26 and ``est_high`` within 64. The accumulators are
cleared at every ``burst_start`` (``nle_sum.sv`` line 244). The bit is never
set, and no test can reach the mutant.

Survivor 108
------------

The mutant loads ``err_word`` in every cycle instead of only when
``at_err_select`` is high. In the cycle after the select, when ``err_load`` opens the
gate of ``err_held`` (``nle_sum.sv`` line 68), both designs hold the same
word. The argument of run r03 leaves out the reset, because that gate also
opens while ``rst`` is asserted. The mutant's ``err_held`` then takes another
word, and the residual registers, whose gates (lines 83 and 90) also open in
reset, follow it. Neither reaches an output. Period 0 of every burst has
``ctl_est_on`` set, so ``err_held`` is reloaded just after entry 31, before the X
estimate of symbol 0 leaves the lanes. The X residual is reloaded before
period 1 and the Y residual before the second half of period 1, where each is
first used with ``ctl_corr_on`` set. The power accumulators add only stages
that carry ``valid`` (line 232). The mutant is unreachable.

Stepping branch of the sequencer
--------------------------------

The mutant with ``state == STATE_RUN`` at ``nle_sequencer.sv`` line 240
stuck at 1 lets ``ctl_entry``, ``ctl_pol``, ``ctl_period``, ``ctl_est_on``,
``ctl_corr_on`` and ``ctl_first`` step in every state. Another seed can draw
it, so it was examined too.

Line 227 enters the fill reload on the same condition as lines 183 and 184
enter ``STATE_RUN``, and lines 229 to 234 reload all six registers on that
edge. Inside ``STATE_RUN`` the mutated condition is 1 in both designs, and
``burst_last`` (line 158) is 0 outside it. The six registers are therefore
equal in every cycle of ``STATE_RUN``. ``ctl_valid`` is not stepped by the
branch, and after reset it is 1 exactly while the state is ``STATE_RUN``. Outside that
state the registers differ. During the drain, while ``run`` still clocks
the lanes, the mutant sets ``ctl_corr_on`` with ``ctl_valid`` low, so the
reload alone does not cover the mutant. The valid bit of each lane stage
does, as the readers show:

.. list-table::
   :header-rows: 1

   * - Reader
     - Why the difference stops there
   * - sequencer 157, 263 to 267, 368
     - ``period_last``, ``first_half`` and ``engine_read`` include
       ``state == STATE_RUN``, so the ``at_*`` strobes, the history write
       (322 to 324), ``err_load`` (340), ``err_word`` (361) and the schedule
       address (375) are equal
   * - sequencer 291 and 359
     - ``dec_rd_addr`` and ``err_rd_addr`` take ``ctl_period`` in every cycle,
       but their enables (282, 338) need a strobe in ``STATE_RUN``. The buffers
       are enabled only by a beat or that read (``nle_ingress.sv`` 115 and
       124), and the macro models keep their output while ``ce_in`` is low
   * - lane 126, 229 to 231
     - ``period_c1`` and the bases set the history read addresses in every
       cycle. The history file is a mux, and its data reaches only triplets
   * - lane 216, 217, 224, 312 to 315
     - ``triplet_ok`` includes ``valid && est_on`` or ``valid && corr_on`` of
       the same stage, and zeroes both triplets
   * - lane 254 and 328
     - ``pol`` selects operands that are multiplied by the zeroed triplets
   * - lane 388, 389, 563, 564
     - engine read and write addresses and write data change while
       ``control[7].valid`` and the write enable are low, and the
       accumulator macro model neither reads nor writes then
   * - lane 497
     - ``first`` is not qualified by ``valid``, but ``acc_re_c10`` and
       ``acc_im_c10`` reach the macro and ``acc_sat`` only through
       ``control[10].valid && control[10].corr_on`` (570, 571)
   * - lane 583, 584, 599 to 608
     - ``half_start``, ``half_end`` and ``est_on`` act only under
       ``control[12].valid``

No output can change, so the mutant would be a survivor that no test
reaches. The check's set-aside rule covers only the pins of RAM macros, and
this mutant also changes the history read addresses and lane registers, so
it would stay a survivor unless its proof finished.

Differential simulation
-----------------------

A scratch wrapper in /tmp, not kept in the repository, put the release RTL
and each mutant side by side under the unchanged testbench. It compared
every output at each falling edge of ``clk`` and ``cfg_clk`` in all ten
runs, from an all-zero start (``+verilator+rand+reset+0``) so that both
copies begin equal. A planted fault (``<`` made ``<=`` at sequencer line 246)
gave 4,356 mismatching ``clk`` cycles in ``test=cases``, so the comparison
works.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs passed
     - Output mismatches
     - Internal difference seen
   * - line 240, ``state == STATE_RUN`` stuck at 1
     - 10 of 10
     - 0
     - six control registers differ in 29,124 to 350,472 cycles a run,
       never in ``STATE_RUN``. ``ctl_valid`` equals ``state == STATE_RUN``
       throughout. Buffer addresses differ only with their enables low, and
       no accumulator macro enable or read data and no lane output differs
   * - 108
     - 10 of 10
     - 0
     - ``err_word`` differs in up to 41,292 cycles. ``err_held`` and the
       residuals differ only in ``test=resets`` (10,444 and 10,942 cycles)

Not checked
-----------

No proof was run beyond the check's own, which stopped at its limits. The
simulation started only from zeros and used only the bench's stimuli. No
other seed was drawn. The bound of survivor 98 rests on the burst length
and the 8-bit estimate and was not simulated. No pending row is needed,
because the mutants check passes.
