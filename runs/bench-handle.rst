bench-handle: the locked bench tests its handles alone (r92 to r97)
===================================================================

The locked top-level testbench changed in two places of ``tb/cbe_tb_tests.svh``, with the same stimulus and checks:

- task ``wait_decided``: the loop ``do ... while (x == null || x.dec_edge < 0);`` is now a ``forever`` loop that,
  after ``@(stepped)`` and ``x = find_mb(serial)``, runs ``if (x == null) continue;`` and then ``if (x.dec_edge >= 0)
  break;``;
- task ``skip_against_coded``: the test of ``x.words[3]`` is nested inside ``if (x != null)``.

Release 1.7's record (section CI run of a525f93) gives the fault that this removes: in some of sign-off's coverage
builds the simulator joined the two terms of the old loop condition with a bitwise OR, depending on the lengths of
the paths on its command line, so the ``resets`` run read a member through a null handle and stopped. Commit
``dd7eb12`` takes the locked bench, empties ``signoff/pending`` and removes the check that stood in for sign-off's
coverage (``scripts/coverage_tool_fault.py``), its tests and the ``check-tests`` target. The Makefile is again
``a525f93``'s. No input of synthesis or of the layouts changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - r92
     - ``make function`` in ``/var/cache/cbe-ci89``, the clone where ``cbe_1200``'s coverage stopped in r89 and r90:
       first at ``64c1694`` with the old bench, then at ``dd7eb12`` with a new build folder at the same path
   * - r93
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``dd7eb12``: the project's stuck-at check stopped
       because the host lacked the SAT solver's headers, and the run was stopped
   * - r94
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``dd7eb12`` without tags, beside the locked limits
   * - r95
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``dd7eb12`` without tags, beside the locked limits
   * - r96
     - ``make typical`` and ``make compact-typical`` in r95's clone, on its layouts
   * - r97
     - ``.ci/run`` with an empty ``HOME`` in a clone of ``2877c4a`` without tags, beside the locked limits: passed in
       1,260 s, with sign-off's function checks passing in every group at both grades

r92: the clone where the fault showed
-------------------------------------

At ``64c1694``, with the old bench, ``make function`` in ``/var/cache/cbe-ci89`` failed ``lock`` for both grades,
as it must against the new locked bench ("1 of 7 locked files are missing or changed: tb/cbe_tb_tests.svh"), and the
fault showed again for ``cbe_1200`` alone::

   OPEN  coverage     1 of 2 items passed, 41 s
           error run: run test=resets of cbe_tb does not pass: %Error: tb/cbe_tb_tests.svh:1656: Null pointer
           dereferenced; see build/signoff/function/cbe_1200/coverage/line0/test=resets.log [open: tool: ...]

Its C++ (``coverage/line0/obj/Vbench___024root__0_long0.cpp``) differs from the ``cbe`` build's in that loop by the
operator only::

   cbe       if (!(((VlNull{} == __Vtask_cbe_tb__DOT__wait_decided__3218__x)
                    || VL_GTS_IQQ(64, 0ULL, VL_NULL_CHECK(__Vtask_cbe_tb__DOT__wait_decided__3218__x, ...
   cbe_1200  if (!(((VlNull{} == __Vtask_cbe_tb__DOT__wait_decided__3218__x)
                    | VL_GTS_IQQ(64, 0ULL, VL_NULL_CHECK(__Vtask_cbe_tb__DOT__wait_decided__3218__x, ...

That build folder was moved aside, the clone checked out ``dd7eb12`` at the same path, and ``make function`` ran
again (3 min 42 s). Every group passed for both grades::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 220 s
   SIGNOFF PARTIAL cbe_1200 (not signed off): 5 passed; not run: gatesim, ...

(the lines of ``cbe_1200``; ``cbe``'s are the same but for the times). Coverage was measured: lines 99.67% and
branches 95.81% for ``cbe``, lines 100% and branches 96.38% for ``cbe_1200``, as in release 1.7's table. The mutants
scored 29 of 30 and 18 of 20 at each grade, with the three survivors that the README lists
(``rtl/cbe_lane.sv:218``, ``rtl/cbe_store.sv:149``, ``rtl/cbe_nc.sv:883``). In ``cbe_1200``'s coverage C++ the
handle is now tested in a statement of its own, which jumps to the next step before the member is read::

   if ((VlNull{} == __Vtask_cbe_tb__DOT__wait_decided__3218__x)) {
       goto __Vlabel69;

A probe that was not committed translated the bench with sign-off's coverage command line of r92 (its
``coverage/line0/build.log.cmd``), changing only ``--Mdir``, into build folders of every length from 30 to 130
characters, with the sources at two paths of equal length: a worktree of ``64c1694`` (old bench) and the clone at
``dd7eb12`` (new bench), and sign-off's ``models.sv`` copied to the same place in each. A script counted, in every
C++ file of each build, the null tests of a handle that an operator joins to a further term:

- old bench: 31 of 101 folders (92 to 115 and 124 to 130 characters) joined the loop's null test with ``|``, the
  other 70 kept ``||``; the test of line 795 kept ``&&`` in all;
- new bench: in all 101 folders no null test was joined to anything, and the loop's null test stood alone in an
  ``if``.

The bands differ from r89's because the source paths differ. The probe shows the old form failing and the new form
holding at the same lengths; it does not explain why the length decides.

r93 and r94
-----------

r93 was the first ``make signoff`` on this host. Its project checks ``stuck-at`` and ``scan-capture`` failed
("fatal error: cadical.hpp: No such file or directory"): the SAT solver's headers (Debian's ``libcadical-dev``, which
the README lists and ``.ci/run`` installs) were not yet installed. The run was stopped before sign-off ended. r94's
``.ci/run`` installed the package and passed in 1,390 s, with sign-off's function checks passing in every group at
both grades (coverage 3 of 3 each); it ran beside r93 and r95, so its time is no measure.

r95: sign-off from a clean checkout
-----------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``dd7eb12`` without tags, at ``/var/cache/cbe-r95``
beside the locked limits, passed in 4,147 s. Synthesis and both layouts were made again from the empty build folder,
and the DEF files have release 1.7's checksums (``bd8443866cbcbf7f...`` and ``9f1888632aa96bdc...``). Every project
check passed on both layouts, and the four verdicts are::

   SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cbe_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks passed: check_floorplan  placed-checks  equivalence-final  scan-shift  fourstate-rtl  fourstate-final
     slvt-share  reset-timing  scan-views  stuck-at  scan-capture
   compact checks passed: check_floorplan  placed-checks  equivalence-final  scan-shift  fourstate-final  slvt-share
     reset-timing  scan-views  stuck-at  scan-capture compact-pin-frame

With ``--release`` the pending list must be empty, and each ``record`` check held the run's main figures to
``runs/signoff.csv`` (r77's). The figures of each ``report.json`` were compared with that file: of the 17 that it
holds for ``cbe`` and for ``cbe_1200``, none differs but ``core_area_um2``, by its rounding (24,513.1 against
24,513.0624 um2). The sign-off figures equal r77's at the README's precision:

.. list-table::
   :header-rows: 1

   * - Figure (r95)
     - ``cbe``
     - ``cbe_1200``
     - ``cbe_compact``
     - ``cbe_compact_1200``
   * - setup at SS, TT, FF (ps)
     - +78.5, +210.1, +269.4
     - +23.0, +154.6, +213.9
     - +74.4, +197.9, +258.4
     - +18.9, +142.4, +202.9
   * - hold at SS, TT, FF (ps)
     - +24.2, +17.0, +8.5
     - +24.2, +17.0, +8.5
     - +22.4, +15.1, +7.4
     - +22.4, +15.1, +7.4
   * - virus power (mW)
     - 35.75
     - 37.86
     - 35.60
     - 37.70
   * - drop, VDD and VSS
     - 0.94%, 0.73%
     - 1.00%, 0.77%
     - 0.93%, 0.93%
     - 0.99%, 0.98%
   * - lines, branches
     - 99.7%, 95.8%
     - 100%, 96.4%
     - 99.7%, 95.8%
     - 100%, 96.4%

The project's checks gave utilization 53.62% and 67.60% after placement and SLVT shares of 7.1% and 5.2% of the
final layouts, as in r77. The stuck-at runs, with 600 s of test generation that stops on time, gave 87.20% of the
testable faults with 4,050 patterns on the full-size layout (r77: 87.17%, 3,978) and 86.70% with 4,112 on the
derivative (r77: 86.70%, 4,136), both under the plan's 98%, and the scan test passed 64 of 64 patterns in every run.

r96, in r95's clone, gave the typical run's power within its goals: 15.838 and 17.345 mW on the full-size layout and
15.724 and 17.228 mW on the derivative, as r78.

What was not run
----------------

- ``make frame``, ``make views``, ``make compact-views``, ``make stuck-at-target``, ``make stuck-at-sample`` and
  ``make scan-capture-fails`` were not run with the new bench; none of them reads the top-level testbench, and the
  DEF files are release 1.7's.
- The probe's counts rest on one form of the simulator's C++ (a null test ``(VlNull{} == x)`` followed by an
  operator); a null test written in another form would not be counted.
