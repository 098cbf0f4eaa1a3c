release17: release 1.7, ERR_KIND on in_qp above 51 and the resolver's deferred-slot assertion (r76 to r91)
==========================================================================================================

Release 1.7 mends two defects of release 1.6's RTL, seen at both lane counts and both grades, and lays both layouts
out again with the mend. The interface note's ``ERR_KIND`` row disqualifies a candidate whose ``in_qp`` is above 51,
but the input stage judged the error by ``in_kind`` alone. Such a candidate was scored as legal with a lambda of zero
(the table reads zero past entry 51), so it could win on its distortion, and ``STATUS`` bit 3 stayed clear. The
second defect was in an assertion only: a disqualified candidate's out-of-order block can wait for an outside count
at a position that keeps no deferred entry, and ``defer_has_slot`` stopped the simulation on that specified input.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - r76
     - both layouts built with the mended RTL and release 1.6's flow; the full-size flow stopped at the port check
       after global routing
   * - r77
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``55c30bd``
   * - r78
     - ``make typical``, ``make compact-typical`` and ``make frame`` on r77's layouts (the same DEF files, rebuilt in
       the working tree)
   * - r79
     - ``.ci/run`` with an empty ``HOME`` in a clone without tags
   * - r80
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clone of the tag ``v1.7`` without tags
   * - r81
     - ``make scan-capture-fails``, ``make compact-views`` and ``make stuck-at-sample`` in r77's clone
   * - r82
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``88db151`` without tags
   * - r83
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``2740f34`` without tags, at a deeper path
   * - r84
     - probes of the locked bench's null-handle stop (section CI run of 2740f34)
   * - r85
     - stuck-at coverage of r77's netlists with 1,800 s of test generation
   * - r86
     - ``make stuck-at-sample`` and ``make scan-capture-fails`` on the derivative's netlist in r77's clone
   * - r87
     - sign-off's ``drc`` with further seeds on r77's layouts
   * - r88
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``9a19c80`` without tags: passed in 975 s
   * - r89
     - the lost short circuit in sign-off's coverage build found and reproduced (section CI run of a525f93)
   * - r90
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``3bdf207`` without tags at ``/var/cache/cbe-ci89``: passed in
       979 s, with ``cbe_1200``'s coverage OPEN under the pending row and the stand-in check passing
   * - r91
     - ``signoff run signoff/cbe.toml --release`` on r80's layouts with the pending row committed in r80's clone:
       SIGNOFF PASS, 30 passed

RTL mend
--------

``rtl/cbe_input.sv`` now sets ``kind_error`` on a candidate's first beat for ``in_qp`` above 51 too, beside kind 3
and a skip in an I slice. The rest of the error path is unchanged, so the candidate is counted as coded and its first
beat is expected at ``in_blk`` 1. An Intra16x16 candidate with such a QP that starts at block 0 is therefore also out
of order, and ``STATUS`` reads 0x109. No other unit judges the kind or the QP: every later unit takes the kind that
the input stage passes on, and a disqualified candidate's cost is forced to 2^34-1 whatever the lambda table reads.

The antecedent of ``defer_has_slot`` in ``rtl/cbe_nc.sv`` is now qualified by ``!block.bad``. The hardware was
already right for that input: a block that waits with no entry is never resolved, and a candidate that ends
disqualified drops its entries at its last block, so the length it would have had is never used. The other
assertions of ``cbe_nc``, ``cbe_decide``, ``cbe_store``, ``cbe_lane`` and ``cbe_input`` were read for the same
assumption of legal order on a disqualified candidate, and none makes it. A probe that was not committed (six seeds
of 200 macroblocks with every error kind, at four and three lanes in both simulators) fired no assertion.

The reference model (``model/cbe_model.py``) flags the same error and counts the candidate as coded, and no longer
raises its unknown-state error for a QP above 51. The proof against release 1.3's RTL (``make
equivalence-release13``) applies the same mend to that RTL first (``tests/equivalence/release13_mends.patch``). With
it the three jobs prove equal with 8,278 registers paired; without it the proof of the gated designs stops with
unmatched registers, and the target fails.

Tests
-----

The top-level testbench is the locked one, so the new cases went into unit benches and the model's tests. Each
failed on release 1.6's RTL (or model) and passes on release 1.7's, in both simulators.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - Release 1.6
     - Release 1.7
   * - ``test_qp_above_51_is_a_kind_error`` (model)
     - ``ERR_KIND`` on in_qp 52, 63 (coded) and 55 (Intra16x16, also ``ERR_ORDER``), cost 2^34-1, the legal
       candidate wins
     - fails, ``assert 0 == 8``
     - passes
   * - input bench ``+test=qp``, four and three lanes
     - in_qp 52 to 63 on coded, Intra16x16 and skip first beats beside legal ones at 51 and 0; each beat's error
       pulse, disqualification, coded count; 12 ``ERR_KIND`` and 5 ``ERR_ORDER`` pulses
     - fails, ``beat_bad 0, expected 1``
     - passes
   * - block bench ``qp_coded``, ``qp_intra16``, ``qp_flag``
     - the defect's input: candidate 0 wins with ``dec_bits`` 10 and ``dec_cost`` 5000, its 104 words, ``STATUS``
       0x108 (0x109 for Intra16x16); and the flag where the legal candidate wins anyway
     - fails, ``cand 1 bits 86 cost 1``, and ``STATUS`` 0x100
     - passes
   * - block bench ``order_window``
     - the out-of-order candidate in the second column while the outside counts wait, with assertions on;
       ``STATUS`` 0x101, the legal candidate's 173 bits
     - fails, ``defer_has_slot``
     - passes
   * - block bench ``faults1``, ``faults2``
     - 150 macroblocks each of faulty and legal candidates in that window; every decision and stream word against the
       model; at least one disqualified block waits with no entry (17 to 24 a run)
     - fails, wrong winners and ``defer_has_slot``
     - passes

The block bench (``tests/unit/cbe_top_tb.sv``, with ``tests/unit/top_vectors.py`` for the expected values) runs at
four and three lanes in ``make unit``. All 31 unit runs pass in both simulators, and both RTL mutants of
``tests/mutants`` are still caught. Verilator stops at the first failed assertion. The four-state simulator reports
it and runs on, and only its exit status fails the run, which the unit script judges.

Layout
------

In r76 the full-size flow stopped after global routing: the repair there removed the buffer of ``in_qp[4]``, which
now feeds the kind check and so lies on a longer path to the input register, and the port check found the port
driving logic. The flow restores port buffers after global placement but had nothing after that point. The input
ports' buffers (385) are now held with dont_touch from before global routing until the port check, and released
after it (``flow/port_buffers.tcl``, ``flow/pre_grt.tcl``, ``flow/post_grt.tcl``). Both layouts were placed and routed
again from the new netlist. No ECO or metal change was made. The only earlier ECO, release 1.1's ECO 1, is kept in
``eco/release11`` outside the build and CI, and runs at commit ``f30ce9d`` (tag ``v1.1``). The layouts of r77 and of the working tree have the same DEF checksums.

.. list-table:: Release 1.6 (r67) against release 1.7 (r77), from sign-off unless named
   :header-rows: 1

   * - Figure
     - Full-size, 1.6
     - Full-size, 1.7
     - Derivative, 1.6
     - Derivative, 1.7
   * - Setup at SS, 1.125 and 1.2 GHz (``func`` and ``capture``)
     - +67.1, +11.6 ps
     - +78.5, +23.0 ps
     - +73.5, +18.0 ps
     - +74.4, +18.9 ps
   * - Hold at FF and SS
     - +6.7, +21.4 ps
     - +8.5, +24.2 ps
     - +6.4, +19.2 ps
     - +7.4, +22.4 ps
   * - Virus power, 1.125 and 1.2 GHz
     - 35.91, 38.03 mW
     - 35.75, 37.86 mW
     - 35.60, 37.71 mW
     - 35.60, 37.70 mW
   * - Typical power (``make typical``)
     - 15.91, 17.43 mW
     - 15.84, 17.35 mW (r78)
     - 15.82, 17.32 mW
     - 15.72, 17.23 mW (r78)
   * - Drop VDD, VSS at 1.2 GHz
     - 0.97%, 0.74%
     - 1.00%, 0.77%
     - 1.00%, 0.97%
     - 0.99%, 0.98%
   * - Utilization placed, final
     - 53.71%, 54.87%
     - 53.62%, 54.52%
     - 67.75%, 69.09%
     - 67.60%, 69.05%
   * - SLVT share, final
     - 4.0%
     - 7.1%
     - 6.8%
     - 5.2%
   * - Clock buffers (``scripts/clock_tree.py``)
     - 591
     - 539
     - 548
     - 498
   * - Wire
     - 387,059 um
     - 389,844 um
     - 357,596 um
     - 352,066 um
   * - DEF sha256
     - ``44c4d3cf7f094e0e...``
     - ``bd8443866cbcbf7f...``
     - ``bc49c4f2e2d74a45...``
     - ``9f1888632aa96bdc...``

At 1.2 GHz the worst setup path of the full-size layout runs from ``u_nc.deferred_valid`` to ``u_decide.sum_q``
(+23.0 ps), and the worst hold at FF is +8.5 ps. The typical power stays within release 1.4's 15.90 and 17.42 mW on
both layouts, and the derivative's virus power within its goals of 35.87 and 37.99 mW.

The full-size layout's SLVT share passed release 1.3's 5.1%, so it was traced by step with ``scripts/vt_trace.py``:
3.7% after synthesis, 5.4% after placement, 7.3% after the tree and its repair, 7.1% at the end. Of the 885 SLVT
cells added at the tree, 533 are the tree builder's own buffers: on this layout it kept every leaf buffer in one SLVT
family, where on the derivative it took RVT ones. The derivative came out at 5.2%, with no SLVT clock buffer. Both
stay far under the limit of 35%.

Sign-off and checks
-------------------

r77 built both layouts from a clean build folder and gave ``SIGNOFF PASS`` with 29 passed (``record`` not
applicable, since it writes) for ``cbe``, ``cbe_1200``, ``cbe_compact`` and ``cbe_compact_1200``, in 3,861 s. Every
project check passed on both layouts: the floorplan checks (35 of 35 each), the placed checks, both netlist proofs,
scan shift, the four-state runs, the SLVT share, ``make reset-timing``, the scan views, the stuck-at run and the scan
test (64 patterns, 0 mismatches, in both simulators at 1.2 GHz and in the four-state one at 1.125 GHz).

::

   SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cbe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cbe_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS stuck_at: 3978 patterns, testable coverage 87.17%, fault coverage 79.92%
   PASS stuck_at: 4136 patterns, testable coverage 86.70%, fault coverage 79.50%

The stuck-at run of ``make signoff`` spends 600 s on test generation, so its coverage (87.17% and 86.70% of the
testable faults) is below r69's 1,800-s figures for release 1.6 (89.10% and 89.11%) and is no measure of the mend.
The plan's 98% target stays missed.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clone of the tag ``v1.7`` (``34726fc``) with no tags (r80, 4,049 s)
rebuilt both DEF files with r77's checksums, passed every project check on both layouts, and gave the four verdicts
below, with the pending list empty and each ``record`` check holding r77's figures. ``.ci/run`` with an empty
``HOME`` in a clone of ``6d7133c`` without tags (r79) passed in 1,108 s, with 31 unit runs passing in each
simulator, among them the block bench at four and three lanes. The commits after ``6d7133c`` change documents,
records, the kept copy of ECO 1 and the stuck-at sample check, which CI does not run, and the same ``.ci/run`` in
a clone of ``88db151`` (r82) passed in 1,278 s.

::

   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Frame and typical power
-----------------------

``make frame`` (r78) rebuilt release 1.0 from its commit and held the full-size layout to its frame, and the
derivative's pins to release 1.0's edges, order and layers::

   PASS  frozen       8 of 8 items passed, 58 s
   PASS special wiring: 89390 lines against 89390, 0 differ
   PASS abstract: 90585 bytes against 90585, identical
   frame: 10 SRAMs, 0 differences
   pin frame: 570 signal ports, 0 of 8 checks failed

Its ``make views`` wrote and read back every view of the full-size layout, the SDC of each mode matching its source
and no register untimed, and ``make compact-views`` (r81) did the same for the derivative, with 132 read-back checks
passing and none failing. ``make scan-capture-fails`` (r81) failed the scan test of the full-size netlist as it
should: 42 of 64 patterns failed with two flops of chain 2 swapped (first line "MISMATCH pattern 0 chain 2 position
200: serial 0, reference 1"), and the reset assertion fired on a reset pulse in the capture of pattern 5. ``make typical`` gave 15.838 and 17.345 mW and ``make
compact-typical`` 15.724 and 17.228 mW, each under its goal of 15.90 and 17.42 mW.

Stuck-at coverage with 1,800 s (r85)
------------------------------------

``scripts/stuck_at.py`` ran on r77's final netlists in r77's clone, as ``make stuck-at`` does but with
``--atpg-seconds 1800 --atpg-jobs 4``, the settings of release 1.6's r69, both layouts side by side. ``make
stuck-at-target``'s script then judged each summary against 98%.

.. list-table:: Stuck-at faults by class, random patterns then 1,800 s of SAT-generated tests on four jobs (r85)
   :header-rows: 1

   * - Class
     - Full-size layout
     - Derivative
   * - Faults on cell pins
     - 349,596
     - 349,814
   * - Collapsed
     - 263,933
     - 263,192
   * - Detected by a pattern
     - 155,722
     - 155,294
   * - Detected by the chain test
     - 59,498
     - 59,455
   * - Tied
     - 1,234
     - 1,234
   * - Unused
     - 1,454
     - 1,428
   * - Synchronizers
     - 30
     - 30
   * - Behind the SRAMs
     - 16,762
     - 16,696
   * - Blocked by the test controls
     - 2,478
     - 2,470
   * - Proven untestable by the test generator
     - 23,484
     - 24,119
   * - Not detected
     - 3,271
     - 2,466
   * - Testable coverage (target 98%)
     - 88.94%
     - 88.98%
   * - Testable coverage without the proven untestable faults
     - 98.50%
     - 98.86%
   * - Coverage of every collapsed fault
     - 81.54%
     - 81.59%
   * - Patterns
     - 5,616
     - 5,490

::

   FAIL stuck_at_target: testable coverage 88.94% against 98.0%, 3271 faults not detected and 23484 proven untestable by the test generator, both counted as testable
   FAIL stuck_at_target: testable coverage 88.98% against 98.0%, 2466 faults not detected and 24119 proven untestable by the test generator, both counted as testable

The figures are 0.16 and 0.13 points under release 1.6's r69 (89.10% and 89.11%) and 1.77 and 2.28 points over
r77's 600-s run. The target stays missed on the plan's definition, for the reason that release 1.6's record gives:
the proven untestable faults count as testable. The full-size layout has 1,305 more faults left undetected than
release 1.6's (the derivative 154 fewer); they were not sorted by cause.

Derivative's sample and scan-test failure (r86)
-----------------------------------------------

``make stuck-at-sample`` and ``make scan-capture-fails`` ran on the derivative's netlist in r77's clone, with the
derivative's flow settings and folders as ``make compact-checks`` passes them. All 20 sampled faults (10 detected,
one tied, three behind the SRAMs, one proven untestable and five not detected) agree with the simulator
(``PASS stuck_at_check``). The scan test failed as it should: 13 of 64 patterns failed in the four-state simulator
with two flops of chain 2 swapped (first line "MISMATCH pattern 2 chain 2 position 200: serial 1, reference 0"), and
the reset assertion fired on a reset pulse in the capture of pattern 5.

DRC windows (r87)
-----------------

Sign-off's own draw ran the deck on 60 of the full-size layout's 297 windows and on 47 of the derivative's 232 in
r77. In r87 the seeds that had covered release 1.6's layouts (release 1.6's record, section DRC windows) were run in
full on r77's layouts, each as ``signoff run signoff/cbe.toml --only drc --seed N -j 2`` (or
``signoff/cbe_compact.toml``) in r77's clone with its own ``--out``, seven side by side; each took 10 to 14 minutes.
``scripts/drc_windows.py --def`` placed every run's windows on the grid (exit 0, each run's count held to its report).

.. list-table:: DRC windows of release 1.7's layouts (r77 and r87)
   :header-rows: 1

   * - Layout
     - Draws run in full, each passing ``drc`` 3 of 3
     - Row windows drawn
     - All windows drawn
     - Markers in the 13 or 14 rules that stock blocks break
   * - Full-size (``bd8443866cbcbf7f...``)
     - default and seeds 372, 7, 11, 38, 119, 364, 51, 348, 365, 69, 9, 13, 123, 361 and 146
     - 221 of 222
     - 236 of 297
     - 42,713 to 46,859
   * - Derivative (``9f1888632aa96bdc...``)
     - default and seeds 34, 6, 36, 52, 93, 101, 59, 78, 85, 7, 75, 4 and 97
     - 153 of 157
     - 168 of 232
     - 37,198 to 41,380

No run found a marker outside those rules. The full-size layout's window (32,2) is again the one row window left
undrawn. On the derivative the same seeds drew other windows than on release 1.6's layout, and four row windows,
(4,4), (4,6), (25,4) and (26,0), were drawn by none of the 14 draws. A probe of seed 1 on the derivative, meant to
stop once its windows were cut, waited for the whole deck instead (20 minutes) and drew none of the four; no further
seeds were probed.

CI run of 2740f34
-----------------

The project's CI run of ``2740f34`` failed after 831 s in ``make function``. Sign-off's coverage build of the locked
testbench for ``cbe`` stopped its ``resets`` run on a null handle; the coverage build for ``cbe_1200`` and the
``bench`` group of both configurations passed::

   ERROR coverage     1 of 2 items passed, 48 s
           error run: run test=resets of cbe_tb does not pass: %Error: tb/cbe_tb_tests.svh:1656: Null pointer dereferenced

Line 1656 of the locked bench ends the loop of its task ``wait_decided``, ``while (x == null || x.dec_edge < 0)``.
The condition reads a member of the handle that it tests for null, so the run holds only where the simulator's
translation keeps the short circuit of ``||``. Release 1.4's record saw the same stop in builds of three codings of
a tag-stage gate, none of which was kept; with the release RTL it had not been seen.

What was run here on the same commit:

- r83: ``.ci/run`` with an empty ``HOME``, in a clone of ``2740f34`` without tags at a path three folders deeper than
  r82's, passed in 1,047 s. Both coverage builds keep ``||`` at line 1656.
- r84, twelve sign-off runs ``--only bench,coverage`` with six jobs each, four side by side (``cbe`` three times and
  ``cbe_1200`` once a round, three rounds): every ``coverage`` group passed, and the twelve coverage binaries of the
  bench are identical, byte for byte, to that of a run alone.
- r84, the bench's translation with sign-off's coverage command line, repeated six times, under one, two, four and
  eight CPUs and from five checkout paths: every translation keeps ``||`` at that line, and the C++ files of the
  repeats and of the CPU counts are identical.
- r84, the built binary's ``resets`` run 120 times, twelve at a time, and under eight sizes of environment with
  ``HOME`` naming no folder: every run passed.
- r84, a build of the same C++ with the address sanitizer and no optimization: all twelve runs of the bench passed
  with no report.
- r84, a copy of the bench with one print added in that loop (not committed): the handle is null on 51 steps of the
  loop at each grade, so any translation without the short circuit stops the ``resets`` run at both grades.

The cause was not found. In the CI run the two coverage builds of the same files differed in their outcome, and no
build or run here did. The bench is locked, so its condition is not split here; the stop stays an open item.

CI run of a525f93: the lost short circuit found
-----------------------------------------------

The project's CI run of ``a525f93`` failed after 743 s in the same place: sign-off's coverage build for ``cbe``
stopped its ``resets`` run at ``tb/cbe_tb_tests.svh:1656``, and the one for ``cbe_1200`` passed.

r89 found the cause. Every earlier run here had its clone at a path with no ``../shared/lock`` beside it, so their
``lock`` check was N/A; a clone at ``/var/cache/cbe-ci89``, where the locked limits lie beside it as in CI, was tried
to make the lock check pass as CI's did. Its ``make function`` stopped the same way, for ``cbe_1200`` and not for
``cbe``. The lock is not the cause, since the simulator's command line does not name it; the path is:

- The C++ of that build differs from a passing build's only in the split of one long function and in one operator:
  the loop's condition is ``(VlNull{} == x) | VL_GTS_IQQ(..., VL_NULL_CHECK(x, ..., 1656)->dec_edge)``, with a
  bitwise ``|`` where passing builds have ``||`` (73 against 74 ``||`` in the file, and no other change). The member
  is read on every step, and the handle is null on 51 of them.
- The translation repeats exactly: sign-off's build and two more runs of its command line into the same folder all
  gave the ``|``, and a translation with the host's address-space randomization off gave the same C++ as one with
  it on.
- The lengths of the paths on the simulator's command line decide. With every source path fixed, 51 build folders
  whose paths were 30 to 130 characters long gave the ``|`` at 56 to 74, 92 to 102 and 116 to 118 characters and
  ``||`` at the others; sign-off's folder for ``cbe_1200`` in this clone is 70 characters. Sign-off also writes one
  source, a model file, into the run's folder, so with its own paths the bands move: the ``cbe`` folder of the same
  clone (65 characters) kept ``||``, as did r88's (68 and 73), and two runs of ``signoff run signoff/cbe_1200.toml
  --only coverage`` in this clone with ``--out build/x1`` and ``build/x2`` passed.
- Not the cause: the C++ compiler (the passing C++ built with g++ 14 passes), the host (the passing binary runs
  clean under valgrind, and under four ``MALLOC_PERTURB_`` values), the lock, and the number of CPUs (``make
  function`` pinned to four and to two CPUs passed at another path).

The simulator's optimizer has a rule that turns a logical OR of two one-bit operands that are free of side effects
into a bitwise one, and the simulator's project has an open report that a member select counts as free of side
effects although its C++ carries a null check. That fits the ``|``; why the folder's length decides whether the
rule meets the condition was not found. The same translation also meets line 795
(``x != null && x.words[3] ...``), which sign-off's builds keep as ``&&``.

The bench is locked and sign-off's command line is its own, so the project cannot keep the short circuit. The
check stays open where the fault shows, as sign-off's rules ask for a fault of the tool:

- ``signoff/pending`` holds ``cbe*:coverage:run`` with a reason that starts with ``tool:``. Where coverage passes,
  sign-off notes that nothing fails under the row; where the run stops, the check is OPEN and a ``--only`` run ends
  PARTIAL, which ``make function`` accepts.
- ``scripts/coverage_tool_fault.py`` stands in, and ``make function`` runs it after sign-off. It passes a measured
  coverage, or a coverage check whose only failing items are runs that stopped on a null handle at a bench line
  ``h == null || h.m`` (or ``h != null && h.m``) whose C++ in that build joins the two tests with ``|`` (or ``&``),
  with the same runs passed in the run's bench group. It fails on a missing report, a missing coverage check, any
  other failing item or message, a line of another form, C++ that keeps the short circuit or can't be found, and a
  run that the bench group did not pass. ``tests/test_coverage_tool_fault.py`` (``make check-tests``) feeds it two
  good and eleven bad made-up outputs, and it failed the first real input it met: a coverage-only probe run whose
  report had no bench group.
- r89's ``make function`` in ``/var/cache/cbe-ci89`` with the row and the check: ``cbe`` PASS with coverage measured,
  ``cbe_1200`` PARTIAL with coverage OPEN, and the check printed::

     PASS coverage_tool_fault cbe: sign-off measured coverage, and nothing stands in
     OPEN coverage_tool_fault cbe_1200: the simulator joined a null test and a member read bitwise in the coverage
     build, so test=resets at tb/cbe_tb_tests.svh:1656 stopped on a null handle; the bench group passed the same
     runs; coverage figures were not measured in this run

r90, ``.ci/run`` in the clone where the fault shows
---------------------------------------------------

``.ci/run`` with an empty ``HOME`` in a clone of ``3bdf207`` without tags, at ``/var/cache/cbe-ci89`` beside the
locked limits, passed in 979 s. Its ``make function`` gave ``cbe`` PASS in every group, and ``cbe_1200`` PARTIAL with
``OPEN coverage 1 of 2 items passed`` on the ``resets`` stop at line 1656, and the stand-in check printed ``PASS``
for ``cbe`` and ``OPEN`` for ``cbe_1200``, as in r89.

r91, the release bars with the pending row
------------------------------------------

A pending row must not stop a release where nothing fails under it. In r80's clone (the tag ``v1.7``, at a path
where the coverage build keeps ``||``) the row was committed on a scratch branch, and ``signoff run
signoff/cbe.toml --release -j 4`` on r80's layouts gave ``SIGNOFF PASS cbe: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`` in 26 minutes, with the note ``nothing fails under the pending row cbe*:coverage:run``.
The other three configurations were not run with the row.

What failed or went unchecked
-----------------------------

- r76's port check stop, described above, was the only failure.
- Sign-off's coverage for ``cbe`` in the project's CI runs of ``2740f34`` and ``a525f93``, and for ``cbe_1200`` in r89
  and r90, was not measured: the simulator lost the bench's short circuit there (section CI run of a525f93). Its
  figures come from r77 and r80, whose builds kept ``||``. Sign-off's bench and mutants groups build the same bench
  at other paths and could meet the same fault; none has.
- The stuck-at target of 98% is missed on both layouts (r85). ``make stuck-at-sample`` and ``make
  scan-capture-fails`` ran on the full-size netlist in r81 and on the derivative's in r86. The sample check first failed before judging
  any fault, because its simulations run in their own folders and took the Makefile's relative build path; with the
  paths made absolute (``scripts/stuck_at_check.py``) the 20 sampled faults (10 detected, 10 not detected or
  untestable) all agree with the simulator, and the good machine's 1,063,985 known bits equal the simulator's.
- DRC: the full-size layout's row window (32,2) and the derivative's (4,4), (4,6), (25,4) and (26,0) were drawn by
  no full run (r87).
- The block bench holds both outputs ready, sends without gaps and resets once, and reads three of the resolver's
  internal names to count the waiting blocks. Its random runs hold no ``ERR_CAND``, ``ERR_LAST``, ``ERR_SIZE`` or
  all-disqualified macroblock; only the uncommitted probe covered those.
- The mutants of ``tests/mutants`` were run in Verilator only.
- The locked top-level testbench's own reference judges ``ERR_KIND`` without the QP and none of its runs sends
  ``in_qp`` above 51, so sign-off's bench, coverage and mutants do not exercise the mend; only the unit benches and
  the model's tests do.
- The layout pictures (``doc/layout.png``, ``doc/compact/layout.png``) were drawn by the flow's ``layout_picture``
  target from the working tree's DEF files, whose checksums equal r77's.
