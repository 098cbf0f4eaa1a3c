eco1: CTRL.SKIP_DIS and ID 0x43424502 as a metal-only ECO of release 1.0 (r18, r19)
====================================================================================

Release 1.1 adds ``CTRL.SKIP_DIS`` and the new ``ID`` (interface note) without touching the released layout's
cells. The design of the change is in the plan, section ECO 1. This record gives the mapping, the routing attempts,
the frozen figures, and the timing and drop before and after.

Changed cones
-------------

``eco/rtl.patch`` was synthesized in the patched copy (``make eco1-synth``): 35,774 cells and 8,134 registers by
sign-off's count (r19), against 35,642 and 8,133 released, and its netlist was proved equal to the patched RTL. The
registers whose next state changed are ``u_regs.skip_disable`` (new), ``u_regs.read_hold[0]``,
``u_regs.read_hold[1]`` and the 34 bits of ``u_decide.cost_q``. The new netlist builds ``skip_disable`` as an
``AO32`` of ``write``, ``wdata[1] & !reset``, ``skip_disable`` and ``!write``, and feeds the cost bits from an
``OA21`` of the skip flag and the register's QN. The ECO uses the same terms on the released netlist's nets:

.. list-table::
   :header-rows: 1

   * - Cone
     - Spare cell
     - Inputs (released nets)
     - Output
   * - ``skip_disable``
     - ``spare_control_1_nor2_0``
     - ``u_regs._0023_`` (``access_wdata[1]`` QN), ``net5518`` (core reset, high)
     - ``eco1_skip_data``
   * -
     - ``spare_control_1_inv_0``
     - ``u_regs._0847_`` (``CTRL`` write or reset)
     - ``eco1_write_n``
   * -
     - ``spare_control_1_aoi22_0``
     - ``_0847_``, ``eco1_skip_data``, ``eco1_write_n``, ``skip_disable``
     - ``eco1_skip_next_n``
   * -
     - ``spare_control_1_flop_0`` (``SDFHx1``)
     - D ``eco1_skip_next_n``, CLK on its ``clk`` leaf as placed, SE and SI tied
     - QN ``u_regs.skip_disable``
   * - ``read_hold[0]``
     - ``spare_control_1_inv_1``
     - ``u_regs._0350_`` (released next value)
     - ``eco1_read0_old_n``
   * -
     - ``spare_control_1_aoi21_0``
     - ``net1514`` (access), ``u_regs._0762_`` (next ``read_hold[16]``), ``eco1_read0_old_n``
     - ``eco1_read0_next`` to D
   * - ``read_hold[1]``
     - ``spare_control_1_inv_2``
     - ``u_regs._0384_`` (released next value)
     - ``eco1_read1_old_n``
   * -
     - ``spare_control_1_aoi21_1``
     - ``u_regs._0309_`` (``CTRL`` select), ``skip_disable``, ``_0762_``
     - ``eco1_read1_set_n``
   * -
     - ``spare_control_1_oai21_0``
     - ``_1472_`` (``access_q`` QN), ``eco1_read1_set_n``, ``eco1_read1_old_n``
     - ``eco1_read1_next`` to D
   * - ``cost_q``
     - ``spare_control_3_inv_0``
     - ``u_decide._00025_`` (``product_meta_q.bad`` QN)
     - ``eco1_bad`` to the flop's hold term (``_04967_``)
   * -
     - ``spare_control_3_aoi21_0``
     - ``u_decide._00781_`` (skip), ``skip_disable``, ``eco1_bad``
     - ``eco1_disqualified_n`` to the ``INVx8`` (``_04966_``) and the four cost gates that read the QN

Eleven of the 420 spare cells are used, nine in group ``control_1`` (25.7, 23.2 um), which lies beside the register
file, and two in ``control_3`` (55.2, 23.2 um), the group nearest the cost stage. 409 are left, 39 of them flops.
The ECO touches 27 nets: 9 released nets that gain or lose a pin, 9 new nets of ``control_1``, 2 new nets of
``control_3``, 3 released nets of the cost stage, and the 4 tie nets of the two groups. Lengths after routing
(``eco1_mapping.txt``, r19):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
   * - ``u_regs.skip_disable``
     - 4
     - 31.33
   * - ``u_decide.eco1_disqualified_n``
     - 7
     - 50.64
   * - ``u_decide.eco1_bad``
     - 3
     - 33.61
   * - ``u_decide._00025_``
     - 3
     - 36.70
   * - ``u_decide._00807_``
     - 57
     - 45.20
   * - ``net5518``
     - 20
     - 42.20
   * - the other 21
     - 2 to 29
     - 0.24 to 26.51

The long nets are those between the two groups and from the cost stage, which sits in the channel between the
first two SRAM columns at about (50, 60) um, down to ``control_3``. No group lies nearer to it.

Testbench
---------

``eco/bench.patch`` was written from the interface note (sections Disabling skip, Register port, Requests that meet
and Resets in mid-traffic) before the mapping, and keeps the twelve runs. The bench's reference model carries
``SKIP_DIS``, and the directed cases also check it against hand counts, so that a fault shared by the reference and
the design still shows.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is checked
   * - ``SKIP_DIS`` with a skip that would win
     - ``regs``
     - the same macroblock with the bit clear (skip ID 3 wins, 2 bits, cost 200) and set (coded ID 5, 29 bits, cost
       3000, its stream), ``STATUS`` at 0x100
   * - every candidate skip
     - ``regs``
     - three such macroblocks won by IDs 2, 3 and 0 at cost 2^34-1 with their ``in_hdr_bits`` and 104 zero words, then
       a coded candidate of exactly 23 bits (its skip run counts the three)
   * - write in mid-traffic
     - ``regs``
     - eight writes at different points, 0 to 1 and 1 to 0: one switch point in arrival order must fit every decision
       and the bounds of the interface's rule; at least one switch falls inside a macroblock (five did)
   * - ``rst_n`` alone, ``reg_rst_n`` alone
     - ``resets``
     - ``CTRL`` reads 1 after the core reset and skips win again; it reads 3 after the port reset and skips stay
       disqualified; a ``CTRL`` write cut by the port reset leaves both fields or neither, and both outcomes occur
   * - first access after each reset
     - ``resets``
     - a ``CTRL`` write raised during ``rst_n``, its release swept over 24 steps, always reads back 3; a read and a
       write in the first ``reg_clk`` cycle after ``reg_rst_n`` are handled normally
   * - ``ID``
     - ``regs``
     - 0x43424502 everywhere, and ``CTRL`` reads back both bits

On the released RTL with the patched bench both runs fail, with a line for each case: ``ID: register 0000 reads
43424501, expected 43424502``; ``macroblock 11: decision cand 3 bits 2 cost 200, expected cand 5 bits 29 cost 3000``;
``macroblock 13: decision cand 6 bits 7 cost 700, expected cand 2 bits 5 cost 17179869183``; one line for each of the
eight switch trials and ``no SKIP_DIS write took effect inside a macroblock``; ``CTRL reads 00000001 after reg_rst_n
with SKIP_DIS set, expected 00000003``; 24 lines ``CTRL written with the core reset ending X ns after the request:
register 0001 reads 00000001, expected 00000003``. The parts of the reset cases that release 1.0 already had (the edges
of ``in_ready`` and of the first requests) pass there, as they should. Seven broken copies of the patched RTL were each
caught by the bench and by a unit bench: the bit ignored for ID 0, not cleared by ``rst_n``, cleared by ``reg_rst_n``,
applied 64 cycles late, applied 40 cycles late for odd IDs (caught by only one of the eight switch trials), ``dec_bits``
zeroed for a disqualified skip, and the skip run not grown by an all-skip winner. The unit benches of the register
file and the decision unit drive the new port, and ``tests/fourstate_tb.sv`` expects the new ``ID``.

Routing attempts
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing
     - Nets changed against the released DEF
     - Outcome
   * - 1
     - touched nets' wires destroyed, incremental global and detailed routing
     - 30: the 27 touched, ``net1546``, ``u_nc._02708_`` and the clock leaf ``clknet_leaf_133_clk_control``
     - rejected: the router repaired its 7 first-pass conflicts by moving neighbours
   * - 2
     - every other routed net held as special wiring during detailed routing
     - 27
     - sign-off ``routing`` failed: three ``Lef58EolKeepOut`` markers on M5 between ``net2268`` and
       ``u_decide._00025_`` at (55.2, 38.9) um
   * - 3
     - as 2, then a detailed-route pass over the released wiring as it stands
     - 28: the pass cleared the M5 breach by moving ``net2268`` too
     - rejected; the stage now stops when this pass moves a net that the ECO does not touch
   * - 4
     - as 3, with ``net2268``'s M2, M3 and M5 wire widened by 0.05 um and blocked for the touched nets
     - 27; the check pass finds no violation and moves nothing
     - kept

The cause of attempt 2's miss is that the router applies no line-end keep-out to held wiring: the held net's line end
on M5 had ``_00025_`` inside its keep-out, which the router did not see. Attempt 3's check pass sees it, since all
wires are ordinary then. The router's last report in the held pass counts about 43,000 violations, all between the
pieces of held wiring (minimum area and corner spacing of single segments), which exist only while the wires are
held. The stage is repeatable: two runs of attempt 4 gave the same DEF (sha256 ``6bde706c...``).

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r19
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 27, the nets that the mapping touches
     - 27

Every kept item (placement, base layers, clock tree, pins, pin order, outline) and the layers V7, M8, V8 and M9 show
0 changes.

DRC over the rerouted nets
--------------------------

Sign-off's ``drc`` runs the flow's deck on a draw of 60 of the die's 297 windows (a 33 x 9 grid of 9.82 x 9.0 um), and
the default draw need not reach the ECO's wires. ``scripts/net_windows.py`` lists the windows that each net of the
mapping report crosses on the ECO layout. The 27 nets cross 17 windows, column and row from the south-west corner:
1,2 1,3 2,1 2,2 2,3 3,2 4,2 4,3 4,6 4,7 5,2 5,3 5,4 5,5 5,6 5,7 6,2. The draws of the seeds recorded for release 1.0
(record ``drc-coverage``) showed that seeds 30, 38, 43 and 28 cover all of them, and we ran
``signoff run signoff/cbe_eco1.toml --only drc --seed N -j 4`` with each, on the ECO layout of attempt 4 (DEF sha256
``6bde706c...``), each with its own ``--out``. ``scripts/drc_windows.py`` read the windows back from the cut GDS files:

.. list-table::
   :header-rows: 1

   * - Draw
     - ECO windows drawn
     - ``drc``
   * - seed 30
     - 1,2 1,3 2,2 3,2 4,3 4,6 5,3 5,4 5,5 5,6 5,7
     - PASS, 41,302 markers in 12 stock rules
   * - seed 38
     - 2,1 2,3 4,3 5,2 5,3 5,4 5,6 6,2
     - PASS, 45,462 markers in 12 stock rules
   * - seed 43
     - 1,3 3,2 4,2 5,2 5,3 5,4 5,7 6,2
     - PASS, 41,100 markers in 13 stock rules
   * - seed 28
     - 1,2 2,1 4,3 4,7 5,4 5,5 5,6
     - PASS, 41,597 markers in 12 stock rules
   * - default draw (attempt 2 layout)
     - 1,2 3,2 5,2 5,7 6,2
     - PASS, 43,126 markers in 14 stock rules

Every one of the 17 windows was drawn at least once by the four seeds on the final ECO layout, with no marker outside
the rules that stock blocks break too. The clean build's own ``drc`` (default draw) judges the same layout again.
``net_windows.py`` fails when a net of the report has no wiring in the DEF: given the released DEF, it listed the 11
new nets and exited 1.

Timing before and after
-----------------------

``make -f flow/flow.mk eco1_paths`` times the released layout and the ECO layout in each mode, at SS for setup and at
FF for hold, with the router's extraction and the constraints' derates (r19 build). Slack in ps at the registers whose
next state changed, and through each used spare:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - ``read_hold[0]`` D
     - 222.9
     - 158.4
     - 47.4
     - 68.4
   * - ``read_hold[1]`` D
     - 128.7
     - 63.3
     - 36.4
     - 46.7
   * - ``product_meta_q[18]`` D (hold term through the spare inverter)
     - 401.0
     - 401.3
     - 40.9
     - 40.7
   * - ``cost_q``, worst of 34 bits
     - 37.0 (bit 32)
     - 36.2 (bit 31)
     - 39.4 (bit 30)
     - 39.4 (bit 30)
   * - ``skip_disable`` D (new)
     -
     - 322.7
     -
     - 44.7
   * - through ``control_1`` cells, worst
     -
     - 63.3 (``inv_2``, ``oai21_0``)
     -
     - 44.7 (``nor2_0``, ``aoi22_0``)
   * - through ``control_3`` cells, worst
     -
     - 253.2
     -
     - 85.5

These figures are for ``func``. ``mbist`` gives the same, and ``shift`` (10 ns) gives at least 8,975.7 ps of setup
and the same hold. The worst cost bit is set by the adder, not by the ECO: its paths through ``control_3`` keep
253.2 ps. ``read_hold[1]`` lost 65 ps to the extra OAI21 and the detour to ``control_1`` and keeps 63.3 ps, so no
mapping was tried again for timing. Sign-off's worst slack of the whole ECO layout in each mode, against r17:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, r17
     - Setup SS, ECO
     - Hold FF, r17
     - Hold FF, ECO
   * - ``func``
     - +32.8
     - +32.8
     - +15.8
     - +15.8
   * - ``mbist``
     - +32.8
     - +32.8
     - +15.8
     - +15.8
   * - ``shift``
     - +627.2
     - +627.2
     - +15.8
     - +15.8

No worst path of any mode passes through the ECO, and the worst paths are those of r17 (record ``closure``).

Checks of the ECO layout
------------------------

The project's own checks on the ECO layout in the clean build (r19):

- ``make eco1-floorplan``: 34 of 34, utilization 54.91%, SLVT 3.4%, pins, SRAMs, keep-outs, layers, chains, and the
  spare accounting: 420 spare cells, 11 used and 409 left. Without the mapping report it failed on the ECO layout
  (``spare_control_1_aoi21_0/Y drives a load``), and with the report on the released layout it failed
  (``spare_control_1_aoi21_0/Y is used but drives nothing``).
- ``make eco1-scan-shift``: 8 chains, 8,127 scan flops, lengths 54 to 1,154, every pattern out after its chain's
  length and polarity. The chains are those of release 1.0.
- ``make eco1-fourstate-rtl`` and ``make eco1-fourstate``: no unknown handshake output after reset on the patched RTL
  and on the ECO layout's netlist, whose ``SKIP_DIS`` flop has no reset pin and powers up unknown.
- ``make eco1-slvt-share``: 3.4% of 43,779 cells.

Drop, power and SLVT share
--------------------------

Sign-off's ``power`` and ``ir`` checks on the ECO layout in r19, against release 1.0 in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Power of the virus run
     - 42.332 mW
     - 42.333 mW
   * - Drop on VDD
     - 0.998% (6.99 mV at ``_2445_``)
     - 0.998% (6.99 mV at ``_2445_``)
   * - Drop on VSS
     - 0.732% (5.12 mV at the clock root)
     - 0.732% (5.12 mV at the clock root)
   * - SLVT share
     - 3.4%
     - 3.4%

The eleven spare cells switch only on register accesses and on candidates' costs, so the virus run adds 0.7 uW. The
maps ``doc/ir/ir_eco1_VDD.png`` and ``ir_eco1_VSS.png`` are drawn from the ECO sign-off's own solution
(``make -f flow/flow.mk ir_map_signoff``).

Sign-off
--------

r19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``111328d``. It rebuilt the release 1.0
layout with the DEF checksum of r17 (``d020eaca...``), built the ECO on it (``6bde706c...``, as in attempt 4), ran
every project check on both layouts and sign-off on both configurations:

.. code-block:: text

   SIGNOFF PASS cbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cbe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff passed: SIGNOFF PASS on both configurations, and check_floorplan  placed-checks  equivalence-final
   scan-shift  fourstate-rtl  fourstate-final  slvt-share  eco1-floorplan  eco1-scan-shift  eco1-fourstate-rtl
   eco1-fourstate  eco1-slvt-share

``record`` wrote the figures of both configurations to ``runs/signoff.csv`` and compared none, as a recording run
does. In the ECO's run ``rtl`` proved 8,144 of 8,144 registers' next states and 159 outputs against the patched RTL,
``equiv`` the same against the resynthesized netlist, and ``frozen`` found 0 changes in every kept item. The ECO
configuration's bench passed 12 runs on the patched RTL and 24 on its two netlists, coverage reached 100% of lines and
99.2% of branches, and mutants of the patched RTL were caught 30 of 30 and 19 of 20. The one survivor is release
1.0's (``u_nc.win_bad_q`` reset). Further draws on the patched RTL (``--seed 2`` and ``--seed 3``) passed the bars
with 28 of 30 and 17 of 20, and 27 of 30 and 18 of 20; none of the three draws put a mutant on the ECO's own logic,
and their survivors are listed in the README.

What was not run: no mutant draw reached ``skip_disable`` or the new read and cost terms, so those rest on the
testbench's directed cases and on the proofs. The testbench at three lanes was not run on the patched copy. LVS
remains the trace of metal and vias that sign-off makes for ASAP7.

Rebuild of the tag
------------------

``make signoff`` without ``--record`` from a clean checkout of the tag ``v1.1`` (commit ``f30ce9d``, run r20) took 50
minutes. It rebuilt both layouts with the same DEF checksums (``d020eaca...`` and ``6bde706c...``), every project check
passed on both, and the ``record`` check held each configuration's figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cbe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff passed: SIGNOFF PASS on both configurations, and check_floorplan  placed-checks  equivalence-final
   scan-shift  fourstate-rtl  fourstate-final  slvt-share  eco1-floorplan  eco1-scan-shift  eco1-fourstate-rtl
   eco1-fourstate  eco1-slvt-share
