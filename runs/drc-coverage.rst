drc-coverage: sign-off's DRC over further draws of windows (r17)
================================================================

Sign-off runs the flow's KLayout deck on 60 of the die's 297 windows, a 33 x 9 grid of 9.82 x 9.0 um, and ``--seed``
draws others. On the layout of r17 we ran ``signoff run signoff/cbe.toml --only drc --seed N -j 4`` with seeds 38, 43,
30, 28, 20, 25, 15, 32, 10, 46, 12 and 37, each with its own ``--out``, beside the default draw of the clean run
(record ``closure``). The seeds were chosen to add the most windows: runs of 43 seeds on the r15 layout were stopped
once their windows had been cut, and the draws were read from the cut windows. Every run passed ``drc`` (3 of 3
items), with 0 markers outside the rules that stock blocks break too.

The windows of each run were read from the GDS files that it cut, by ``scripts/drc_windows.py`` (the median place of
the small shapes in each file, on the grid above). Its output, column and row from the south-west corner:

.. code-block:: text

   default draw:
       60 windows: 0,0 0,7 1,1 1,2 1,4 1,6 1,7 2,0 2,4 2,5 3,1 3,2 3,3 4,1 4,4 4,8 5,2 5,7 6,2 6,7 6,8 7,1 7,2 8,2 9,2
       10,2 11,0 11,4 11,5 11,7 11,8 12,0 12,1 12,2 12,7 13,0 14,1 14,2 15,1 15,3 16,4 16,6 17,0 17,2 17,3 17,4
       18,7 21,2 22,8 23,3 23,4 23,8 25,0 26,1 27,0 27,2 28,6 30,2 30,3 31,1
   seed 38:
       60 windows: 0,2 1,5 2,1 2,3 4,3 5,2 5,3 5,4 5,6 5,8 6,1 6,2 6,4 7,1 8,4 9,3 11,0 11,8 12,3 12,4 14,2 15,1 16,0
       16,2 16,3 16,8 17,2 17,4 17,6 17,8 18,0 18,1 18,2 19,3 20,0 21,0 21,1 21,7 22,1 22,7 23,2 23,3 23,5 23,6
       24,0 24,3 25,0 25,1 26,3 28,2 28,3 28,4 29,2 29,3 29,6 30,1 30,2 30,8 31,2 31,3
   seed 43: 60 windows: 0,3 0,5 0,6 1,3 1,4 1,7 1,8 2,4 2,7 3,2 4,2 5,0 5,1 5,2 5,3 5,4 5,7 6,1 6,2 6,3 7,0 7,4 8,2 10,6
       11,1 11,2 11,7 12,0 12,6 13,3 14,0 15,0 15,1 15,2 15,3 16,0 17,0 17,2 17,5 18,1 18,3 18,4 18,5 18,6 18,8
       19,0 20,7 21,3 22,0 22,1 23,5 23,7 23,8 24,0 24,6 26,0 27,1 29,1 30,8 31,3
   seed 30:
       60 windows: 0,2 0,5 1,1 1,2 1,3 1,5 1,6 1,7 1,8 2,2 2,5 2,8 3,2 4,0 4,3 4,4 4,6 4,8 5,0 5,3 5,4 5,5 5,6 5,7 6,1
       7,1 7,3 9,0 9,2 10,6 11,8 13,0 14,0 14,3 14,4 16,1 16,3 16,5 17,0 17,2 17,5 17,7 18,0 18,1 18,7 19,1 19,2
       21,0 21,2 22,2 22,5 23,4 23,5 26,0 26,3 28,3 28,5 29,1 29,4 31,5
   seed 28: 60 windows: 0,3 0,8 1,0 1,1 1,2 1,6 1,7 1,8 2,1 2,5 3,0 4,3 4,7 5,0 5,4 5,5 5,6 6,1 6,4 6,5 7,2 7,8 8,1 10,0
       10,1 10,7 11,0 11,1 11,8 12,3 12,8 13,0 14,0 14,1 14,2 16,2 16,6 17,2 17,3 17,5 17,8 18,0 18,2 18,5 18,7
       19,0 19,2 23,1 23,2 23,4 23,5 24,4 24,7 25,1 27,7 29,7 30,2 30,3 30,6 31,6
   seed 20: 60 windows: 0,1 0,7 1,1 1,3 1,4 2,1 2,5 3,2 4,3 4,4 4,5 5,2 5,3 5,4 5,8 6,2 6,5 6,6 6,7 7,2 8,3 8,5 10,2 10,6
       11,3 11,4 11,5 11,7 11,8 12,7 13,0 14,0 14,1 16,2 16,3 16,4 17,0 17,4 17,5 18,2 18,7 19,2 20,2 22,0 22,1
       22,6 23,4 23,7 24,2 24,6 24,8 25,0 25,2 25,3 27,3 28,2 28,8 29,2 29,3 31,1
   seed 25: 60 windows: 0,3 0,4 0,7 1,1 1,2 1,7 2,0 2,5 3,0 3,1 3,3 4,3 4,5 4,8 5,2 5,3 5,6 6,7 7,1 8,0 9,1 9,2 10,0 10,2
       11,3 11,5 11,7 12,1 12,5 13,0 15,2 16,0 16,1 16,3 16,6 17,1 17,7 17,8 19,3 20,1 20,2 22,0 22,2 22,3 22,4
       23,0 23,3 23,4 23,7 27,0 27,2 27,3 28,3 28,5 29,3 29,4 29,7 30,3 30,8 31,2
   seed 15:
       60 windows: 0,5 0,8 1,1 1,2 1,4 1,5 1,6 1,7 1,8 2,0 2,3 3,2 3,3 4,7 5,0 5,2 5,4 5,6 5,8 6,0 6,2 7,1 8,2 9,1 10,3
       10,5 10,6 11,0 11,5 11,6 11,7 12,1 12,7 13,3 15,0 16,0 16,4 17,0 17,3 17,7 17,8 19,0 20,2 20,8 22,2 22,8
       23,3 24,3 24,4 24,7 25,0 25,3 27,1 28,1 28,3 28,4 29,5 30,2 30,7 31,2
   seed 32:
       60 windows: 0,2 0,3 0,5 1,2 1,4 1,5 1,6 2,6 3,2 4,3 4,5 5,1 5,2 5,6 5,7 6,2 6,6 6,7 7,1 7,3 10,4 10,8 12,0 12,4
       12,6 12,7 13,0 13,2 14,1 16,1 16,4 17,5 17,6 19,2 19,8 20,0 21,0 21,1 22,0 22,4 22,8 23,0 23,3 23,4 23,5
       24,0 24,5 24,6 24,7 25,0 25,3 27,2 28,0 28,1 28,2 28,3 28,6 30,2 30,3 31,2
   seed 10:
       60 windows: 0,2 0,3 0,5 0,6 1,0 1,2 1,4 1,6 1,7 2,1 2,3 3,0 4,0 4,3 4,6 5,0 5,2 5,4 5,6 5,8 6,0 6,1 6,2 6,3 7,1
       7,3 10,0 10,2 11,5 14,7 15,0 15,2 15,3 16,1 16,7 16,8 17,2 17,5 17,6 17,8 18,1 18,2 18,8 19,1 20,3 22,6 23,0
       23,5 24,1 24,5 24,6 26,0 26,1 27,3 28,2 28,5 29,2 30,2 30,6 30,7
   seed 46:
       60 windows: 0,7 1,3 1,6 1,7 2,0 2,2 2,6 3,1 3,3 4,2 5,2 5,7 6,2 6,4 7,0 10,1 10,2 10,3 11,2 11,7 12,0 12,4 12,8
       13,0 13,3 14,0 15,3 16,1 16,2 17,1 17,3 17,7 18,0 18,2 19,0 19,1 19,2 19,3 20,2 21,0 22,0 22,3 22,5 22,8
       24,1 24,4 24,6 24,7 25,1 25,2 25,4 26,0 26,1 26,3 27,2 28,3 30,2 30,4 31,2 31,7
   seed 12:
       60 windows: 0,3 0,5 0,6 0,7 0,8 1,2 1,7 2,2 2,3 2,4 3,1 3,2 3,3 4,2 4,3 4,6 5,1 5,4 5,6 5,8 6,0 6,1 6,2 7,1 8,2
       9,2 10,2 10,6 11,7 12,0 12,3 13,1 13,5 14,0 14,3 15,0 15,2 15,3 16,1 16,2 17,1 18,2 18,5 18,6 19,1 20,2 21,0
       21,6 22,0 22,4 22,6 22,8 23,4 23,5 23,8 24,1 24,3 27,0 30,2 31,1
   seed 37:
       60 windows: 0,1 1,2 1,4 1,5 1,6 1,8 2,0 3,0 3,3 4,0 4,3 4,5 4,6 5,6 6,0 6,2 7,0 7,1 7,2 8,2 10,0 10,1 10,2 11,0
       11,1 11,5 11,6 12,6 12,7 12,8 13,1 13,2 14,0 14,2 16,1 17,0 17,2 17,4 17,5 18,2 18,3 19,0 19,1 19,2 19,3
       20,0 20,5 21,0 23,3 23,4 23,7 24,1 24,4 25,1 26,1 26,2 29,2 30,1 30,6 31,3
   union: 230 of 297 windows
   never drawn:
       67: 3,4 3,5 3,6 3,7 3,8 7,5 7,6 7,7 8,6 8,7 8,8 9,4 9,5 9,6 9,7 9,8 13,4 13,6 13,7 13,8 14,5 14,6 14,8 15,4 15,5
       15,6 15,7 15,8 19,4 19,5 19,6 19,7 20,4 20,6 21,4 21,5 21,8 25,5 25,6 25,7 25,8 26,4 26,5 26,6 26,7 26,8
       27,4 27,5 27,6 27,8 28,7 29,0 29,8 30,0 30,5 31,0 31,4 31,8 32,0 32,1 32,2 32,3 32,4 32,5 32,6 32,7 32,8

Together the 13 draws cover 230 of the 297 windows. Of the 67 never drawn, 54 lie at least half over an SRAM (columns
3, 7, 9, 13, 15, 19, 21, 25, 27 and 31, rows 4 to 8, and their edges), which has no layout and which sign-off takes
as its LEF pins. The other 13 are (8,8), (14,8), (26,8), (29,8), (32,8) along the north edge between and beside the
SRAM pairs, (30,5) in the channel of bank 3, and (29,0), (30,0), (31,0), (32,0), (32,1), (32,2), (32,3) at the
south-east corner. The cut windows of the 43 stopped runs reached 248 windows in all, so about 18 more can be drawn
by further seeds; each full run takes 16 to 25 minutes on four cores, and they were not run. We have no sign that the
draw ever takes the remaining 49.

Markers
-------

Every marker of the 13 runs lies in one of 14 rules that stock blocks break too, which sign-off counts and does not
judge. Summed over the runs (a window drawn twice counts twice):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - ``V7.M8.AUX.2``
     - 226,856
   * - ``V4.M5.AUX.2``
     - 136,059
   * - ``V2.M3.AUX.2``
     - 64,140
   * - ``V5.M6.AUX.2``
     - 54,240
   * - ``M1.S.2``
     - 33,789
   * - ``LIG.S.4-5``
     - 33,596
   * - ``M4.S.5``
     - 7,855
   * - ``M5.S.5``
     - 1,168
   * - ``LIG.LISD.S.7``
     - 780
   * - ``V0.S.1``
     - 464
   * - ``M4.S.3``
     - 270
   * - ``M4.S.4``
     - 146
   * - ``GATE.S.1``
     - 99
   * - ``V1.S.4``
     - 8

``GATE.S.1`` and ``V1.S.4`` had not appeared in the 60 windows judged on r15. Both are in sign-off's list of stock
rules. The ``GATE.S.1`` markers seen lie at the abutment of a ``DECAPx2`` filler and an ``OA332x1`` cell of the nC
resolver at (31.5, 34.3) um, which is a cell-library pairing and not a routing fault. No marker lies outside the stock
rules, so no new class of marker needed a fix.

Window placement and the row windows never drawn (release 1.6)
--------------------------------------------------------------

A draw is made from the project's root with ``signoff run signoff/cbe.toml --only drc -j 4 --out DIR``, and another
with ``--seed N`` added, each into a folder of its own. Sign-off lays its grid of about 10 um over the die (33 x 9
windows of 9.82 x 9.0 um on release 1.4's die, 29 x 8 of 9.98 x 9.05 um on the derivative's), runs the deck on a
fifth of the windows (60 of 297, 47 of 232) and writes each window's cut of the GDS to ``DIR/drc/windowK.gds``. Its
note in ``report.json`` gives the count: "the deck ran on 47 of the die's 232 windows; --seed draws others". The
cuts are written within the first minute, so a probe of a seed can be stopped there, and a seed draws the same
windows on the same layout: seeds 117 and 192 drew (30,5) and (30,6) on release 1.4's layout as they did in r49.

The cut of a window holds whole every cell and wire that comes within 0.6 um of it (the shapes of a dense window
reach 0.6 um past each edge), and now and then a stray cell of two sites 1 to 7 um past the window. The script took the
median of the small shapes as the window's place. The derivative's seed 26 (run in full here, ``drc`` 3 of 3 passed
with 38,617 stock markers) showed where that fails: ``window45.gds`` is (9,3), which lies over the even SRAM of bank 0
beside its channel. Of its 5,282 shapes, 3,301 small ones are the cells of the channel's first column at x = 100.1
to 101.4 um, just past its east edge, so their median fell in (10,3), where ``window40.gds`` also lies. The script
now places each file on the grid window whose box, widened by 0.6 um, meets the most of its shapes. It takes that
place only when the window meets at least 95% of the shapes and no other meets more than 90% as many, and it holds
each run's count of files and the grid to sign-off's note. Every window of seed 26 then meets all of its shapes but
at most 31 of a stray cell, and the next best at most 68% as many (window 45: 5,282 of 5,282, and 3,566 for
(10,3)). The old and the new script gave the same windows for the first 28 probes of release 1.4's layout below, so
the counts of releases 1.3 and 1.4 are not in question.

The fixed script on seed 26 and on three bad inputs, against the old one:

.. code-block:: text

   old, seed 26 of the derivative (exit 1):
       FAIL .../compact_seed26/drc/window45.gds and .../window40.gds fall on window (10, 3)
   new, seed 26 (exit 0): 47 windows, (9,3) and (10,3) among them
   new, one file holding the shapes of windows (5,4) and (16,1) (exit 1; the old script put it at (6,3)):
       FAIL .../merged/drc/window0.gds: cannot be placed: window 5,4 meets 138593 of 265121 shapes,
       window 16,1 meets 126468
   new, one run with a window copied twice (exit 1):
       FAIL .../dup/drc/window1.gds and .../dup/drc/window0.gds fall on window (10, 3)
   new, seed 26 read on a grid of 30 x 8 (exit 1): 39 files cannot be placed, and
       FAIL .../compact_seed26/drc: the report gives 47 of 232 windows, against 47 files on a grid of 240

(29,5) and (29,6) lie in the middle of lane 3's channel between its two SRAMs. They hold 274 and 277 cells, all
but 6 and 1 of them ``DECAPx10`` fill, with no tap cell, since the taps stand at the channel's edges in (28,*) and
(30,*). Neither the grid nor the script keeps them out: sign-off's count agrees with the grid, every file is placed
on it, and the same placement finds (30,5) and (30,6) beside them. The draw is not uniform. A uniform draw of 60 of
297 windows would miss a window in all of the 118 draws of r43 with a chance of 3e-12. We probed seeds 117, 192,
200 to 319 and 346 to 359 on release 1.4's layout in build/flow (r58's DEF ``f594b82f391643ee...``; 136 draws, each
cut and then stopped, the deck not run), and the rate at which a window with rows was drawn grew with the logic
cells in it:

.. list-table::
   :header-rows: 1

   * - Logic cells in the window (fill, decap and taps left out)
     - Windows with rows
     - Draws in the 136 probes
     - Draws a window a probe
   * - 0 to 10
     - 14
     - 26
     - 0.014
   * - 11 to 50
     - 13
     - 119
     - 0.067
   * - 51 to 150
     - 55
     - 1,242
     - 0.166
   * - 151 to 300
     - 101
     - 4,445
     - 0.324
   * - over 300
     - 39
     - 2,183
     - 0.412

So sign-off's sample favours windows with logic, and a window that holds only fill is drawn about once in 70 seeds.
How it weights its sample is not stated in its help. The probes drew 219 of the 222 row windows and 279 of all
297. Seeds 355 and 358 drew (29,5), the first draws of it on a release 1.4 layout. (29,6), (31,0) and (32,0), which
hold 1, 1 and 0 logic cells, were not drawn by the probes; r49 had drawn (31,0) and (32,0). (29,6) has now been
missed by about 270 draws (r43, r49 and these probes), where the rate above gives about 4.

To draw every row window of a layout, seeds are probed first (20 to 50 s each on four cores, two at a time), their
windows placed with the script, and the seeds that cover the row windows by greedy choice are then run in full, as
r49 and r57 did. The fill-only windows set the cost: at one draw in 70 seeds or fewer, each needs a few hundred
probes for a good chance.

Release 1.4's layout in build/flow was rebuilt by the release's own work while the last probes ran (DEF sha256
``44c4d3cf7f094e0e...``, written at the end of the probes, which read r58's files). Seeds 355 and 358 were then run
in full on that layout, and both drew (29,5) there too:

.. code-block:: text

   seed 355: PASS  drc  3 of 3 items passed, 430 s; 44,532 markers in 12 rules that stock blocks break too
   seed 358: PASS  drc  3 of 3 items passed, 448 s; 44,356 markers in 13 rules that stock blocks break too
   scripts/drc_windows.py on both (exit 0, each run's count held to its report): 102 of 297 windows, (29,5) among them

Not done: (29,6) is still undrawn on either layout, and the rebuilt layouts of this release (the derivative was being
rebuilt at the same time) were not covered window by window. That takes r49's eighteen seeds or new ones chosen by
probes, run in full on each final layout, with more probes for (29,6).
