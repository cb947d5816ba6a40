Run r12: DRC windows by seed
============================

The ASAP7 ``drc`` check of ``signoff`` does not run the flow's KLayout deck
over the whole die. It divides the die into 247 windows and checks 50 of
them, and every run prints the note:

.. code-block:: text

   note: the deck ran on 50 of the die's 247 windows; --seed draws others

Runs r08 and r09, which give the README's 0 DRC violations, used the default
draw. This run checked the released layout of run r07
(``build/flow/base/results/asap7/corydon_nle/base/6_final.gds``, SHA-256
``fe68c079…``, the same file as in r08 and r09) with other seeds, to find how
much of the die the deck has seen. The layout was not rebuilt. Each seed ran
on its own, two at a time, from the repository's root:

.. code-block:: text

   signoff run signoff/corydon_nle.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N

Finding the windows
-------------------

``report.json`` does not say which windows were checked. The check's items
and notes give only the rule count, the marker file and the 50 of 247 above.
The windows were therefore located from the clips that the check leaves in
its ``drc/`` folder, ``window0.gds`` to ``window49.gds``. Each clip is the
flattened top cell with the shapes in and around one window. The V1 to V3
shapes of a clip end about 0.6 um outside multiples of 9.39 um in x and
9.63 um in y, so the 122.04 um by 183.06 um die is cut into 13 columns and
19 rows, and a window was taken as the one whose edges, widened by 0.7 um,
enclose those shapes. Windows are
named here (column, row), counted from 0 at the south-west corner. Every
clip of every run fell into exactly one window, and each run gave 50
different windows. The clips were read with one-off KLayout Python commands,
which are not part of the repository.

The default draw is fixed. The full sign-off folder and the release folder
(``build/signoff/corydon_nle`` and ``build/signoff/release``) hold the same 50
windows.

Results
-------

Every seed passed, with no violation, 258 rules run, and the GDS equal to
the database (``0 wires, vias or pins of the database are missing from the
GDS``, ``0 cells differ between the GDS and the database``). The markers of
the stock rules are counted and not judged, as in every run. Times are the
check's own, with ``-j 4`` on a machine that was also running other jobs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows checked
     - New windows
     - Windows covered
     - Violations
     - Stock markers
     - Time (s)
   * - 1
     - 50
     - 50
     - 50
     - 0
     - 36,006
     - 428
   * - 2
     - 50
     - 35
     - 85
     - 0
     - 34,055
     - 425
   * - 3
     - 50
     - 24
     - 109
     - 0
     - 33,867
     - 493
   * - 4
     - 50
     - 22
     - 131
     - 0
     - 33,696
     - 483
   * - 5
     - 50
     - 15
     - 146
     - 0
     - 34,087
     - 534
   * - 6
     - 50
     - 12
     - 158
     - 0
     - 34,711
     - 528
   * - 7
     - 50
     - 6
     - 164
     - 0
     - 34,621
     - 630
   * - 8
     - 50
     - 8
     - 172
     - 0
     - 34,392
     - 606
   * - 9
     - 50
     - 2
     - 174
     - 0
     - 33,296
     - 508
   * - 10
     - 50
     - 1
     - 175
     - 0
     - 35,014
     - 519
   * - 11
     - 50
     - 2
     - 177
     - 0
     - 34,525
     - 454
   * - 12
     - 50
     - 4
     - 181
     - 0
     - 35,125
     - 458
   * - 13
     - 50
     - 5
     - 186
     - 0
     - 32,949
     - 447
   * - 14
     - 50
     - 2
     - 188
     - 0
     - 34,984
     - 463
   * - 15
     - 50
     - 0
     - 188
     - 0
     - 32,240
     - 450
   * - 16
     - 50
     - 4
     - 192
     - 0
     - 33,708
     - 436
   * - 18
     - 50
     - 2
     - 194
     - 0
     - 35,090
     - 482

Seed 17 was not run. The default draw of r08 and r09 adds two windows that
no seed drew, (0, 0) and (2, 4), so 196 of the 247 windows have been
checked at least once, all without a violation. The stock markers of all
seeds fall in 17 rules: V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2,
V5.M6.AUX.2, M1.S.2, LIG.S.4-5, M4.S.5, V1.S.4, M5.S.5, M1.S.6, V0.S.1,
M4.S.3, M4.S.4, GATE.ACTIVE.S.4, LIG.LISD.S.7 and GATE.S.1. LIG.LISD.S.7
appears in three seeds and GATE.S.1 in four, and neither in the default
draw. The check counts both among the stock rules, so neither is judged.

The draw is weighted
--------------------

The draw is not uniform, so more seeds add few windows. Windows with many
cells come up far more often than sparse ones. The cell count below is of
the components in ``6_final.def`` other than fill, taps, decaps and macros.

.. list-table::
   :header-rows: 1

   * - Cells in the window
     - Windows
     - Drawn per seed (mean)
     - Drawn by no seed
   * - none
     - 33
     - 0.9%
     - 28
   * - 1 to 99
     - 44
     - 4.9%
     - 19
   * - 100 to 299
     - 52
     - 14.7%
     - 5
   * - 300 or more
     - 118
     - 33.8%
     - 1

New windows fell to between 0 and 5 a seed after seed 8. At 0.9% a seed,
checking the empty windows as well would take some hundreds of seeds, so the
draws stopped at 17 seeds.

Not checked
-----------

These 51 windows were never drawn (``.``), and the 196 others were
(``#``). The columns are 9.39 um wide and the rows 9.63 um high.

.. code-block:: text

   row 18   . # . # . . . # . . . . .
   row 17   # # . # . . # # # . # # .
   row 16   . # . # # . # # # # # # .
   row 15   . . . # # # # # # # # # .
   row 14   # . . # # # # # # # # # #
   row 13   . # . # # # # # # # # # #
   row 12   # # . # # # # # # # # # #
   row 11   . # . # # # # # # # # # #
   row 10   # # . # # # # # # # # # .
   row  9   # # . # # # # # # # # # .
   row  8   # # . # # # # # # # # # .
   row  7   . # # # # # # # # # # # #
   row  6   . # # # # # # # # # # # #
   row  5   # # # # # # # # # # # # .
   row  4   # # # # . # # # # # # # .
   row  3   # # # # # # # # # # # # .
   row  2   . # # # . # # # # # # # .
   row  1   . # # # # # # # # # # # .
   row  0   # # # # . # # . . # # # .
   column   0 1 2 3 4 5 6 7 8 9 0 1 2

They lie at the west and east edges (columns 0 and 12), over the error
buffer (column 2, rows 8 to 16), and over the accumulator and schedule
macros. Twenty of them are more than half macro, and in ten more there is no
cell other than fill, taps and decaps. The other 21 hold 1,449 cells. All 51
hold 1,540 of the 55,392 cells of the layout (2.8%), the most being 331 cells
in (0, 13) and 243 in (5, 16).

Also not checked: the inside of the eight SRAM macros, which are black boxes
taken as their LEF pins, and the stock rules, which are not judged on any
window. The draws did not run the flow's DRC over the whole die, because it
belongs to the flow's make targets. The README's 0 DRC violations therefore
rests on the 50 windows of r08 and r09, and the draws raise this to 196
windows. The deck was later run over every window outside the check (see
Whole die).

The 1.25 GHz grade
------------------

The grade's layout (``build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.gds``,
SHA-256 ``094ef1f6…``) has the same die. Against the released layout, 1,592
cells of its ``6_final.def`` take the SLVT variant of the same LVT cell in
the same place, and no cell is added, removed or moved. Seeds 1 to 16 ran
in the same way:

.. code-block:: text

   signoff run signoff/corydon_nle_1g25.toml --only drc --seed N -j 4 --out build/signoff/drc_1g25_seed_N

Every seed passed with no violation and the GDS equal to the database. The
draw depends on the seed alone. Each seed checked the same 50 windows as on
the released layout and gave the same stock markers, so the counts of new
and covered windows are those of seeds 1 to 16 above. The check took 416 to
495 s a seed. The default draw, in the grade's sign-off folder
``build/signoff/corydon_nle_1g25``, holds the same 50 windows as for the
released layout.

Seeds 1 to 16 and the default draw cover 194 windows of the grade. The 53
not checked are the 51 of the map above and (1, 16) and (5, 15), which only
seed 18 drew on the released layout. They hold 55 of the 1,592 swapped
cells, in seven windows: 21 in (5, 16), 12 in (12, 8), 10 in (12, 10), 5 in
(5, 17), 4 in (12, 9), 2 in (5, 15) and 1 in (8, 0).

Whole die
---------

The flow's deck was also run over the whole released layout, outside
``signoff``, so that the 51 windows never drawn are checked by a deck. Run
over the full GDS in one piece, the deck did not finish in the time given.
In its shipped deep mode, with ``threads(8)`` set to 4, it was stopped
after 43 minutes, 30 of which it had spent on GATE.ACTIVE.S.4 at 12.7 GB.
In its tiled mode, without ``deep``, it was stopped after 27 minutes with
tiles of 20 um, 24 of them on WELL.GATE.EX.2, and after 11 minutes with
tiles of 8 um, which was slower up to the same rule.

The die was therefore cut into the same 247 windows, each widened by 1 um
(the deck's own tile border) and flattened. The deck ran on every clip in
flat mode, as the seed runs use it, with its ``tiles``, ``tile_borders``,
``deep``, ``threads`` and ``verbose`` lines removed. ``run_windows.sh``
ran four clips at a time, and the 247 clips took 1,903 s:

.. code-block:: text

   python3 build/drc_full/clip.py build/flow/base/results/asap7/corydon_nle/base/6_final.gds build/drc_full/base/clips
   build/drc_full/run_windows.sh build/drc_full/base/clips
   python3 build/drc_full/tally.py build/drc_full/base/clips

For each clip the runner calls the deck as below. The report path must be
absolute, because KLayout takes a relative one from the folder of the GDS.

.. code-block:: text

   klayout -b -r build/drc_full/asap7_flat.lydrc -rd in_gds=$CLIPS/wCC_RR.gds -rd report_file=$CLIPS/wCC_RR.gds.lyrdb

Each marker is kept in the window that holds the centre of its box, so it
is counted once. A marker in the 1 um border is counted in the window next
to it, and markers in the border at the cut edges are dropped (SDT.W.3 and
WELL.GATE.EX.2 show more than 25,000 each there and none inside a window). The
stock rules are the 17 rules found in the 38 ``drc/violations.txt`` files
under ``build/signoff``, which include those of every seed. All 616,147
markers of the 17 seeds and of ``build/signoff/corydon_nle`` were found in
this run with the same rule and box.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers on the die
     - In the 51 windows
     - Class
   * - V7.M8.AUX.2
     - 52,479
     - 9,065
     - stock
   * - V4.M5.AUX.2
     - 51,356
     - 19,093
     - stock
   * - V6.M7.AUX.2
     - 19,824
     - 3,234
     - stock
   * - V5.M6.AUX.2
     - 11,699
     - 2,869
     - stock
   * - V2.M3.AUX.2
     - 11,213
     - 1,247
     - stock
   * - M1.S.2
     - 7,030
     - 211
     - stock
   * - LIG.S.4-5
     - 6,449
     - 216
     - stock
   * - M4.S.5
     - 4,068
     - 21
     - stock
   * - V1.S.4
     - 1,436
     - 35
     - stock
   * - M5.S.5
     - 362
     - 0
     - stock
   * - M1.S.6
     - 161
     - 2
     - stock
   * - V0.S.1
     - 101
     - 14
     - stock
   * - LIG.LISD.S.7
     - 88
     - 56
     - stock
   * - M4.S.3
     - 32
     - 0
     - stock
   * - M4.S.4
     - 22
     - 0
     - stock
   * - GATE.ACTIVE.S.4
     - 22
     - 0
     - stock
   * - GATE.S.1
     - 11
     - 0
     - stock
   * - ACTIVE.LUP.1
     - 150 (none on the whole die)
     - 6
     - other

ACTIVE.LUP.1 sizes the device actives by 30 um and GATE.AUX.2 sizes the
gates by 1 mm, far beyond the border. The 150 ACTIVE.LUP.1 markers lie in
75 clips, and none of these clips holds a tap. Both rules were therefore
checked on the whole die with ``build/drc_full/long_range.py``, a KLayout
Python script, in 42 s. Every one of the 132,899 n-type and 139,210 p-type device
actives lies within 29 um of a tap of its own kind (3,911 of each), so
ACTIVE.LUP.1 gives no marker, and no merged gate shape has two or more
holes, so GATE.AUX.2 gives none. With a reach of 2 um the same script
reports 104,103 n-type actives without a tap that near. A flat run of the two rules
alone over the whole die was stopped after 41 minutes.

With ACTIVE.LUP.1 cleared in this way, no window of the released layout
has a marker of a rule other than the stock rules. The 51 windows never drawn hold 36,069 markers, all of stock
rules.

This run stands in for the check and is not the check. It does not compare
the GDS with the database, and its stock class comes from the seed runs'
marker files, so a stock rule that no seed showed would be listed here as
another rule. The eight macro cells are empty in ``6_final.gds``. The check
places their LEF pins, while this run sees no macro shape at all, and
41,848 markers of V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 lie
over the macros, 23,462 of them in the 51 windows. The scripts and reports
stay in ``build/drc_full`` and are not part of the repository.

The grade's GDS was cut and checked in the same way, in 1,929 s, with the
long-range script in 42 s. Its clips carry the swapped cells' SLVT
layer (37 SLVT shapes against 2 in the clip of (5, 16)), and it gives the
same 166,503 markers in the same 17 stock rules, with the same rule and box, and the same
150 ACTIVE.LUP.1 markers of cut clips, which the long-range script again
clears. The 53 windows that its seeds never drew hold 37,226 markers, all
of stock rules. All 581,057 markers of its 16 seeds were found in this run.
