Run r15: release 1.1 from a clean checkout
==========================================

A fresh clone of commit e532e13, with an empty HOME and an empty build
folder, ran ``make signoff FLOW_CORES=8``. While its flow ran, the clone was
brought to commit b88350f, which changes no file that the flow reads (only
documents, run records, the grade's committed views and figures, the
four-state check's period option and ``make test``). ``make signoff
GRADE=1g25 FLOW_CORES=8`` then ran in the same clone, once release 1.0 was
routed. Both started from nothing that this repository does not hold.

Release 1.0 repeated run r07: detailed routing took the same iterations
(16,406, 2,989, 2,693, 282, 69, 4, 4, 0 violations), the routed ECO found
nothing to repair, and the flow's final WNS was +20.21 ps. The grade's ECO
repeated run r14: 1,592 swaps in two rounds, setup +6.5 ps at SS and hold
+5.4 ps at FF.

.. code-block:: text

   SIGNOFF PASS corydon_nle: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS corydon_nle_1g25: 31 passed; not applicable: frozen, antenna, levels

Both runs passed ``rebuilt`` and ``record``: the views built equal the
committed ones in ``views/`` and ``views/1g25/``, and the figures equal
``runs/signoff.csv``. The 1.0 ``rebuilt`` check passed with the grade's
views committed beside its own. Every project script passed on both levels
(``make scripts-check`` and ``make scripts-check GRADE=1g25``):

.. code-block:: text

   check_floorplan: ok   outline 122.04 by 183.06 um and 335 pins equal those of views/corydon_nle.lef
   slvt_share: 203 SLVT of 55392 placed standard cells without fill and taps, 0.37% (limit 35%)
   slvt_share: 1795 SLVT of 55392 placed standard cells without fill and taps, 3.24% (limit 35%)

Release 1.0 took 176 minutes from the clone to the end of its checks, and
the grade 36 minutes more, on eight threads each, while other runs shared
the machine. The ``--release`` bars were not run on this build.
