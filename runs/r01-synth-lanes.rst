Run r01: first synthesis and the lane count
===========================================

The first synthesis of the full RTL at ``LANES = 4`` (commit add9498) ran in
OpenROAD-flow-scripts at the SS corner for an 889 ps clock, with LVT cells
only, an empty adder map and ``SYNTH_ARGS = -noabc``. Yosys reported:

.. code-block:: text

   53341 9.85E+03 cells
    6097 1.78E+03   DFFHQNx1_ASAP7_75t_L
      79   20.733   ICGx1_ASAP7_75t_L
    5818  424.132   BUFx2_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um²)
   * - standard cells
     - 53,333
     - 6,882
   * - flip-flops (in the above)
     - 6,097
     - 1,778
   * - clock gates (in the above)
     - 79
     - 21
   * - macros
     - 8
     - 2,974 (Liberty), 3,056 (LEF outlines)

The plan budgets about 50,000 cells at four lanes. Each lane with its six
history ports adds about 7,000 cells, so five lanes would give about
60,000. Four lanes is nearest the size, so ``LANES`` stays 4, with two
schedule macros and eight macros in all (design review DR-7).

At 48% utilization the measured area of about 9,860 um² gives a core of about
20,500 um², near 117 by 175 um. The scan flip-flop swap and timing repair
add area that this figure does not include yet.
