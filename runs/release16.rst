release16: release 1.6, scan capture and test hand-off (r63 to r75)
===================================================================

Release 1.6 closes the block's test hand-off on both layouts with release 1.5's RTL (plan, section Release 1.6,
scan capture and test hand-off). It adds the mode ``capture`` to the four sign-off configurations, writes the chains
and the protocol as views, runs patterns serially through each final netlist in both simulators, and measures the
stuck-at coverage of each. The flow's reset false path was narrowed, which moved both layouts, so both were signed
off again at both grades. This record gives the protocol as run, the capture slack, the scan test, the coverage by
class, the six findings of the job with their runs, the moved layouts beside release 1.5's, and what failed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - r63
     - sign-off's timing checks with ``capture`` at 1.2 GHz on release 1.5's two layouts (DEF ``f594b82f...`` and
       ``73fc64eb...``), before any layout change
   * - r64
     - both layouts built with the narrowed reset false path (commit ``98974bb``), and ``make reset_timing`` on them
       and on release 1.5's full-size layout
   * - r65
     - virus and typical power of r64's derivative against release 1.5's goals
   * - r66
     - full sign-off of ``cbe_1200`` and ``cbe_compact_1200`` on r64's layouts
   * - r67
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``e483c19``
   * - r68
     - the scan views and the scan test on both final netlists at both grades, in both simulators, with its failing
       cases
   * - r69
     - stuck-at fault simulation and test generation, the three attempts, and the sample of faulty netlists
   * - r70
     - ``make views`` and ``make compact-views`` on r64's layouts, with the read-back, and the views before and after
       the clock gate fix
   * - r71
     - DRC windows of both moved layouts
   * - r72 to r75
     - the release runs at the tag (section Release runs)

Test protocol as run
--------------------

The scan test (``scripts/scan_capture.sh``, ``tests/scan/scan_capture_tb.sv``) runs the plan's protocol on a final
netlist. ``test_mode`` is high throughout and both resets stay high. Each pattern is shifted in through all eight
chains at 10 ns (1,172 cycles, with padding first on the shorter chains), ``test_scan_en`` falls, the primary inputs
are applied, and after a dead cycle of 10 ns the outputs are strobed. ``clk`` then pulses twice one core period apart
(888.8 or 833.3 ps), ``reg_clk`` pulses once 5.8 ns later, and after a second dead cycle the chains are shifted out.
The states come from a pattern file of the format that the fault simulator writes, or are drawn at random.

Each unload is compared with a parallel-loaded copy of the same netlist. The kit's flop keeps its state in a
primitive that the simulator cannot deposit into, so the copy takes each chain flop's scan input from a port of its
own, loads every state in one edge with the scan enable high, and then runs the same capture. The copy's SRAMs read
as unknown. Bits that the four-state copy leaves unknown are masked, in both simulators, and the unload is also
compared with the pattern file's known bits. An assertion fails any pattern in whose capture either reset pin is
low.

Capture timing
--------------

``capture`` differs from ``func`` only in the reset selection, which its case analysis holds constant, so it adds no
path. On release 1.5's layouts (r63) every setup, hold and output slack of ``capture`` at SS, TT and FF equalled
``func``'s, and the crossings, exceptions, constraint and clock checks passed with the new mode. The flow therefore
needed no repair step for ``capture``, and none was added.

.. list-table:: Worst slack in ps of ``capture`` against ``func``, release 1.6's layouts (sign-off ``slack``, r67)
   :header-rows: 1

   * - Layout and grade
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - ``func`` setup SS, hold FF
   * - full-size, 1.125 GHz
     - +67.1
     - +209.6
     - +284.1
     - +21.4
     - +17.3
     - +6.7
     - +67.1, +6.7
   * - full-size, 1.2 GHz
     - +11.6
     - +154.1
     - +228.6
     - +21.4
     - +17.3
     - +6.7
     - +11.6, +6.7
   * - derivative, 1.125 GHz
     - +73.5
     - +205.8
     - +269.9
     - +19.2
     - +13.9
     - +6.4
     - +73.5, +6.4
   * - derivative, 1.2 GHz
     - +18.0
     - +150.3
     - +214.4
     - +19.2
     - +13.9
     - +6.4
     - +18.0, +6.4

Every figure of ``capture`` equals ``func``'s, and so do the worst paths. At 1.2 GHz the worst setup path of both
layouts runs from a south input to the input register (``in_blk[2]`` to ``u_input.port_q[69]`` on the full-size
layout, ``in_blk[0]`` to the same register on the derivative), that is the port class, and the worst hold path ends
on a scan input pin of the input register or the store's buffer (``u_input.skid_q[201]`` to
``u_store.buffer_q[339]/SI`` at SS). The worst hold at FF ends on an SRAM wrapper's fail bit on the full-size layout
and on the store's buffer on the derivative. Sign-off's ``crossings``, ``exceptions``, ``constrained`` and ``sdc``
checks passed with the new mode in all four configurations. The recorded exception figures rose from 12 exceptions
over 327 endpoints to 14 over 431 with the new mode, which ``record`` compares from now on.

Scan views and scan test
------------------------

``make views`` and ``make compact-views`` write ``cbe.scan_chains`` and ``cbe_1125.stil`` and ``cbe_1200.stil`` (and
the derivative's ``cbe_compact*``) from the final netlist with ``scripts/scan_views.tcl``, and
``scripts/scan_views_check.py`` reads them back against a trace of the netlist of its own (``scripts/scan_netlist.py``).
On both layouts every one of the 8,254 scan flops stands on exactly one chain, the chains hold 1,171 or 1,172 flops
(chains 0 to 6, ``clk``) and 54 (chain 7, ``reg_clk``), and the STIL's scan cells, lengths, ports and capture periods
agree with the chain file and the grade table (r68, and in every run of ``make signoff``). The read-back failed on a
chain file with one parity flipped ("in_parity differs at position 500"), one with a cell dropped, one with a cell
line out of order, and a STIL with a period of 833 ps for the 1.2 GHz grade.

.. list-table:: Scan test of the final netlists, 64 patterns on all eight chains (r68)
   :header-rows: 1

   * - Layout and grade
     - Four-state
     - Verilator
     - Bits compared
     - Changed by capture
     - Masked (unknown)
   * - full-size, 1.2 GHz
     - pass, 22 s
     - pass, 263 s to build and 20 s to run
     - 521,596
     - 116,831
     - 6,660
   * - full-size, 1.125 GHz
     - pass, 23 s
     - pass
     - 521,596
     - 116,831
     - 6,660
   * - derivative, 1.2 GHz
     - pass, 24 s
     - pass
     - 521,482
     - 117,832
     - 6,774
   * - derivative, 1.125 GHz
     - pass, 25 s
     - pass
     - 521,482
     - 117,832
     - 6,774

Every unload and every strobed output matched the parallel-loaded copy, and, with the fault simulator's first 64
patterns, the pattern file's known bits too (521,748 bits on the full-size layout and 520,985 on the derivative, 0
mismatches in either simulator). The runs at the two grades are the same bit for bit, since the simulation has no
delays and the period only spaces the pulses.

- With two flops of chain 2 swapped in the chain file (``--swap 2:100:200``, ``make scan-capture-fails``), the test
  failed in both simulators: 79 mismatches on chain 2 and 33 on chain 3 through capture, 51 of 64 patterns failing,
  first line "MISMATCH pattern 0 chain 2 position 200: serial 1, reference 0".
- With ``rst_n`` pulled low in the capture of pattern 5, the reset assertion fired ("reset low in the capture of
  pattern 5: rst_n 0, reg_rst_n 1") and the run failed, though every unload matched, since both copies reset alike.
- The Verilator run does not use the kit's flop and clock-gate models: with them the shift came out scrambled in
  Verilator (about half the bits of chains 0 to 6 wrong), and the cause was not found. It uses two-state models of
  the bench's own (``tests/scan/scan_cells.v``) with the kit's combinational models. The four-state run uses the
  kit's models throughout.

Stuck-at coverage
-----------------

``scripts/stuck_at.py`` (with ``scripts/stuck_at_engine.cpp``) collapses the faults of every cell pin of a final
netlist, classes the untestable ones by structural rules, and runs random patterns and then SAT-generated tests for
the faults that they miss. It follows the protocol's capture (outputs strobed, ``clk``, ``clk``, ``reg_clk``) in
three values, 64 patterns a machine word, and takes a fault as detected only where the good and the faulty value are
both known and differ. Faults whose effect only turns a known value unknown are counted apart as possibly detected,
and in no figure. A fault that the SAT solver shows no pattern can detect under the protocol is counted as proven
untestable, and stays among the testable faults in the target's figure, since no structural rule classes it.

.. list-table:: Stuck-at faults by class, random patterns then 1,800 s of SAT-generated tests on four jobs (r69)
   :header-rows: 1

   * - Class
     - Full-size layout
     - Derivative
   * - Faults on cell pins
     - 352,606
     - 351,026
   * - Collapsed
     - 263,854
     - 263,540
   * - Detected by a pattern
     - 155,992
     - 155,919
   * - Detected by the chain test
     - 59,601
     - 59,483
   * - Tied
     - 1,234
     - 1,234
   * - Unused
     - 1,454
     - 1,446
   * - Synchronizers
     - 32
     - 30
   * - Behind the SRAMs
     - 16,688
     - 16,612
   * - Blocked by the test controls
     - 2,492
     - 2,483
   * - Proven untestable by the test generator
     - 24,395
     - 23,713
   * - Not detected
     - 1,966
     - 2,620
   * - Testable coverage (target 98%)
     - 89.10%
     - 89.11%
   * - Testable coverage without the proven untestable faults
     - 99.10%
     - 98.80%
   * - Coverage of every collapsed fault
     - 81.71%
     - 81.73%
   * - Patterns
     - 5,954
     - 5,928

The target is missed on the plan's definition. Three attempts were made:

1. Random patterns only (65,536 applied, only those that detect new faults kept): 85.60% on release 1.5's
   derivative, and 85.69% and 85.62% on release 1.6's layouts.
2. The same, then SAT-generated tests for the faults left, 1,800 s on four jobs with 8,000 conflicts a fault, on
   release 1.5's layouts: 89.09% on both, with 24,515 and 23,714 faults proven untestable and 1,907 and 2,669 left.
3. The same on release 1.6's layouts (the table above): 89.10% and 89.11%. ``make signoff`` runs the generator for
   600 s on four jobs (r67), which gives a little less.

What limits the figure is the proven untestable faults, which no generator can detect under the protocol: with them
out, both layouts pass 98%. Most of them lie on the hold paths of registers behind clock gates: synthesis keeps a
load-enable multiplexer in front of such a register (an AO32, OA332 or similar cell, often with two pins on one net),
and with the gate's test enable low in capture that path is used only when the gate is closed, so no capture sees
it. On the full-size layout 11,177 of the 24,395 lie on a cell input that shares its net with another input of the
same cell, and 2,055 in the SRAM wrappers' comparators behind the unknown read data. About 20,600 were proven by a
one-frame check and the rest by the full three-frame check. Counting them untestable needs a rule that the plan does
not give, so ``make stuck-at-target`` fails and the miss stays listed. Random patterns alone stall at 85.7% on both
release 1.6 layouts, and observing after one ``clk`` pulse in place of two made no difference there, so the
two-pulse capture is not the limit. 2,412 and 2,854 faults were given up at the conflict limit and 228 and 226
faults of the clock network were not tried.

The fault simulator was checked three ways:

- Its good-machine responses agree with the simulator's: the first 64 kept patterns' known unload bits matched the
  scan test's serial and parallel runs of each final netlist in both simulators, and the sample runs below found 0
  of 531,406 and 531,217 known bits different on the full-size layout and 0 of 265,440 on the derivative.
- ``make stuck-at-sample`` writes each faulty netlist of a seeded sample (the pin cut from its net and tied to the
  stuck value), runs it through the capture in the four-state simulator with the kept patterns, and compares it with
  the fault-free run. On release 1.6's netlists every fault of two full-size samples of 20 (seeds 5 and 21; the second
  holds 10 detected, 6 proven untestable, 3 behind the SRAMs and 1 not detected, over 64 patterns) and all 10 of the
  derivative's sample (32 patterns) agreed.
  An earlier version of the check, on release 1.5's full-size netlist, disagreed on 2 of 20. It loaded the states by
  forcing and releasing the scan input pins, and the simulator kept a released pin at its forced value until its
  driver changed, which broke the runs of scan-enable pins stuck at 1. It now loads them through a multiplexer on
  each scan input, fed from a port of its own. The other fault was one that the fault simulator counts as not
  detected but possibly detected, which the simulator may show as a difference, since its SRAMs keep data from
  earlier patterns. Given a fault list in which 200 faults not detected were relabelled detected, the check failed
  ("gen_lane[0].u_lane._2886_/A1 stuck-at-0 | detected | 0 | 0 | NO"). The samples are small (20, 20 and 10
  faults, 6 of them proven untestable), far below the review's 500.
- It stops on a bad input: a netlist with a cell of no Liberty view ("cells without a Liberty description:
  NAND2x9_ASAP7_75t_R", and the placed netlist before its tap cells were taken out), a pattern file with one expected
  unload bit flipped ("expected response differs at character 3674"), and a chain file with two flops swapped
  ("does not match the chains traced in the netlist").

Findings of the job
-------------------

1. Reset false path of the flow. ``constraints/cbe_flow.sdc`` took every setup path from ``rst_n`` and ``reg_rst_n``
   out, the first stages of the three synchronizers included. It now names the endpoints of the bypass only, found
   by query, so the first stages keep the functional bound of one core period. ``make reset-timing`` (the flow's own
   timer on the final database with the flow's constraints) fails on release 1.5's full-size layout with "no setup
   check from rst_n to u_rst_sync.meta_q" and the same for both ``reg_rst_n`` stages, and passes on r64 with 391.0,
   366.1 and 370.6 ps of slack. The timing-driven placer sees the new paths, so both layouts diverge from the first
   global placement on (stage 3_3 is the first whose database differs), and both are release 1.6's.
2. Deferred positions of the nC resolver. The RTL's seven entries are right and the plan was wrong (record
   ``nc-deferred``). The plan now separates the blocks with an outside neighbour from those that can reach the
   resolver before the outside counts.
3. Untimed gated registers in the views. OpenSTA drops the kit gate's unconditioned ``CLK`` to ``GCLK`` arc once a
   conditional arc between the same pins is true, and the kit's conditional arcs carry the falling edge only. A gate
   whose enable or test enable a constant holds at 1 then passes no rising edge, so 227 registers and SRAMs in
   ``mbist`` (behind BIST's gate and the nC resolver's outside gate) and 7,512 in ``shift`` had no setup check when
   the views were read with OpenSTA. The cause is OpenSTA's, shown on a netlist of one gate and one flop, and on a
   hand-written library where the same gate with a conditional arc for both edges keeps its rising edge. The
   constraint views now set such gates' enable pins to unknown, which keeps the arc, and the read-back fails on any
   register without a setup check. It failed on the old views ("227 registers without a setup check at grade 1125")
   and passes on the new ones, with 0 untimed registers in every mode at both grades (r70).
4. Clock buffers of the derivative. The 83 extra buffers of release 1.5's derivative are the tree builder's smaller
   leaf clusters (record ``clock-buffers``). On release 1.6's layouts the relation turns round: 591 on the full-size
   layout and 548 on the derivative, with 406 and 354 leaves of 20.3 and 23.3 registers, so the cluster size is a
   property of each tree build and not of the outline.
5. DRC windows. ``scripts/drc_windows.py`` now places each drawn window on the grid window that meets most of its
   shapes, and rejects a file that no window clearly holds. It failed on seed 26 as it ran before ("window45.gds and
   window40.gds fall on window (10, 3)") and on three made-up bad inputs, and places seed 26's 47 windows apart now
   (record ``drc-coverage``). Both moved layouts' windows were drawn again (section DRC windows).
6. Deferred case of the decide unit bench. The bench now predicts each wait from the beat times and checks the
   deferred port exactly, a position that waits twice in a disqualified candidate included (record ``nc-deferred``).

Moved layouts
-------------

Both layouts diverge from release 1.5's at the first global placement. Every figure is sign-off's from r67 unless
the row names another run; release 1.4's and 1.5's are from r45 and r58.

.. list-table:: Release 1.6's layouts beside release 1.4's and 1.5's
   :header-rows: 1

   * - Figure
     - Full-size, release 1.4
     - Full-size, release 1.6
     - Derivative, release 1.5
     - Derivative, release 1.6
   * - DEF sha256
     - ``f594b82f391643ee...``
     - ``44c4d3cf7f094e0e...``
     - ``73fc64ebf63761e1...``
     - ``bc49c4f2e2d74a45...``
   * - Virus power, 1.125 and 1.2 GHz (goals of the derivative: 35.87 and 37.99 mW)
     - 35.87, 37.99 mW
     - 35.91, 38.03 mW
     - 35.74, 37.85 mW
     - 35.60, 37.71 mW
   * - Typical power, 1.125 and 1.2 GHz (goals of the derivative: 15.90 and 17.42 mW)
     - 15.90, 17.42 mW
     - 15.91, 17.43 mW (r74)
     - 15.85, 17.36 mW
     - 15.82, 17.32 mW (r65)
   * - Setup at SS, ``func``, 1.125 and 1.2 GHz
     - +70.7, +15.2 ps
     - +67.1, +11.6 ps
     - +72.7, +17.2 ps
     - +73.5, +18.0 ps
   * - Setup at SS, ``shift``, 1.125 and 1.2 GHz
     - +651.9, +596.4 ps
     - +646.8, +591.3 ps
     - +612.2, +556.7 ps
     - +666.2, +610.7 ps
   * - Hold at FF and SS, every mode
     - +4.8, +11.5 ps
     - +6.7, +21.4 ps
     - +7.8, +22.1 ps
     - +6.4, +19.2 ps
   * - Static drop VDD and VSS, 1.125 GHz
     - 0.91%, 0.78%
     - 0.91%, 0.70%
     - 1.04%, 0.95%
     - 0.94%, 0.92%
   * - Static drop VDD and VSS, 1.2 GHz
     - 0.96%, 0.83%
     - 0.97%, 0.74%
     - 1.10%, 1.01%
     - 1.00%, 0.97%
   * - Utilization placed, final
     - 53.68%, 55.02%
     - 53.71%, 54.87%
     - 67.73%, 69.16%
     - 67.75%, 69.09%
   * - SLVT share
     - 3.9%
     - 4.0%
     - 4.7%
     - 6.8%
   * - Wire
     - 383,487 um
     - 387,059 um
     - 360,053 um
     - 357,596 um
   * - Clock buffers
     - 515
     - 591
     - 598
     - 548

The derivative's SLVT share passed release 1.3's 5.1%, so it was traced by step with ``scripts/vt_trace.py``: 4.2%
after synthesis, 4.8% after placement, 5.3% after the repair behind the clock tree, and 6.7% after the repair at
global routing, which added 628 SLVT cells (337 of them in ``u_decide``); power recovery found nothing to give back,
and the BIST pass added 55. The full-size layout's virus power rose by 0.04 mW at both grades, within its goals,
while the derivative's fell by 0.14 mW and keeps 0.27 and 0.28 mW under its goals. Every project check passed on
both layouts in r67, among them the floorplan checks (35 of 35 each), scan shift, the four-state runs, the netlist
proofs, ``make reset-timing``, the scan views, the stuck-at run and the scan test.

DRC windows
-----------

Both layouts moved, so their DRC windows were drawn again (r71). Sign-off's ``drc`` runs the deck on 60 of the
full-size layout's 297 windows and on 47 of the derivative's 232, and ``--seed`` draws others. ``scripts/drc_windows.py``
counts 222 and 157 windows that hold standard-cell rows, as on releases 1.4 and 1.5.

Seeds were probed first: each probe ran ``signoff run signoff/cbe.toml --only drc --seed N -j 1`` (or
``signoff/cbe_compact.toml``) with ``-D results=`` set to the layout's results folder and its own ``--out``, and was
stopped once its windows were cut, which ``scripts/drc_windows.py`` then placed. There were 48 probes on the
full-size layout (seeds 0 to 13, 355, 358 and 360 to 373, and 18 seeds that had drawn rare windows on release 1.4's
layout) and 107 on the derivative (seeds 1 to 107). Every probe placed cleanly, and each full run drew exactly the
windows of its own probe. The default draw and the probes reached 221 of the full-size layout's 222 row windows and
all 157 of the derivative's. Seed 372 drew (29,6), its first draw on any layout, and seeds 7, 355 and 358 drew (29,5).
The full-size layout's (32,2), at the east edge with 282 cells, was drawn by none of the 49 draws.

The covering seeds were then run in full, each with ``-j 2`` and its own ``--out``. Every full run passed ``drc`` 3 of
3 with no marker outside the 14 rules that stock blocks break (41,573 to 46,546 markers on the full-size layout and
36,430 to 40,720 on the derivative).

.. list-table:: DRC windows of release 1.6's layouts (r71)
   :header-rows: 1

   * - Layout
     - Draws run in full, each passing ``drc`` 3 of 3
     - Row windows drawn in full runs
     - All windows drawn in full runs
   * - Full-size (``44c4d3cf...``)
     - default and seeds 372, 7, 11, 38, 119, 364, 51, 348, 365, 69, 9, 13, 123, 361 and 146
     - 221 of 222
     - 236 of 297
   * - Derivative (``bc49c4f2...``)
     - default and seeds 34, 6, 36, 52, 93, 101, 59, 78, 85, 7, 75, 4 and 97
     - 157 of 157
     - 171 of 232

The full-size layout's (32,2), at the east edge with 282 cells, is the one row window left undrawn.

A full disk stopped three full runs (errno 28), and a kill meant for another run stopped one of their reruns. All
were run again and passed, and only the reruns are counted.

Release runs
------------

The tag ``v1.6`` stands on the commit that first holds this record. The release runs at the tag (``make signoff
SIGNOFF_FLAGS=--release`` in a clone without tags, ``make frame``, ``make compact-views``, ``make typical``, ``make
compact-typical`` and ``.ci/run`` with an empty ``HOME``) are recorded in the README, section Releases and their
tags, with their results. In short: r72 gave SIGNOFF PASS with 30 checks passed for all four configurations,
rebuilt both DEF files with r67's checksums and passed every project check; r73 passed ``make frame`` (frozen 8 of
8, SRAM places, special wiring and abstract identical, the derivative's pins 8 of 8) and wrote and read back both
layouts' views; r74 measured the typical power of both layouts within their goals; r75 passed ``.ci/run``.

What failed or went unchecked
-----------------------------

- The first ``make signoff SIGNOFF_FLAGS=--record`` (from ``e483c19``) failed: the disk filled while it ran, since
  the sample runs of the fault simulator's check each left a simulator build of about 300 MB, and power, drop, DRC,
  mutants and coverage of the full-size layout's sign-off stopped on errno 28. The same run also showed that the
  netlist proofs of the two layouts, which ran side by side, share one folder, so the derivative's proof failed. The
  checks now run in turn, the sample check removes each build once read, and r67 is the run that followed.
- ``make stuck-at-target`` fails on both layouts (section Stuck-at coverage). It stays, as a listed miss.
- The scan test's Verilator run does not use the kit's flop and clock-gate models (section Scan views and scan test).
- The fault simulator's samples are small, and an earlier version of the check disagreed on two faults (section
  Stuck-at coverage).
- Not done: transition faults of the at-speed capture, a fault simulation of BIST over the SRAM wrappers, patterns
  that pulse the resets, a BIST procedure in STIL, timing of the scan enable's tree, and the power and drop of
  capture with random loaded states (review D1, D2, D5, D7, D12, D13).
- The full-size layout's virus power rose by 0.04 mW against release 1.4's at both grades (35.91 and 38.03 mW), well
  within its goals, while the derivative's fell.
- The full-size layout's DRC window (32,2) was drawn by none of 49 draws (section DRC windows).
