release13: release 1.3, one layout signed off at 1.2 GHz and at 1.125 GHz (r27 to r35)
==========================================================================================

Release 1.3 adds the 1.2 GHz speed grade (plan, section Release 1.3). The RTL, the bench, the ports, the register
map and the frame are release 1.2's; synthesis and layout target 833.3 ps, and sign-off judges the one layout with
``signoff/cbe.toml`` at 888.8 ps and ``signoff/cbe_1200.toml`` at 833.3 ps. This record gives the paths that fail when
release 1.2 is timed at 833.3 ps, what each class needed, the runs that decided something, the SLVT share step by
step, and the figures at both grades.

The grade in the constraints
----------------------------

``constraints/cbe_grade.sdc`` holds the one table of grades, 1125 at 888.8 ps and 1200 at 833.3 ps. Each mode's
constraints source it and take their core period from it, and the register port's 5 ns and the 10 ns of scan shift
stay in their own files. The grade comes from ``CBE_GRADE`` in the environment or as a Tcl variable; a file read with
no grade, or with another, stops with an error. Each sign-off configuration sets it in its ``[vars]``, and the flow
exports ``CBE_GRADE = 1200``, so that synthesis and every layout stage read 833.3 ps. The one-period maximum delays of
the common constraints (the crossings between ``clk`` and ``reg_clk``) take the grade's period too.

Release 1.2 timed at 833.3 ps (r27)
-----------------------------------

r27 is release 1.2 rebuilt from its tag (``make layout``, DEF as r21 and r24), with the two sign-off configurations
and the graded constraints laid over it and ``signoff run signoff/cbe_1200.toml --only slack -j 4`` in a folder of its
own. It fails at ``func`` and ``mbist`` SS with -25.5 ps; 21 of the 17,358 setup endpoints of ``func`` fail and 75 more
keep under 35 ps. Hold is unchanged at +14.8 ps. The classes, from ``scripts/slack_classes.py`` on sign-off's table,
are in the plan (section Release 1.3), and the worst path of each, from ``scripts/path_detail.tcl`` and
``scripts/path_summary.py`` (the same slack as sign-off's table to 0.1 ps):

.. code-block:: text

   class                                            slack stages    R/L/SL    data  launch  capture
   gen_lane*.u_lane.level_sum*                      -25.5     23   0/11/12    790.4   302.8   1088.2
   u_decide.luma_sum_q*                             -15.4     21   1/10/10    760.9   302.0   1089.6
   u_decide.product_low_q*                          -10.3     22   5/12/5     755.4   302.1   1090.6
   u_decide.base_plain_q*                            -7.1     21   3/2/16    753.4   302.7   1089.7
   u_nc.deferred_bits*                               -6.7     24   3/9/12    753.8   301.2   1088.8
   u_store.gen_bank*.u_sram_even.u_ram/wd_in*        -4.3     15   8/6/1     801.6   301.4     SRAM
   u_store.gen_bank*.u_sram_odd.u_ram/wd_in*         -2.0     15   8/6/1     803.2   301.4     SRAM
   u_nc.block_bits*                                 +11.0     20   4/13/3     737.8   302.8   1089.8

Stages count the cells from the launching register's output to the endpoint, data is the delay from the launching
clock pin in ps, and launch and capture are the clock arrivals at the two registers (capture one period later, with
the early derate). The clock arrivals of every class lie within 3 ps of each other at launch and at capture, so no
class fails by skew: each needs a shorter or faster data path.

Attempt 1: synthesis and layout at 833.3 ps (r28 to r30)
-------------------------------------------------------

The first attempt changes only the target: synthesis and layout at 833.3 ps on the release 1.2 RTL, scripts and
frame.

Synthesis at 833.3 ps gives 36,071 cells (8,260 registers, 11,965.1 um2), against 35,993 cells (11,950.9 um2) at
888.8 ps in r27. Its estimate of the layout misses 833.3 ps by 15 ps (at 888.8 ps it met with 1 ps), and its share of
SLVT cells rises from 3.3% to 4.3%. The lane's adder and the decision unit's sums come out shorter, as the paths
below show.

r28 was the first layout. Its flow timing after the clock tree read -30.1 ps setup before the global-route repair and
+9.7 ps setup, +8.8 ps hold in the final report, but its sign-off run was cut short by a stop of the machine, and its
build was lost. r29 is the same layout with the SLVT tables of each repair step added (the hooks only report).

r29, sign-off ``slack,clocks,electrical`` of both configurations on the same layout: ``slack`` passed 54 of 54 at both
grades, with +16.1 ps setup at 833.3 ps and +71.6 ps at 888.8 ps, and +15.5 ps hold at FF. ``electrical`` failed at
both: ``port_buffers: 1 ports meet logic with no buffer or pad between: in_valid``. Timing-driven global placement had
taken out the input buffer that the flow puts on each port, on ``in_valid`` and 34 more inputs, and the later repairs
put buffers back on all but ``in_valid``. In release 1.2 a repair buffer had stood there by chance. The flow now
restores every input port's buffer after global placement and stops after the last repair if any data port meets
logic unbuffered (``flow/port_buffers.tcl``). Its check failed on the r29 database, naming ``in_valid`` and
``in_qp[4]`` (the latter drives an inverter named as a clock inverter, which sign-off counts as a buffer, and the check
was then widened to it).

r30 is the layout with the port buffers: 9 inputs got their buffer back after global placement, and the check passed
after the last repair. Global routing ended with no overflow after three extra passes, and the detailed router with
no violation. Full sign-off of ``cbe_1200`` on r30 passed every check but ``record`` (no figures of that name had
been recorded yet), and so did ``cbe``. The classes of r27 on r29 and r30:

.. code-block:: text

         r27 fail/under/worst      r29 fail/under/worst      r30 fail/under/worst  class
          11      7     -25.5        0      9     +26.7        0      5     +23.7  lane level_sum <- level_suffix
           1      5     -15.4        0      1     +32.9            (no such path)  u_decide.luma_sum_q <- u_nc.cand_kind
           2      7     -10.3        0      2     +25.8        0      9     +26.8  u_decide.product_low_q <- length_bits_q
           2      1      -7.1        0      5     +16.1        0      0     +40.5  u_decide.base_plain_q <- run_length_q
           2      5      -6.7        0      5     +24.7        0      4     +22.5  u_nc.deferred_bits <- late_near_q
           2      5      -4.3        0      0     +43.1        0      4     +16.9  store wd_in (even) <- write_word_q
           1      6      -1.9        0      0     +45.4        0      3     +18.6  store wd_in (odd) <- write_word_q
           0     11      +9.1        0      0     +49.9        0      0     +35.1  store wd_in (even) <- u_mbist.busy_q
           0      4     +11.0        0      0     +49.9        0      0     +35.0  u_nc.block_bits <- near_q

   r27: 17358 setup endpoints, 21 fail, 75 more under 35 ps, worst -25.5 ps
   r29: 17358 setup endpoints, 0 fail, 31 more under 35 ps, worst +16.1 ps
   r30: 17358 setup endpoints, 0 fail, 31 more under 35 ps, worst +16.9 ps

The worst path of each class on r30:

.. code-block:: text

   class                                            slack stages    R/L/SL    data  launch  capture
   gen_lane*.u_lane.level_sum*                      +23.7     20   1/11/8     751.1   296.5   1083.1
   u_decide.luma_sum_q*                             +50.0     18   4/12/2     716.4   289.7   1083.4
   u_decide.product_low_q*                          +26.8     18   2/10/6     714.7   297.8   1077.1
   u_decide.base_plain_q*                           +40.5     28   2/11/15    736.4   293.0   1083.1
   u_nc.deferred_bits*                              +22.5     27   0/11/16    736.5   291.9   1084.1
   u_store.gen_bank*.u_sram_even.u_ram/wd_in*       +16.9     18  12/4/2     770.4   299.4     SRAM
   u_store.gen_bank*.u_sram_odd.u_ram/wd_in*        +18.6     18  12/4/2     772.4   299.4     SRAM
   u_nc.block_bits*                                 +35.0     21   6/14/1     719.8   294.0   1082.7

What each class needed:

- Lane ``level_sum`` from ``level_suffix`` (-25.5 to +23.7 ps): synthesis at 833.3 ps. The path loses three stages
  (23 to 20) and 39 ps of data delay with fewer SLVT cells (12 to 8), so the gain is in the structure of the suffix
  decode and the adder, not in threshold voltage. No RTL change was needed, and the decision stays at edge 13.
- ``u_decide.luma_sum_q`` from ``u_nc.cand_kind`` (-15.4 to +50.0 ps): synthesis at 833.3 ps. The candidate kind's
  select no longer limits; the class's worst path now starts at ``u_decide.nonzero_q``, with 18 stages and 716 ps.
- ``u_decide.product_low_q`` (-10.3 to +26.8 ps): synthesis at 833.3 ps, 22 to 18 stages, 755 to 715 ps.
- ``u_decide.base_plain_q`` (-7.1 to +40.5 ps): synthesis at 833.3 ps, 753 to 736 ps. The path has more stages (28)
  of faster cells.
- ``u_nc.deferred_bits`` (-6.7 to +22.5 ps): synthesis and threshold voltage. The path is three stages longer but
  754 to 737 ps, with 16 of its 27 cells SLVT against 12 of 24.
- Store write data into the SRAMs (-4.3 to +16.9 ps): repair at 833.3 ps. The word still crosses from lane 2's leaves
  to bank 3 and still needs its chain of hold buffers for the SRAM's hold, but the repair before the chain is stronger
  (802 to 770 ps). This class is now the worst of the design at 833.3 ps, and the SRAM's hold is a property of the
  frame's macro, so it is the first to watch in a later change.
- BIST write data into the SRAMs (+9.1 to +35.1 ps) and ``u_nc.block_bits`` (+11.0 to +35.0 ps): repair at 833.3 ps.

No class needed a change in the RTL or the frame, and no path that the frame fixes (a port or an SRAM pin) limits
the grade: the worst south input keeps +51.5 ps and the worst output +118.9 ps at 833.3 ps (r29). The first attempt
met the grade, so no second or third was run. The RTL is release 1.2's, so the pipeline, the decision at edge 13
and every port's cycle behaviour are unchanged, and the plan's review takes no new pass.

SLVT share by repair step (r30)
-------------------------------

Each placement and repair step of the flow writes its SLVT cells by unit (``flow/vt_share.tcl``), and
``scripts/vt_trace.py`` reads them with the synthesized netlist and the final DEF. Repair buffers, clock buffers and
spare cells count in groups of their own. On r30:

.. code-block:: text

   step                                           cells   SLVT  share  added
   synthesis                                      36061   1567   4.3%  +1567
   global placement                               40115   2828   7.0%  +1261
   placement: resized and legalized               40370   2938   7.3%   +110
   clock tree: setup and hold repair              43631   2852   6.5%    -86
   clock tree: BIST setup repair                  43632   2461   5.6%   -391
   clock tree: hold repair                        43757   2461   5.6%     +0
   global route: repair                           44352   1141   2.6%  -1320
   global route: BIST setup repair                44364   2269   5.1%  +1128
   global route: hold repair                      44456   2269   5.1%     +0
   final layout                                   44456   2269   5.1%     +0

   SLVT cells by unit            0      1      2      3      4      5      6      7      8      9
   gen_lane[0].u_lane          143    242    242    230    278    278    118    297    297    297
   gen_lane[1].u_lane          143    242    242    215    300    300    125    300    300    300
   gen_lane[2].u_lane          143    232    236    234    287    287    109    282    282    282
   gen_lane[3].u_lane          143    255    258    255    274    274    109    299    299    299
   repair                        0    713    803    709    478    478    151    350    350    350
   top                          87     50     61     78     42     42      7     28     28     28
   u_decide                    491    534    534    480    413    413    268    372    372    372
   u_input                      23     49     49     53     31     31     18     46     46     46
   u_mbist                       9      8      8     22     19     19     19     19     19     19
   u_nc                        239    267    267    310    203    203    148    146    146    146
   u_regs                        4     19     19     18      9      9      6     17     17     17
   u_rst_sync                    0      1      1      1      1      1      1      1      1      1
   u_store                     142    216    218    247    126    126     62    112    112    112

(The clock tree, spare cells and the three synchronizers other than ``u_rst_sync`` hold no SLVT cell at any step and
are left out above.) The share is set by the sizing of whole paths in each repair, not by a single step. Global
placement's timing-driven sizing doubles the SLVT cells, mostly in the lanes and in the ports' and long nets'
buffers. Each later setup repair sizes every cell together for slack and area and so also swaps cells back to RVT
where paths have slack (tools notes, section Layout). The repair after global route takes the share down to 2.6%, and the
BIST-mode pass right after it, which times the lanes' wide AND gates by their state-dependent arcs, takes it back to
5.1%. The final 5.1% sits in the four lanes (1,178 cells), the decision unit (372), repair buffers (350) and the
residual store (112). Release 1.2's rise from 3.4% to 6.3% at 888.8 ps went through the same steps but was not
written down.

Figures at both grades (r30)
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 1.125 GHz (r24)
     - 1.125 GHz, ``cbe`` (r30)
     - 1.2 GHz, ``cbe_1200`` (r30)
   * - ``func`` setup SS
     - +30.0 ps
     - +72.4 ps
     - +16.9 ps
   * - ``func`` hold SS / FF
     - +39.5 / +14.8 ps
     - +31.4 / +17.4 ps
     - +31.4 / +17.4 ps
   * - ``mbist`` setup SS
     - +30.0 ps
     - +78.0 ps
     - +22.5 ps
   * - ``mbist`` hold SS / FF
     - +39.5 / +14.8 ps
     - +31.4 / +17.4 ps
     - +31.4 / +17.4 ps
   * - ``shift`` setup SS / hold SS / hold FF
     - +655.3 / +39.5 / +14.8 ps
     - +658.3 / +31.4 / +17.4 ps
     - +602.8 / +31.4 / +17.4 ps
   * - virus power at TT / static drop VDD, VSS
     - 43.13 mW / 1.05%, 0.80%
     - 42.17 mW / 1.01% (7.05 mV), 0.76% (5.32 mV)
     - 44.70 mW / 1.07% (7.48 mV), 0.81% (5.64 mV)
   * - utilization after global placement / after layout
     - 53.49% / 55.6%
     - 53.58% / 55.42%
     - the same layout
   * - SLVT share after layout
     - 6.3%
     - 5.1%
     - the same layout
   * - decision latency / cycles a macroblock (``sustained``)
     - 13 / 210
     - 13 / 210
     - 13 / 211
   * - macroblock rate at 210 and 211 cycles, and at the specification's 224
     - 5.36 M/s, 5.02 M/s
     - 5.36 M/s, 5.02 M/s
     - 5.69 M/s, 5.36 M/s
   * - BIST words into the SRAM pins, ``mbist`` setup SS / hold FF
     - +147.4 / +16.2 ps
     - +159.7 / +21.8 ps
     - +104.2 / +21.8 ps
   * - SRAM outputs into the fail bits, ``mbist`` setup SS / hold FF
     - +109.1 / +21.9 ps
     - +127.9 / +20.0 ps
     - +72.4 / +20.0 ps

The figures come from sign-off's full runs of both configurations on r30 (``signoff run signoff/cbe.toml`` and
``signoff/cbe_1200.toml``, each with its own ``--out``), the BIST rows from ``scripts/bist_slack.py`` on their tables,
and the utilization from the floorplan check on the placed and on the final DEF. Both runs passed every check but
``record``, which held them to release 1.2's figures: at 888.8 ps the setup slack (+72.4 against +30.0 ps) lies
outside 2% of the period, and ``cbe_1200`` had no figures yet. At 1.2 GHz the bench's ``virus`` run drives ``clk`` at
0.834 ns, the simulator's step, against the 0.8333 ns of the constraints; sign-off's ``power`` and ``bench`` checks
accept it. The decision takes 13 cycles at either grade, 11.6 ns at 1.125 GHz and 10.8 ns at 1.2 GHz. The
``sustained`` run takes 210 cycles a macroblock at 888.8 ps and 211 at 833.3 ps, both within the 224 of the
specification; the bench's register traffic runs on ``reg_clk``, whose 5 ns stays, so it meets the core clock at
other edges.

BIST registers in the layout flow
---------------------------------

Release 1.2's record says that the flow's timer passes no clock through the BIST clock gate once ``mbist`` holds its
enable at 1. That holds for OpenSTA, not for the layout tool. The gate's Liberty cell has an arc from ``CLK`` to
``GCLK`` with no condition and two with conditions on ``ENA`` and ``SE``. With the BIST select held at 1, OpenSTA
disables the arc with no condition, because a conditional arc between the same pins is true, and no rising edge reaches
the BIST registers; the layout tool keeps that arc and times them (tools notes). Read on the final r30 database:

.. list-table::
   :header-rows: 1

   * - Reader, ``mbist`` constraints as signed off
     - Endpoints with no setup check
   * - the layout tool, in the flow's BIST pass (``check_setup -unconstrained_endpoints``)
     - 0
   * - the same session with the gate's arcs disabled by hand
     - 1,070
   * - OpenSTA on the final netlist and parasitics
     - 1,042

The BIST pass's worst setup into the SRAM pins read +18.0 ps after the clock tree and +54.1 ps after global route,
and +103.5 ps on the extracted final layout, where sign-off's table gives +110.0 ps; into the fail bits +66.4 ps
against +69.3 ps. Repair therefore sees the BIST paths. The pass now stops if any clock pin in ``u_mbist`` has no
clock under the BIST constraints, so that a change of timer cannot hide them again; with the arcs disabled by hand
it stopped on ``u_mbist.active_q``. The layout was the same, stage by stage, with and without the check.

A reader of the hand-off views with OpenSTA still leaves them untimed (integration notes, section Hand-off views). In
OpenSTA, holding each of the select's 42 loads at its value except those in the clock gate enable's cone left 0
endpoints unchecked and gave +103.2 ps into the SRAM pins; a generated clock on the gate's output did not finish in
20 minutes. Neither is in the views. In the BIST pass, 14 other endpoints have no setup check: the first stages of the
three reset synchronizers and 11 upper bits of ``reg_rdata``, which tie cells drive. They were not examined further;
sign-off's ``constrained`` check passes all 26 of its items in ``mbist``.

Clean sign-off of both grades (r31)
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``9cf4ce5`` took 41 minutes with the layout and both
configurations on one machine, beside other runs. It rebuilt the layout of r30 (DEF sha256 ``1a80b0d2d85700fe...``),
ran every project check, then ``signoff/cbe.toml`` and ``signoff/cbe_1200.toml`` side by side with six threads each,
and wrote each configuration's 17 figures to ``runs/signoff.csv`` under its own name:

.. code-block:: text

   PASS utilization: 53.58% (53.0 +-1.0)
   check_floorplan: 34 passed, 0 failed
   check_placed: 7 passed, 0 failed
   equivalence-final: the layout's netlist proved equal to the synthesized one, register by register, with test_scan_en at 0
   PASS scan_shift: 8 chains, 8254 scan flops, lengths 54 to 1172, every pattern out after its chain's length and polarity
   PASS fourstate (rtl): no unknown handshake output after reset, 348 clk and 62 reg_clk edges
   PASS fourstate (.../6_final.def): no unknown handshake output after reset, 348 clk and 62 reg_clk edges
   PASS slvt_share: 5.1% of 44456 cells are SLVT (LVT 4123, RVT 38064; ...), limit 35.0%
   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff passed: SIGNOFF PASS for both grades, and check_floorplan placed-checks equivalence-final scan-shift
   fourstate-rtl fourstate-final slvt-share

Its figures are r30's, since the DEF is the same. Coverage reads 99.7% of lines and 98.7% of branches with the bench
at 888.8 ps, and 100% and 99.2% at 833.3 ps, where the four lines of the input unit's skid buffer that stay
uncovered at 888.8 ps (a beat taken into the skid register while the port register is held, and the port register
loaded from it) are reached: the bench's stimulus meets the core clock at other edges when the period changes. Mutants: 30 of 30 and 19 of 20 at both grades.

Frame of release 1.0 and views of both grades (r33)
---------------------------------------------------

``make frame`` from a clean clone of ``da9be68`` took 45 minutes beside other runs. It rebuilt r31's layout (the same
DEF), wrote and read back the views of both grades, rebuilt release 1.0 from its tag in ``build/release10`` (DEF
sha256 ``d020eaca5c4d2f6c...``, r17's) with its own views, and held the new layout to it:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 132 s
   PASS sram u_store.gen_bank\[3\].u_sram_odd.u_ram: ('FIXED', 302960, 36816, 'N') against ('FIXED', 302960, 36816, 'N')
   PASS special wiring: 89390 lines against 89390, 0 differ
   PASS abstract: 90585 bytes against 90585, identical
   frame: 10 SRAMs, 0 differences

The views' read-back passed every item at both grades (140 PASS lines, no FAIL). Each grade's constraint views
matched its source constraints; at 1.2 GHz the ``func`` view gives 0 unconstrained endpoints, +10.89 ps setup and
+33.14 ps hold on the netlist with the slow SPEF, and at 1.125 GHz +66.39 ps and +33.14 ps (OpenROAD without
sign-off's per-corner parasitics, so a few ps from sign-off's figures). The ``clk`` period is 888.8 ps in
``build/views/1125`` and 833.3 ps in ``build/views/1200``, and the Liberty views of the two grades have the same arcs.
The integration notes, section Hand-off views, give the files and figures.

Release sign-off of both grades (r34)
-------------------------------------

``signoff run signoff/cbe.toml --release`` and ``signoff run signoff/cbe_1200.toml --release`` on r31's layout, side
by side with six threads each and each with its own ``--out``, took 38 minutes. With the pending list empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each configuration's ``record`` check held its 19 figures to its own rows of ``runs/signoff.csv``, which r31 wrote.

DRC windows (r32)
-----------------

Sign-off's ``drc`` runs the flow's deck on 60 of the die's 297 windows (a 33 x 9 grid of 9.82 x 9.0 um), and
``--seed`` draws others. The release 1.3 layout (r30, the same DEF as r31) has standard-cell rows in 222 windows.
Run r32 ran release 1.2's seventeen seeds, chosen then by greedy cover of the row windows (38, 60, 41, 69, 54, 40, 10,
95, 36, 7, 13, 39, 46, 49, 51, 98 and 99), each in full on the r30 layout (``signoff run signoff/cbe.toml --only drc
--seed N -j 2``, its own ``--out``). All seventeen passed ``drc`` 3 of 3 with no marker outside the rules that stock
blocks break (41,651 to 45,898 stock markers a run, 20 to 25 minutes each), as did the default draw in r31 (43,876
markers). The draws depend on the layout as well as the seed, so they differ a little from release 1.2's. Together
the eighteen cover 218 of the 222 row windows (``scripts/drc_windows.py``, column and row from the south-west corner):

.. code-block:: text

   union: 227 of 297 windows
   never drawn: 70: 3,4 3,5 3,6 3,7 3,8 7,4 7,5 7,6 7,7 7,8 8,5 8,6 8,7 8,8 9,5 9,6 9,7 9,8 10,5 13,4 13,5 13,6 13,8
       14,4 14,5 14,6 14,8 15,4 15,5 15,6 15,7 19,4 19,5 19,6 19,7 19,8 20,5 20,6 20,7 21,4 21,5 21,6 21,7 21,8 25,5
       25,6 25,7 25,8 26,4 26,5 26,6 26,7 26,8 27,4 27,5 27,6 27,7 27,8 30,5 30,7 31,0 31,4 31,5 31,6 31,8 32,4 32,5
       32,6 32,7 32,8
   windows holding standard-cell rows: 222
   never drawn, holding rows: 4: 10,5 30,5 30,7 31,0
   never drawn, no row: 66: 3,4 3,5 3,6 3,7 3,8 7,4 7,5 7,6 7,7 7,8 8,5 8,6 8,7 8,8 9,5 9,6 9,7 9,8 13,4 13,5 13,6
       13,8 14,4 14,5 14,6 14,8 15,4 15,5 15,6 15,7 19,4 19,5 19,6 19,7 19,8 20,5 20,6 20,7 21,4 21,5 21,6 21,7 21,8
       25,5 25,6 25,7 25,8 26,4 26,5 26,6 26,7 26,8 27,4 27,5 27,6 27,7 27,8 31,4 31,5 31,6 31,8 32,4 32,5 32,6 32,7
       32,8

The four row windows left are (10,5), (30,5), (30,7) and (31,0). (30,5) and (31,0) were never drawn for release 1.2
either, beside (29,5), which a draw now reaches; (10,5) and (30,7) were drawn then, on release 1.2's layout. No further
seed was run for them. The 66 windows without rows that were never drawn lie over the SRAMs, which have no layout in
the GDS beyond their pins, or over the blocked gaps beside them.

Rebuild of the tag (r35)
------------------------

``make signoff`` from a clean clone of the tag ``v1.3`` (``8056a6b``) took 33 minutes. It rebuilt the layout with the
DEF checksum of r30 and r31 (sha256 ``1a80b0d2d85700fe...``), every project check passed, and each configuration's
``record`` check compared its figures with its own rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff passed: SIGNOFF PASS for both grades, and check_floorplan placed-checks equivalence-final scan-shift
   fourstate-rtl fourstate-final slvt-share
