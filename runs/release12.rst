release12: release 1.2, an all-layer revision in the frame of release 1.0 (r21 to r26)
=======================================================================================

Release 1.2 folds release 1.1 into ``rtl/`` and gives BIST five more data backgrounds, so that a coupling between any
two bits of one word is found (plan, section Release 1.2; interface note, section Memory BIST). It is a new layout
from the committed scripts, in the die, pins, SRAM places and grid of release 1.0. This record gives the change's
size, the BIST sequence, the faults that the bench now plants, the mutants, the layout against release 1.0, the frame
comparison, the DRC windows and the sign-off runs.

The change
----------

The ``SKIP_DIS`` register, the ``ID`` read and the disqualification of skip candidates are release 1.1's patch,
applied to ``rtl/`` as it was and with ``ID`` at 0x43424503. The BIST sequencer counts seven backgrounds and holds a
64-bit data word and a 64-bit expected word. Synthesis of the two RTLs (the release 1.1 copy of r19 and the release 1.2
RTL of r21):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 cells
     - Release 1.2 cells
   * - ``u_mbist``
     - 127
     - 550
   * - ``top`` (SRAM wrappers, whose multiplexers and comparators now see 64 distinct bits, and glue)
     - 615
     - 733
   * - four lanes
     - 10,404
     - 10,136
   * - ``u_decide``, ``u_input``, ``u_nc``, ``u_regs``, ``u_store``, synchronizers
     - 24,638
     - 24,574
   * - total
     - 35,784 (8,134 registers)
     - 35,993 (8,260 registers)

The 126 new registers are 62 more bits in each of the data and expect words and two more bits of the background
count. The units whose RTL did not change move by up to 108 cells each, which comes from synthesis alone, since
their RTL and constraints are as in release 1.1.

BIST sequence
-------------

Each background runs the six elements of March C-, ten operations a word over 256 words, so a run is 7 x 2,560 + 3 =
17,923 ``clk`` cycles. The unit bench checks every operation's address, direction, data and expected word against the
interface note and a busy time of exactly 17,923 cycles, and the top-level bench checks ``in_ready`` low for exactly
17,923 cycles. The release 1.1 sequencer fails the unit bench, with 12,800 operations never issued.

Faults
------

The SRAM model takes three kinds of coupling between two bits of one word: the victim reads the aggressor's value
(state), the aggressor's rise forces the victim to 1, and its fall forces the victim to 0. Each is planted once
between bits of equal parity and once between bits of unequal parity, in its own SRAM, with the SRAM, word and pair
drawn from ``+word_fault_seed``. Sign-off allows twelve bench runs and the bench has twelve, so each of the three
BIST runs adds a seed to its fixed faults: seeds 1, 2 and 6, which together put a drawn fault in each of the ten
SRAMs, among them an equal-parity rise in SRAM 8 and an equal-parity fall in SRAM 9.

On the release 1.1 RTL (the tag ``v1.1`` with its RTL patch) each of the three runs fails. Each finds its three
unequal-parity faults and misses its three equal-parity ones, one line for each:

.. code-block:: text

   seed 1: BIST missed the rise coupling fault, equal parity, in SRAM 1, word 0x16, aggressor bit 4, victim bit 24
           BIST missed the fall coupling fault, equal parity, in SRAM 2, word 0x78, aggressor bit 28, victim bit 40
           BIST missed the state coupling fault, equal parity, in SRAM 5, word 0xd0, aggressor bit 60, victim bit 10
   seed 2: BIST missed the state coupling fault, equal parity, in SRAM 1, word 0x89, aggressor bit 28, victim bit 34
           BIST missed the rise coupling fault, equal parity, in SRAM 8, word 0x87, aggressor bit 27, victim bit 57
           BIST missed the fall coupling fault, equal parity, in SRAM 9, word 0xb8, aggressor bit 12, victim bit 54
   seed 6: BIST missed the rise coupling fault, equal parity, in SRAM 1, word 0x50, aggressor bit 46, victim bit 52
           BIST missed the fall coupling fault, equal parity, in SRAM 3, word 0xb8, aggressor bit 22, victim bit 14
           BIST missed the state coupling fault, equal parity, in SRAM 4, word 0x34, aggressor bit 50, victim bit 52
   each:   BIST took 5087 cycles, not about 17923
           in_ready low for 5123 cycles through a BIST run, not 17923

On the release 1.2 RTL all three pass, and on both netlists from every start (sign-off ``gatesim``, r21 and r24).
Sign-off's ``faults`` check plants two faults in a copy of the project, and the bench catches both (r21):

.. code-block:: text

   PASS  faults       2 of 2 items passed, 328 s
     pass two_backgrounds: caught by bench:run/test=bist,sram_fault=stuck,...,word_fault_seed=1: BENCH FAIL (6 failures)
     pass comparator_ignores_bit: caught by bench:run/test=bist,sram_fault=stuck,...,word_fault_seed=1: BENCH FAIL (1 failures)

The drawn pairs are a sample: 18 pairs over three seeds, of 4,032 ordered pairs. The BIST unit bench covers two
pairs that only one background separates (bits 20 and 22, bits 20 and 52). An SRAM with a fixed fault takes no drawn
fault in the same run, since the bench reports by SRAM. Inverting couplings within a word, couplings between words
other than the fixed ones, read disturb, retention and active neighbourhood faults are not modelled.

Mutants
-------

The README listed survivors of further draws on release 1.1's RTL. Each now has a test that catches it or a written
proof:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``u_regs.armed_q`` held armed after an access
     - ``regs`` holds a ``STATUS`` clear high while a new error arrives, and ``resets`` holds a ``CTRL`` write's
       request high across a core reset; the mutant fails both
   * - ``u_store.empty_stream`` stuck at 0
     - the scoreboard checks a winner stream of no words, which ``errors`` reaches twice (seven reserved-kind
       Intra16x16 candidates fill the store, so candidate 0 wins with no stored beat); the mutant fails it
   * - ``u_nc.defer_valid_q`` reset (a survivor of ``--seed 3`` on the release 1.2 RTL before these tests)
     - ``resets`` sweeps a core reset over the wait for the left counts
   * - resets of ``u_store.queue_cand_q``, ``final_q``, ``intra16_q`` and the extend write of ``stored_q``
     - proved equivalent (record ``mutant-store-entries``)
   * - reset of ``u_input.rotation_q``
     - proved equivalent (record ``mutant-input-rotation``)
   * - reset terms of the lane and BIST clock gates
     - proved equivalent from every reset state (record ``mutant-gate-reset``)
   * - ``u_nc.win_bad_q`` reset stuck at 1 (the default draw)
     - proved equivalent (record ``mutant-win-bad``)
   * - ``u_mbist`` element 3 running upward (a new survivor of the default draw)
     - two fixed couplings between words, in cells that hold 0 in every background, which only the downward elements 3
       and 4 find; the mutant fails the first BIST run, and a copy with element 4 upward fails it too

The three draws on the release 1.2 RTL and bench, each from its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 30 of 30
     - 19 of 20
     - ``win_bad_q`` reset (proved)
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20, one set aside by sign-off's rule
     - ``queue_cand_q`` and ``final_q`` resets, BIST gate enable reset term, lane gate enable (proved);
       ``read_column_q`` (proved, record ``mutant-read-column``)
   * - ``--seed 3``
     - 29 of 30
     - 18 of 20, one set aside
     - ``intra16_q``, ``rotation_q``, ``stored_q`` extend (proved)

No survivor of the three draws is without a test or a proof. The proofs reason from the RTL and the interface's
rules, and each was backed by a probe over the bench's traffic. No draw took a mutant on element 4's direction, so
its test rests on the copy above.

Layout against release 1.0
--------------------------

The release 1.2 layout (r21) was made by ``make layout`` from the committed scripts, unchanged since release 1.0 but
for the synthesized netlist. Global routing ended with no overflow after four extra iterations and the detailed router
with no violation. Sign-off's timing of r21, against release 1.0's (r17 and r19):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
   * - ``func`` setup, SS
     - +32.8 ps
     - +30.0 ps (``gen_lane[0].u_lane.level_suffix[1][1]`` to ``level_sum[9]``)
   * - ``func`` hold, FF
     - +15.8 ps
     - +14.8 ps
   * - ``mbist`` setup, SS / hold, FF
     - +32.8 / +15.8 ps
     - +30.0 / +14.8 ps
   * - ``shift`` setup, SS / hold, FF
     - +627.2 / +15.8 ps
     - +655.3 / +14.8 ps
   * - BIST words into the SRAM pins, ``mbist`` setup SS / hold FF
     - n/a
     - +147.4 ps (``data_q[41]`` to bank 3 even ``wd_in[41]``) / +16.2 ps (``data_q[54]`` to above-row odd)
   * - SRAM outputs into the fail bits, ``mbist`` setup SS
     - n/a
     - +109.1 ps (the fail bits' worst hold, +21.9 ps, is on their scan input)
   * - utilization after global placement / after layout
     - 53.21% / 55% (13,460 um2)
     - 53.49% / 56% (13,618 um2)
   * - SLVT share of instances after layout
     - 3.4%
     - 6.3%
   * - scan chains on ``clk`` / ``reg_clk``
     - 1,153 to 1,154 / 54
     - 1,171 to 1,172 / 54
   * - static drop VDD / VSS, virus power
     - 1.00% / 0.73% at 42.33 mW
     - 1.05% / 0.80% at 43.13 mW
   * - decision latency, cycles a macroblock
     - 13, 210
     - 13, 210

Every new register is on a chain: the 128 flops of the BIST words on chains 1 to 6 and ``u_regs.skip_disable`` on
chain 3. The seven ``clk`` chains differ by one flop. Chain 7 keeps the 54 flops of ``reg_clk`` alone, as in release
1.0, because a chain keeps to one clock and the design has no lockup latch.

Setup lost 2.8 ps and hold 1.0 ps, both under the 10 ps that would call for a trace. The worst setup path is the
same lane path as in release 1.0, whose logic did not change, and the worst hold is a BIST data word into the
above-row SRAM's write data. The flow's timer passes no clock through the BIST clock gate once ``mbist`` holds the
BIST select, so the BIST rows come from sign-off's own per-end tables, read by ``scripts/bist_slack.py``.

The SLVT cells went from 3,259 to 6,426. Repair's buffers hold 4,045 of them (2,189 in release 1.0), the lanes 1,498
(702) and the decision unit 542 (188), and the BIST sequencer 12. The placement differs throughout with the larger
netlist, and repair met the same lane and cost paths with more SLVT swaps. We did not trace it further, since the share
stays far under the 35% limit. The drop rose by 0.05 points (VDD) with 0.8 mW more
power on the virus run.

Frame of release 1.0 (r22)
--------------------------

``make frame`` cloned the tag ``v1.0`` into ``build/release10/src`` and ran its ``make views`` there. The rebuilt
release 1.0 DEF has r17's checksum (sha256 ``d020eaca5c4d2f6c...``). Sign-off's frozen check of the r21 layout
against it (``signoff/cbe_frame.toml``, ``--only frozen``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 161 s
     ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
     layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes

Its figures count the respin itself: 4,878 cells added, 3,664 removed, 25,176 resized, 40,104 moved and 48,330 nets
routed again, none of which the frame table limits. ``scripts/compare_frame.py`` then compared the rest of the frame:

.. code-block:: text

   PASS sram u_nc.u_sram_above_even.u_ram: ('FIXED', 24400, 36816, 'FN') against ('FIXED', 24400, 36816, 'FN')
   ... the same for the other nine SRAMs
   PASS special wiring: 89390 lines against 89390, 0 differ
   PASS abstract: 90585 bytes against 90585, identical
   frame: 10 SRAMs, 0 differences

The script was seen to fail on a DEF with one SRAM moved by 1 nm, on one grid line changed, on a LEF with one byte
added, and on a DEF with no components. The abstract of release 1.2 is therefore release 1.0's, byte for byte, and
``make views`` on the r21 build read back every view (34 checks passed).

Sign-off from a clean checkout (r24)
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``2937602`` took 34 minutes. It synthesized the
RTL again and rebuilt every stage, with the DEF checksum of r21 (sha256 ``1a7d1df61de6757a...``), and every project
check passed:

.. code-block:: text

   PASS scan_shift: 8 chains, 8254 scan flops, lengths 54 to 1172, every pattern out after its chain's length and polarity
   PASS fourstate (rtl): no unknown handshake output after reset, 348 clk and 62 reg_clk edges
   PASS slvt_share: 6.3% of 44993 cells are SLVT (LVT 3261, RVT 38896; 65004 physical and 10 other instances not counted), limit 35.0%
   PASS  slack        54 of 54 items passed, 430 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1485 s
   PASS  faults       2 of 2 items passed, 120 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff passed: SIGNOFF PASS, and check_floorplan  placed-checks  equivalence-final  scan-shift  fourstate-rtl  fourstate-final  slvt-share

Its figures equal r21's in every row of the layout table above: setup +30.0 ps and hold +14.8 ps in ``func`` and
``mbist``, +655.3 ps and +14.8 ps in ``shift``, drop 1.05% and 0.80% at 43.13 mW, decision 13 cycles, 210 cycles a
macroblock. Sign-off counted 35,983 cells after synthesis (8,260 registers) and 44,993 placed, 55.6% of the core
after layout. Coverage is 99.7% of lines and 98.7% of branches, and the default mutant draw caught 30 of 30 and 19 of
20 (one proved equivalent by sign-off in each). The drop maps ``doc/ir/ir_r24_*.png`` are drawn from this run's own
solution.

What failed and what followed
-----------------------------

- Sign-off accepts at most twelve bench runs, and the bench had twelve (``design``: ``15 runs (at most 12)``). The
  drawn couplings therefore joined the three BIST runs, each with a seed, in place of three runs of their own.
- The default mutant draw on the new RTL left ``u_mbist`` running element 3 upward, since no modelled fault depended
  on its direction. The fixed rise and fall couplings between words (section Mutants) catch it, and a copy with
  element 4 upward, which passed every run before, now fails too.
- A timing script on the hand-off views found no path from the BIST registers in ``mbist``. The flow's timer passes no
  clock through a clock gate whose enable is held at 1, and ``mbist`` holds the BIST gate open through the select.
  Sign-off times those registers itself, so the BIST figures come from its per-end tables.
- The first ``make frame`` stopped in sign-off's frozen check with ``OSError: [Errno 28] No space left on device``
  while it read the start netlist, because old build folders filled the disk. They were removed and the run passed.

Release run (r25)
-----------------

``signoff run signoff/cbe.toml --release`` on the r24 layout, in the same checkout, took 44 minutes, with the locked
limits compared and the pending list empty:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2410 s
   PASS  faults       2 of 2 items passed, 187 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

DRC windows (r23)
-----------------

Sign-off's ``drc`` runs the flow's deck on 60 of the die's 297 windows (a 33 x 9 grid of 9.82 x 9.0 um), and
``--seed`` draws others. The r21 layout, which r24 rebuilt with the same DEF, has standard-cell rows in 222 windows
(``scripts/drc_windows.py --def``, from the DEF's ``ROW`` statements); the other 75 lie over the SRAMs, which have no
layout but their pins, or over their blocked gaps.

We first read the draws of seeds 1 to 110 and of the default without running the deck: each run was stopped once its
windows were cut, and ``scripts/drc_windows.py`` placed each cut GDS on the grid. From those we chose, by greedy cover
of the row windows, seeds 38, 60, 41, 69, 54, 40, 10, 95, 36, 7, 13, 39, 46, 49, 51, 98 and 99, and ran each in full
(``signoff run signoff/cbe.toml --only drc --seed N -j 3``, its own ``--out``, the r21 layout).
All seventeen full runs passed ``drc`` 3 of 3 with no marker outside the rules that stock blocks break (0
violations, 42,092 to 46,347 stock markers a run, 20 to 30 minutes each). Together with the default draw of r24 they
cover 219 of the 222 row windows and 228 of the 297 windows (``scripts/drc_windows.py``, column and row from the
south-west corner):

.. code-block:: text

   union: 228 of 297 windows
   windows holding standard-cell rows: 222
   never drawn, holding rows: 3: 29,5 30,5 31,0
   never drawn, no row: 66: 3,4 3,5 3,6 3,7 3,8 7,4 7,5 7,6 7,7 7,8 8,5 8,6 8,7 8,8 9,5 9,6 9,7 9,8 13,4 13,5 13,6
       13,7 13,8 14,4 14,5 14,6 14,8 15,4 15,5 15,6 15,7 19,4 19,5 19,6 19,7 19,8 20,5 20,6 20,7 21,4 21,5 21,6 21,8
       25,5 25,6 25,7 25,8 26,4 26,5 26,6 26,7 26,8 27,4 27,5 27,6 27,7 27,8 31,4 31,5 31,6 31,8 32,4 32,5 32,6 32,7
       32,8

The three row windows left are (29,5) and (30,5), in the channel between bank 3's two SRAMs, and (31,0) on the south
edge below bank 3. None of them falls in any of the 111 draws that we read (the default and seeds 1 to 110), where
a window drawn at random would almost surely have come up, so the draw appears not to take them and no further seed
was run for them. Their neighbours (29,6), (30,4), (30,0) and (32,0) were drawn and are clean. The 66 windows without
rows that were never drawn lie over the SRAMs, which have no layout in the GDS beyond their pins, or over the blocked
gaps beside them.

Rebuild of the tag (r26)
------------------------

``make signoff`` from a clean clone of the tag ``v1.2`` (``b273cc1``) took 29 minutes. It rebuilt the layout with the
DEF checksum of r21 and r24 (sha256 ``1a7d1df61de6757a...``), every project check passed, and sign-off compared the
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff passed: SIGNOFF PASS, and check_floorplan  placed-checks  equivalence-final  scan-shift  fourstate-rtl  fourstate-final  slvt-share
