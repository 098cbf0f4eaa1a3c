release14: release 1.4, power recovery at both grades (r36 to r52)
==================================================================

Release 1.4 cuts the block's power at its causes and keeps the function, ports, register map, ``ID``, abstract,
frame and both speed grades of release 1.3 (plan, section Release 1.4). This record gives the budget, each saving
with its figures before and after, what failed, the flops and buffers before and after, and the power and drop at
both grades on both workloads. Every power figure is sign-off's power check at TT: the virus run from each grade's
own configuration, the typical run (``test=stalls``) from ``signoff/cbe_typical.toml`` and
``signoff/cbe_1200_typical.toml`` with ``--only power`` in a folder of its own. ``scripts/power_budget.py`` groups
each power table by unit and group and traces each flop's clock in the final netlist.

Budget of release 1.3 (r35, r36)
--------------------------------

r35 is release 1.3 rebuilt from its tag (record ``release13``). r36 measured the typical run at both grades on r35's
layout (5.5 minutes a run), and rebuilt the same layout on ``main`` before any change (DEF sha256
``1a80b0d2d85700fe...``).
The budget by group is in the plan. At 1.2 GHz the virus run draws 44.70 mW and the typical run 24.78 mW; at
1.125 GHz 42.17 and 22.87 mW. The free-running flops (5,355) and the clock buffers (433) are 14.0 mW of the virus
run and 12.6 mW of the typical run at 1.2 GHz, and the hold buffers 1.9 mW of the virus run. The SRAMs draw
15.4 mW of the virus run, because every store SRAM is clocked in about 55% of its cycles, and that follows from the
data: the virus run writes every word.

The bench's random draws follow the clock period, so the typical run carries 6,661 beats at 1.2 GHz and 5,934 at
1.125 GHz, over 13.2 and 13.6 us. Each grade is compared only with itself.

Saving 1: the SRAM clock gates on the taps (r37, r38)
----------------------------------------------------

Each SRAM's wrapper gate was a sink of its slice's leaf tree, so the SRAM was clocked one gate below the leaves.
After the tree at SS, the registers were clocked at about 280 to 310 ps and the SRAMs at about 365 ps, and the SRAM
adds about 50 ps of hold of its own; 708 hold buffers, in chains of two to four, stood on the SRAM pins. The flow now
takes each SRAM gate's clock pin off the net while the tree is built (``flow/cts.tcl``) and joins it to its slice's
tap net afterwards (``flow/post_cts.tcl``). The SRAM is then clocked at about 205 ps, about 100 ps ahead of its
registers, and no hold buffer is left on an SRAM pin.

The same runs gave the scan-in pins a hold pass of their own (``flow/scan_hold.tcl``, saving 3). On r35's routed
layout, a hop with no hold buffer held at least 18 ps at FF in ``shift``, and 1,373 hops had one single hold buffer,
with a median slack of 31 ps: the flow's 20 ps margin, meant for the long wires into port registers and SRAM pins,
had put them there. Each repair now leaves the scan-in pins out, and a pass of their own mends those under its
margin.

r37 ran the pass at 5 ps and found that the layout tool pads every endpoint that meets hold by less than about 12 ps
when the margin is small: 612 buffers went onto scan-in pins that already met 5 ps (tools notes, section Layout).
r38 gives the pass the tool's option to mend only the pins under the margin.

.. list-table::
   :header-rows: 1

   * - 1.2 GHz, virus, from sign-off (``slack,electrical,power``)
     - r35
     - r38
   * - Hold buffers
     - 3,911 (1.91 mW): 708 on SRAM pins, 1,448 on scan-in pins
     - 633 (0.26 mW), none on SRAM pins
   * - Clock buffers
     - 433 (4.95 mW)
     - 603 (5.75 mW)
   * - Power
     - 44.70 mW
     - 44.70 mW
   * - Setup (SS) and hold (FF) in ``func``
     - +16.9 and +17.4 ps
     - +22.2 and +4.1 ps

The hold buffers fell from 3,911 (1.91 mW) to 633 (0.26 mW), but the power did not move. Without the ten SRAM gates
among its sinks the tree builder made a tighter tree (6.5 ps of skew against 26.4 ps) with 170 more buffers, which
took the 1.65 mW back. The worst hold at FF, on a scan-in pin, fell to +4.1 ps, so r39 raises the scan-in margin to
10 ps.

Power recovery by sizing (r39)
------------------------------

Repair keeps upsized cells and fast thresholds on paths that end with slack. After global routing the flow now runs
the power recovery of the repair command down to 5 ps of setup slack (``flow/post_grt.tcl``). On release 1.3's RTL it
resized 2,315 cells (940 down, 1,013 to a slower threshold) and saved 0.16 mW, 44.70 to 44.54 mW at 1.2 GHz, with
setup at +21.5 ps and hold at +8.2 ps (scan-in margin 10 ps). On the gated RTL (r41, r42) it found nothing to give
back, so this saving is 0 in the release.

Saving 2: clock gates on the free-running registers (r40 to r42)
----------------------------------------------------------------

The RTL puts the free-running registers of u_nc, u_store, u_input and u_decide behind 72 new clock gates, group by
group (plan, section Release 1.4, Clock gates). Each register keeps its own load condition, and each gate's enable
covers every cycle in which a register behind it loads, so every register holds the same value in every cycle as in
release 1.3. ``make equivalence-release13`` proves it register by register with each gate read as its enable (8,278
registers paired, 2,490 of them under a new name, because the arrays gated by entry became packed arrays; tools
notes). The unit benches check that every gate gives no edge once its unit is idle and one for every load.

r40 laid out the first versions of the gated units over r39's flow, r41 the merged branches and r42 the final RTL, in
which the seven tag stages of the nC resolver stay on the free-running clock (plan). From sign-off at 1.2 GHz:

.. list-table::
   :header-rows: 1

   * - 1.2 GHz
     - r39, release 1.3 RTL
     - r41
     - r42
   * - Virus power
     - 44.54 mW
     - 37.60 mW
     - 38.17 mW
   * - Typical power
     - 24.78 mW (r36)
     - 17.29 mW
     - 17.50 mW
   * - Flops on the free-running clock
     - 5,355 (8.97 mW)
     - 341 (0.60 mW)
     - 768 (1.24 mW)
   * - Flops behind gates
     - 2,889 (4.46 mW)
     - 7,903 (7.59 mW)
     - 7,476 (7.42 mW)
   * - Clock buffers and gates
     - 603 and 67 (5.86 mW)
     - 458 and 146 (3.13 mW)
     - 515 and 139 (3.45 mW)
   * - Hold buffers
     - 814 (0.29 mW)
     - 1,794 (0.64 mW)
     - 2,032 (0.78 mW)
   * - Setup and hold at FF in ``func``
     - +21.5 and +8.2 ps
     - +19.0 and +7.8 ps
     - +24.7 and +6.9 ps

The gates took 6.4 mW of the virus run at 1.2 GHz (r39 to r42): the flops drew 4.8 mW less and the clock buffers and
gates 2.4 mW less, while the hold buffers drew 0.5 mW more. The typical run fell by 7.3 mW. The hold buffers rose again, from 814 to about 2,000, because
the gated registers hang one gate and a subtree below their gates and the skew between gated and free branches
needs them. The tag stages cost 0.6 mW of the virus run against r41, where their compare-type gate stood; it was
left out for its depth and its 1,654 cells (plan).

Saving 3: scan-in hold buffers
------------------------------

1,448 of release 1.3's hold buffers stood on scan-in pins but drew only 0.14 mW, since a scan-in pin follows its
neighbour's output only. After the pass of saving 1 about 740 remain on r42, 0.07 mW, most of them behind the gated
branches' skew.

Saving 4: the clock tree
------------------------

No change was made to the tree builder's settings. Behind closed gates the leaf buffers stop, which is in saving 2's
figures: the clock buffers and gates fell from 5.06 mW (r35) to 3.45 mW (r42).

What failed
-----------

- r37: the scan-in pass at 5 ps padded 612 pins that met it (above).
- r38: the SRAM gates off the tree changed the tree builder's clustering, and 170 more clock buffers ate the saving
  of the hold buffers.
- Power recovery gave 0.16 mW on release 1.3's RTL and nothing on the gated RTL.
- A gate on the tag stages (r41) saved about 0.6 mW but cost 1,654 cells and an enable six levels deep; the locked
  bench's ``resets`` run also stopped on a null handle in one build of it (a fault of the simulator's translation of
  the bench, seen with three different codings of that gate and with none since).
- The input register's gate stays open in idle cycles while ``in_ready`` is high, because the input register loads
  the pins then (plan).
- No data-path saving was made, so the SRAMs (15.8 mW of the virus run) are as in release 1.3.

Clean sign-off of the first candidate (r43)
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``8d2278a`` took 25 minutes. It rebuilt r42's layout
(the same DEF, sha256 ``6744593d07c57ea3...``), passed every project check and gave ``SIGNOFF PASS`` for ``cbe`` and
``cbe_1200``, 29 checks each, with the virus run at 36.05 and 38.17 mW and the power goals met. Its SLVT share,
7.1% against release 1.3's 5.1%, led to r44.

SLVT share by repair step (r43, r44)
------------------------------------

.. code-block:: text

   step                                           cells   SLVT  share  added
   synthesis                                      36472   1528   4.2%  +1528
   global placement                               40476   1904   4.7%   +376
   placement: resized and legalized               40730   2007   4.9%   +103
   clock tree: setup and hold repair              42591   2349   5.5%   +342
   clock tree: BIST setup repair                  42591   2470   5.8%   +121
   clock tree: hold repair                        42594   2470   5.8%     +0
   global route: repair                           43072   2096   4.9%   -374
   global route: power recovery                   43072   2096   4.9%     +0
   global route: BIST setup repair                43072   3077   7.1%   +981
   global route: hold repair                      43228   3075   7.1%     -2
   final layout                                   43228   3075   7.1%     +0

On release 1.3 (r30) the repair after global routing took the share down to 2.6% and the BIST pass back to 5.1%. On
r43 that repair only took it to 4.9%, and the BIST pass added about as much as before (981 cells against 1,128).
Against r30 the final SLVT cells grew in u_decide (372 to 660), u_store (112 to 333) and the repair buffers (350 to
530). These paths were not traced. The store's part is most likely BIST's write data into the SRAM pins, which lost
about 100 ps to the SRAMs' earlier clock, and u_decide holds most of the new gates' enables, which must arrive before
a gate that is clocked up to 150 ps ahead of the registers.

The BIST pass after global routing mended 41 endpoints by resizing 2,362 cells, because the layout tool's repair
sizes every cell together for slack and area (tools notes, section Layout). The pass now keeps to the cells of the
paths that it mends (``BIST_REPAIR_ARGS``). r44 is r43's layout rebuilt with that, judged by sign-off's ``slack`` and
``power`` at both grades:

.. code-block:: text

   step                                           cells   SLVT  share  added
   clock tree: setup and hold repair              42591   2349   5.5%   +342
   clock tree: BIST setup repair                  42591   2349   5.5%     +0
   global route: repair                           43084   1550   3.6%   -799
   global route: BIST setup repair                43084   1691   3.9%   +141
   final layout                                   43257   1691   3.9%     +0

.. list-table::
   :header-rows: 1

   * - Sign-off
     - r43
     - r44
   * - SLVT share
     - 7.1%
     - 3.9%
   * - Virus power, 1.125 and 1.2 GHz
     - 36.05 and 38.17 mW
     - 35.87 and 37.99 mW
   * - Setup, 1.125 and 1.2 GHz
     - +80.2 and +24.7 ps
     - +70.7 and +15.2 ps
   * - Hold at FF
     - +6.9 ps
     - +4.8 ps

The pass after the clock tree now gives up on its 43 endpoints (the tool's RSZ-0062) and leaves them to the pass
after global routing, which mended 89 endpoints with 221 cells. The share fell below release 1.3's 5.1%, and the
fewer fast cells gave 0.19 mW back, for 9.5 ps of setup at 1.2 GHz, now 1.7 ps below release 1.3's, and 2.1 ps of
hold. The release takes r44's flow.

Clean sign-off of the release layout (r45)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``0d9f01b`` took 33 minutes beside other runs. It
rebuilt r44's layout (the same DEF, sha256 ``f594b82f391643ee...``), passed every project check and gave, side by
side at six threads each:

.. code-block:: text

   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both configurations hold their power target as a goal on ``power_mw`` (37.9 mW at 1.125 GHz, 40.2 mW at 1.2 GHz),
and ``goals`` passed 4 of 4 at each grade. ``make typical`` on the same layout (r44's build) gave the typical run at
both grades against its own goals (18.29 and 19.82 mW), which passed too. The slowest checks, ``clocks`` and
``constrained``, took about 20 minutes each.

Power on both workloads
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check at TT, release 1.3 from r31 (virus) and r36 (typical), release 1.4 from r45 (virus) and r44's
build of the same DEF (typical):

.. list-table::
   :header-rows: 1

   * - Workload and grade
     - Release 1.3
     - Release 1.4
     - Change
     - Energy a macroblock, 1.3 and 1.4
   * - Virus, 1.2 GHz (``cbe_1200``)
     - 44.70 mW
     - 37.99 mW
     - -15.0%
     - 8.46 and 7.19 nJ
   * - Virus, 1.125 GHz (``cbe``)
     - 42.17 mW
     - 35.87 mW
     - -14.9%
     - 8.47 and 7.21 nJ
   * - Typical, 1.2 GHz (``cbe_1200_typical``)
     - 24.78 mW
     - 17.42 mW
     - -29.7%
     - 7.46 and 5.24 nJ
   * - Typical, 1.125 GHz (``cbe_typical``)
     - 22.87 mW
     - 15.90 mW
     - -30.5%
     - 7.08 and 4.92 nJ

The energy is the check's ``workload_energy_nj`` over the run's decided macroblocks (200 in the virus run, 44 in the
typical run), so it includes idle and drain cycles. By group at 1.2 GHz, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Virus, 1.3
     - Virus, 1.4
     - Typical, 1.3
     - Typical, 1.4
   * - SRAMs
     - 15.45
     - 15.82
     - 7.71
     - 7.73
   * - Flops
     - 13.41
     - 8.67
     - 9.73
     - 4.28
   * - Clock buffers and gates
     - 5.06
     - 3.45
     - 4.47
     - 2.54
   * - Repair buffers
     - 3.27
     - 3.32
     - 1.24
     - 1.23
   * - Hold buffers
     - 1.91
     - 0.81
     - 0.27
     - 0.26
   * - Port buffers and other logic
     - 5.60
     - 5.92
     - 1.36
     - 1.39
   * - Total
     - 44.70
     - 37.99
     - 24.78
     - 17.42

The SRAMs draw 0.37 mW more on the virus run, all of it switching power of the nets that they drive (their read
data); this was not examined further. Each saving at the step that decided it:

.. list-table::
   :header-rows: 1

   * - Saving
     - Decided at
     - Virus, 1.2 GHz
     - Typical, 1.2 GHz
   * - SRAM gates on the taps, with the scan-in hold pass
     - r35 to r38
     - 0 (hold buffers -1.65 mW, clock buffers +0.80 mW, the rest +0.85 mW)
     - not measured
   * - Power recovery after global routing
     - r38 to r39
     - -0.16 mW on release 1.3's RTL, 0 on the gated RTL
     - not measured
   * - Clock gates on the free-running registers
     - r39 to r42
     - -6.37 mW
     - -7.28 mW against r36
   * - BIST pass kept to its own paths
     - r43 to r44
     - -0.19 mW
     - -0.08 mW
   * - Scan-in hold buffers and the clock tree
     - within the rows above
     - counted there
     - counted there

Flops and buffers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells, from the final netlist
     - Release 1.3 (r35)
     - Release 1.4 (r45)
   * - Flops on ``clk`` behind clock gates
     - 2,889 of 8,244 (35.0%)
     - 7,476 of 8,244 (90.7%)
   * - Flops on the free-running ``clk``: u_nc, u_store, u_input, u_decide, others
     - 1,998, 1,808, 789, 652, 108
     - 541, 40, 8, 71, 108
   * - Clock gates
     - 67
     - 139
   * - Clock buffers
     - 433
     - 515
   * - Hold buffers: on SRAM pins, on scan-in pins, other
     - 708, 1,448, 1,755
     - 0, 754, 1,319
   * - Repair buffers
     - 3,262
     - 3,247

The 108 other free-running flops are the 40 spare flops, 64 of the register file's and the four of two reset
synchronizers on ``clk``. The 541 of u_nc are its tag stages (427), the block decode and the outputs of the resolver.

Slack, drop, leakage and the other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack from sign-off's tables in ps; release 1.3 from r31, release 1.4 from r45:

.. list-table::
   :header-rows: 1

   * - Mode
     - 1.125 GHz, 1.3 / 1.4
     - 1.2 GHz, 1.3 / 1.4
   * - ``func`` setup (SS)
     - +72.4 / +70.7
     - +16.9 / +15.2
   * - ``mbist`` setup (SS)
     - +78.0 / +70.7
     - +22.5 / +15.2
   * - ``shift`` setup (SS)
     - +658.3 / +651.9
     - +602.8 / +596.4
   * - Hold at FF, every mode
     - +17.4 / +4.8
     - +17.4 / +4.8
   * - Hold at SS, every mode
     - +31.4 / +11.5
     - +31.4 / +11.5

Recovery spent 1.7 ps of setup at both grades (7.3 ps in ``mbist``) and 12.6 ps of hold at FF. The worst setup path
at both grades is now a south input into the input register (``in_blk[1]`` to ``u_input.port_q[69]``), which stands
behind its gate. The store's write data into bank 3, release 1.3's worst path at 1.2 GHz, kept +104.6 ps on r42
(``scripts/path_detail.tcl``) with its SRAM clocked 105 ps ahead of its launching register. The worst hold at FF is a
scan-in pin of the store's write buffer (``u_input.port_q[224]`` to ``u_store.buffer_q[415]``, +4.8 ps), whose own
margin in the flow is 10 ps.

- Static drop at 1.2 GHz: VDD 0.96% (6.75 mV) and VSS 0.83% (5.83 mV), against 1.07% and 0.81% in release 1.3; at
  1.125 GHz 0.91% and 0.78% against 1.01% and 0.76%. The worst VSS point moved to the root of the input register's
  gated tree (``clkbuf_0_u_input__0425_``), and VSS rose by 0.02 points of the 2.4% limit at both grades.
- Leakage of the final netlist (``make leakage``, report only): 1.473 mW at SS and 1.303 mW at FF, of which the SRAMs'
  typical view gives 1.289 mW at both; release 1.3's netlist gives 1.516 and 1.308 mW. At TT it is 1.315 mW.
- Utilization: 53.68% after global placement (release 1.3: 53.58%) and 55.02% after layout (55.42%).
- Throughput and latency: 210 cycles a macroblock at 1.125 GHz and 211 at 1.2 GHz, and the decision at edge 13, as in
  release 1.3.
- SLVT share: 3.9% against release 1.3's 5.1%.
- Mean clock arrival at the port registers: 295.5 ps at SS, 208.8 ps at TT and 161.1 ps at FF, against 272.5, 193.7
  and 150.2 ps in release 1.3 (sign-off ``clocks``), with the port registers within 11.3 ps of the mean.

Release run, frame and views (r46, r47)
---------------------------------------

r46 ran ``signoff run signoff/cbe.toml --release`` and ``signoff/cbe_1200.toml --release`` on r45's layout, side by
side at four threads each (about 40 minutes beside other runs). The pending list is empty, the locked limits were
compared, and each configuration's ``record`` check held its 19 figures to its own rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r47 ran ``make frame`` in r45's clone (27 minutes): it wrote the views of both grades, rebuilt release 1.0 from
``v1.0`` in ``build/release10`` and held the frame to it. Sign-off's frozen check (``signoff/cbe_frame.toml``) passed
8 of 8 items (ports, pins, pin order, outline, and V7 to M9), and ``scripts/compare_frame.py`` found the ten SRAM
places, the supply grid's special wiring (89,390 lines, none differing) and ``cbe.lef`` (90,585 bytes) identical to
release 1.0's. Every read-back check of the views of both grades passed (66 items, none failing), among them:

.. code-block:: text

   PASS lib_grade: library cbe_1125_slow in 1125/cbe_slow.lib, timed with clk at 888.8 ps
   PASS lib_grade: library cbe_1200_slow in 1200/cbe_slow.lib, timed with clk at 833.3 ps
   PASS gds_instances: 107912 instances against 107912 components of the DEF
   PASS abstract: 90585 bytes against 90585, identical

Rebuild from the tag (r48)
--------------------------

``make signoff`` from a clean checkout of the tag ``v1.4`` (``6ab3ef3``) took 29 minutes beside other runs. It rebuilt
the same layout (DEF sha256 ``f594b82f391643ee...``), passed every project check and gave:

.. code-block:: text

   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with each ``record`` check holding its 19 figures to the tag's ``runs/signoff.csv``.

The tag first stood on ``6ab3ef3``. There, ``make test`` and ``make frame`` named releases 1.3 and 1.0 by their tags,
and a checkout that holds the history without the tags stopped at the proof against release 1.3 (``fatal: not a valid
object name: v1.3``). They now name those releases by the commits that the tags point to, and the tag moved to
``d375139``. No input of synthesis, of the layout's stages or of sign-off changed between the two commits.

Rebuild from the tag without tags (r51, r52)
--------------------------------------------

In a clone checked out at ``v1.4`` (``d375139``) with every tag then deleted, ``make signoff`` (r51) took 29 minutes.
It rebuilt the same layout (DEF sha256 ``f594b82f391643ee...``), passed every project check and gave:

.. code-block:: text

   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with each ``record`` check holding its 19 figures and the power as r45's (35.868 and 37.986 mW). ``make frame`` in the
same clone (r52, 25 minutes) checked out release 1.0 by its commit, rebuilt it, wrote and read back the views of both
grades with no check failing, and found the frame as r47 did: sign-off's frozen check 8 of 8, and the ten SRAM places,
the supply grid's special wiring (89,390 lines, none differing) and ``cbe.lef`` (90,585 bytes) identical to release
1.0's.

A run of ``.ci/run`` with an empty ``HOME`` in a clone of ``2201679`` without tags, the first commit that names the
earlier releases by commit, passed in 20 minutes, with the proof against release 1.3 pairing 8,278 registers. The
commits from there to the tag change the README, the records and a line of ``make help``.

DRC windows (r49)
-----------------

Sign-off's ``drc`` runs the flow's deck on 60 of the die's 297 windows (a 33 x 9 grid of 9.82 x 9.0 um), and
``--seed`` draws others. Release 1.3's default draw and seventeen seeds had never drawn four windows that hold
standard-cell rows: (10,5), (30,5), (30,7) and (31,0).

The first candidate's layout (r43) was searched first, with ``signoff run signoff/cbe.toml --only drc --seed N -j 2``
in folders of their own: release 1.3's seventeen seeds, then 100 more seeds from 100 to 199 as probes, each stopped
once the windows it had cut were read (``scripts/drc_windows.py``) unless it drew a window still missing. Every full
run passed ``drc`` 3 of 3. The search found seed 102 for (10,5), 117 for (30,5), 159 for (30,7), 146 for (31,0) and
192 for (30,6), and no seed among the 117 drew (29,5) or (29,6). A seed draws the same windows on a layout with the
same rows: seeds 117, 146 and 159 drew exactly their r43 windows on r45, and the default draw differs by one window.

r49 ran on the release layout (r45's clone) the eighteen seeds that cover the most row windows by that search, in
greedy order (38, 51, 54, 69, 95, 40, 102, 117, 119, 123, 146, 148, 149, 159, 162, 169, 184 and 192), with ``-j 3`` and
``--out`` folders of their own. Every run passed ``drc`` 3 of 3, with 42,035 to 46,962 markers in the 12 or 13 rules
that stock blocks break too, which are not judged (r45's default draw: 45,390 in 12). With r45's default draw they
cover 220 of the 222 row windows and 233 of all 297:

.. code-block:: text

   windows holding standard-cell rows: 222
   never drawn, holding rows: 2: 29,5 29,6
   never drawn, no row: 62 (over the SRAMs and their blocked gaps)

The four windows of release 1.3's record are drawn and pass. (29,5) and (29,6) were drawn by none of the 118 draws
tried on r43 (the default and 117 seeds) and remain open.

Endpoints without a setup check in the BIST pass (r43)
------------------------------------------------------

Release 1.3's record left 14 endpoints of the flow's BIST pass without a setup check and without a cause. We read
r43's database after global routing (``5_1_grt``) and the final one (``6_final``) with the layout tool as that pass
reads them, with the constraints of the global-route stage (written from ``constraints/cbe_flow.sdc``) and
``constraints/cbe_mbist.sdc`` read over them, at ``CBE_GRADE`` 1200. ``check_setup -unconstrained_endpoints`` lists
none, because it only finds endpoints that have no clock or output delay of their own; with no constraints loaded
it lists 25,929, so it does run. We therefore listed every register data pin and output port whose worst setup
slack stays infinite, with the logic value that the timer gives it. The listing was seen to fail on a bad input: a
false path set by hand on ``u_regs.rdata_q[5]`` under the BIST constraints made it the one endpoint that was neither
timed nor constant.

Of the 25,795 endpoints, 8,700 have no setup slack. 8,686 of them are pins held constant, so no check is expected
there:

- the 8,294 scan-enable pins, by the case analysis on ``test_scan_en``;
- 299 data and scan-in pins behind the case analysis on the BIST select ``u_mbist.busy_q``, among them the upper 64
  bits of each lane's block buffer and the left-edge counts of ``u_nc``;
- 93 pins driven by tie cells, which are constant in ``func`` as well (the data and scan-in pins of the 40 spare
  flops, three bits of each lane's ``token_bits`` and bit 0 of ``u_decide.qp_length_q``).

The other 14 are release 1.3's, and both databases give the same list:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - What it is
     - Why it has no setup check
   * - ``u_rst_sync.meta_q`` (D)
     - First stage of the core reset synchronizer, from ``rst_n`` through its port buffer
     - The false path from the reset ports in ``constraints/cbe_flow.sdc`` (``set_false_path -setup -from
       [get_ports {rst_n reg_rst_n}]``) stays in place when the pass reads the BIST constraints over the flow's,
       and a false path takes precedence over the one-period ``set_max_delay`` of ``constraints/cbe_common.sdc``.
   * - ``u_reg_rst_sync.meta_q`` (D)
     - First stage of the register port's reset synchronizer in ``reg_clk``, from ``reg_rst_n``
     - The same false path, over the same kind of bound.
   * - ``u_reg_rst_core_sync.meta_q`` (D)
     - First stage of the register port's reset synchronizer in ``clk``, on the same net
     - The same false path.
   * - ``reg_rdata[16]``, ``[18]`` to ``[21]``, ``[23]``, ``[26]`` to ``[29]`` and ``[31]``
     - The zero bits of the upper half of ``ID`` (0x4342)
     - One tie cell drives all eleven ports, so no clock launches them in any mode. The five bits of the upper half
       that are ones (17, 22, 24, 25 and 30) come from ``rdata_q[16]`` and are timed.

The false path in the flow's constraints is meant for the synchronizer bypass, which carries a reset only in scan
shift. It also takes the three first stages, in every pass of the flow, so no repair step times them. Sign-off reads
``constraints/cbe_mbist.sdc`` alone, and there they are timed against one core period (833.3 ps) with wide margins.
With placement estimates on the ``5_1_grt`` database:

.. code-block:: text

   endpoint                          from        required  arrival  slack
   u_rst_sync.meta_q/D               rst_n          804.2    115.4  +688.8
   u_reg_rst_sync.meta_q/D           reg_rst_n      794.3    232.9  +561.4
   u_reg_rst_core_sync.meta_q/D      reg_rst_n      800.2    232.5  +567.6

Nothing was changed. If the reset nets ever grow long, sign-off and not the flow will see it; a false path narrowed to
the bypass would let the flow repair these three paths too. The release layout (r45) has the same constraints and
RTL; the listing was not repeated on it.

Mutants and coverage (r45)
--------------------------

Sign-off's mutants caught 29 of 30 over all modules and 18 of 20 in control logic at both grades (release 1.3: 30 of
30 and 19 of 20), one of each proved equivalent and replaced. A mutants-only sign-off run of ``cbe`` on the same RTL
after the release (r50) drew the same survivors:

- ``rtl/cbe_lane.sv:218``, bit 0 of ``run_next`` stuck at 1 on the arm of slot 0 that is not used, in the lane
  logic that release 1.3 already had; edits elsewhere moved the line into the draw. A written proof shows that it
  changes no output:

  - the arm is taken only when ``run_used[0]`` is 0, which is a chroma DC block in the cycles other than cycle 3,
    where its four levels are scanned;
  - in cycle 0 of every block ``run_next`` and ``seen_next`` start again from 0, so any difference that the mutant
    leaves in ``zeros_run`` lasts only until the lane's next load, and ``a_load_spacing`` keeps loads four cycles
    apart;
  - in cycles 0 to 2 of a chroma DC block no slot is nonzero (``run_nonzero`` is masked in cycle 0 and the held flags
    reach bits 11 to 8 only in cycle 3), so ``seen_next`` stays 0; in cycle 3, ``run_next`` differs only before the
    first nonzero level, whose run is not coded (``run_coded`` needs a nonzero level above it), and is 0 on both
    sides after it; after cycle 3 no slot is nonzero again;
  - ``run_length`` enters only ``cbe_lane_run``, whose length is 0 when the run is not coded, and ``zeros_run`` only
    ``run_next``; ``total_zeros`` and ``zerosLeft`` come from ``zeros_next``, which the mutant does not touch.

  So every run length, and every output of the lane, is the same in each cycle. The proof needs the load spacing,
  which sign-off's proof, from zeros with free inputs, does not have; why it stayed undecided there was not examined.
  The argument is not a tool's proof.
- ``rtl/cbe_store.sv:149``, ``!rst_n`` inverted in a store entry gate's enable: the gate then opens in every cycle
  outside reset and stays shut in reset. The entry registers are opened again before they are read, so only power and
  the reset of unread entries change. The store unit bench catches it, because the gate then gives edges in idle
  cycles.
- ``rtl/cbe_nc.sv:883``, a deferred entry's own load condition stuck at 1: the entry then also loads blocks of its
  position that are not deferred, whenever its gate is open. Sign-off's proof did not decide it, and no bench catches
  it. A written argument shows that it changes only outputs that the interface note leaves unspecified:

  - an entry is read only while it is valid (``pick`` chooses among valid entries), and every load that sets it
    valid is a deferral, which loads on both sides; so an extra load into an entry that is not valid is overwritten
    before it can be read;
  - an entry is valid only from its deferral until it is picked, and by the candidate's last block at the latest:
    ``defer_before_last`` asserts that a good candidate has no entry left then, and ``drop`` clears the entries of a
    disqualified one at its last block. The assertion holds in every bench run;
  - a candidate's blocks arrive together, so an extra load can reach a valid entry only from a later block of the
    same position in the same candidate. A good candidate has each position once, so this needs a disqualified
    candidate that repeats a deferred position (``ERR_ORDER``), with the outside counts arriving after the first copy
    and before the entry is picked;
  - what then changes is that candidate's length and nonzero flags. Its cost is 2^34-1 on both sides, so the winner
    and its cost are the same; its length reaches an output only when it wins, and then its ``dec_bits``, its winner
    stream words and the counts left after it are unspecified.

  A bench case could catch it only by checking outputs that are unspecified, so it stays a survivor with this
  argument, which is not a tool's proof.

Two mutants in gate enables (``test_enable`` stuck at 1 on a winner gate, and ``block_in`` stuck at 1 in a winner
gate's enable) were proved to change no output. Coverage of lines stays at 99.7% at 1.125 GHz (100% at 1.2 GHz), and
of branches fell from 98.7% to 95.8% (99.2% to 96.4%), the new misses being else arms of the gated registers' load
conditions that the gates now make unreachable in the cycles when the registers are clocked.

The four lines of the input stage's skid buffer that the top bench does not reach at 888.8 ps (``port_q <= skid_q``
and ``skid_q <= beat_d``) have a case in the input unit bench (``input_skid`` and ``input_skid_lanes3``): BIST holds
the input register for one to eight cycles while ready is high, so that the skid entry fills, holds and drains, and
assertions on the ports and the two registers check each step. It passes in both simulators and fails on three
faulted copies of the input stage. Sign-off's coverage reads the top bench only, so its figure does not change.
