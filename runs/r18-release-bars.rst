Run r18: release bars of releases 1.0 and 1.1
==============================================

Run r15 did not run ``signoff run --release``. This run did, on the layouts
of run r16 (the rebuilt r07 and r14 layouts), after ``make views`` and
``make views GRADE=1g25``, with six jobs each:

.. code-block:: text

   signoff run signoff/corydon_nle.toml --release -j 6 --out build/signoff/corydon_nle
   signoff run signoff/corydon_nle_1g25.toml --release -j 6 --out build/signoff/corydon_nle_1g25

.. code-block:: text

   SIGNOFF PASS corydon_nle: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS corydon_nle_1g25: 31 passed; not applicable: frozen, antenna, levels

Both passed ``rebuilt`` (the views built equal ``views/`` and
``views/1g25/``), ``record`` (the figures equal ``runs/signoff.csv``, which
was not renewed), the eight planted faults of each level including the
release-only ``model_arc``, and ``drc`` in the default draw of 50 windows.
The figures are those of runs r08 and r14: setup +20.2 ps and +6.5 ps at
SS, hold +5.4 ps at FF, 63.5 mW and 69.7 mW.

The first release run of release 1.0 failed in ``faults`` alone: the
``history_port_name`` fault's command, ``make history-report``, needs
``xvfb-run``, which this machine did not have. ``.ci/run`` installs
``xvfb``; it was installed here with ``apt-get install xvfb`` and the run
was made again in full.

The release levels of release 1.2 were not run: their layouts are not
routed (run r17).
