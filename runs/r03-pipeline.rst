Run r03: register stages for the worst placed paths
===================================================

Run r02 placed the design with +0.6 ps of setup slack before the clock tree.
Its three worst path groups were inside RTL units, 18 to 20 cells deep:

.. code-block:: text

   0.6 ps  20  u_sum.pol[4] -> u_sum.g_component[0].res_square[15]
   4.8 ps  19  g_lane[3].u_lane.u_est_im_im.sum_row[1] -> g_lane[3].u_lane.est_term_re_c11[18]
   5.0 ps  18  u_sum.est_energy[0] -> u_sum.est_power[39]

The clock tree adds skew to every one of them, so each got a register stage
where the lane and the sum unit have cycles to spare:

* The lane resolves each Booth product to one row in c10 and adds the pair
  in c11, so the estimate accumulates in c12. The estimate of a half period
  is then one cycle later, still far inside the half period that the sum
  unit has.
* The sum unit registers the estimate and the residual before squaring.
* Each 40-bit power accumulator is split into two 20-bit halves, with the
  carry of the low half added to the high half one cycle later. The sums are
  exact one cycle after the last symbol, and the record is formed 32 cycles
  after that.

The same commit (a5d5839) removed the synchronous reset of the ``ing_valid``
capture register, which had put an AND2 between the pin and the flip-flop
(design review DR-10). A registered copy of the reset masks the beat taken
in the last reset cycle instead.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - r02
     - r03
   * - setup WNS
     - +0.6 ps
     - +27.7 ps
   * - synthesized cells
     - 53,333
     - 53,701
   * - placed standard cells
     - 54,530
     - 54,877
   * - die
     - 121.5 by 182.25 um
     - 122.04 by 183.06 um

All ten bench runs pass on the new RTL and ``symbol_cycles`` stays 128.

``signoff run --only lock,design,bench,coverage,mutants`` on this RTL passed
every check. Two mutants survived, and neither can change an output:

.. code-block:: text

   survivor 98 (control): rtl/nle_sum.sv:244: bit 9 of the value after 'if (rst || burst_start) begin' stuck at 0, in the logic of u_sum.est_high
   survivor 108 (control): rtl/nle_sequencer.sv:361: u_sequencer.at_err_select stuck at 1 as the condition of 'err_word <= err_buffer_word[32 * ctl_period[1:0] +: 32];'

Survivor 98 holds bit 29 of the estimate power at 0. A burst of 1,024
symbols gives at most 1,024 · 2 · 2 · 128² = 2^26 of estimate power, so that
bit is never set. Survivor 108 reloads the error word every cycle instead of
once a period. The sum unit takes the word only in the cycle after the select,
when it holds the same value in both cases. The check's own proof did not
finish on either, so they stand as survivors, and no bench test can reach
them.
