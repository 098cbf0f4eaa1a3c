drc-coverage: sign-off's DRC over further draws of windows (r17)
===============================================================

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
