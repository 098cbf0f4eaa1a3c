# Hymettus-CBE

Hymettus-CBE is the CAVLC bit-count estimator of an H.264 encoder's mode decision. For each macroblock it takes the
quantized residual of up to eight candidate predictions, one 4x4 block a cycle, computes each candidate's exact CAVLC
length, forms the cost `lambda(QP) x bits + distortion`, and returns the cheapest candidate while streaming its
coefficients to the entropy coder. It is one flat block in ASAP7, with four lane length engines, ten 256x64 SRAMs (an
eight-bank residual store and a two-bank above-row count buffer), a register port on its own clock and a memory BIST
controller. Each layout serves two speed grades: 1.125 GHz and 1.2 GHz.

![Routed layout of release 1.7](doc/layout.png)

Release 1.7 is this commit's design. It is release 1.6 with two mends of the RTL: a candidate whose `in_qp` is above
51 is now an `ERR_KIND` error, disqualified and flagged in `STATUS`, as the interface note specifies, and an
assertion of the nC resolver no longer fires on a disqualified candidate's blocks (section Release 1.7). Both
layouts, the full-size one in release 1.0's frame and the compact derivative in a 4:1 outline of 289.44 x 72.36 um
(79.8% of release 1.0's die area), were placed and routed again with the mend. `make signoff` builds and signs off
both layouts at both grades in every mode.

![Routed layout of release 1.7's compact derivative](doc/compact/layout.png)

Release 1.4 draws less power than release 1.3 with the same function, ports, register map, `ID` (0x43424503),
abstract and speed grades: most registers stand behind clock gates, and the SRAMs are clocked from their slice's tap
(section Release 1.4).

The design is specified in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

This table is release 1.4's layout; sections Release 1.5, 1.6 and 1.7 put the derivative's and the later layouts'
figures beside it. All figures are
from run r45, the `make signoff SIGNOFF_FLAGS=--record` run from a clean checkout of commit `0d9f01b`, unless the last
column names another run. Release 1.5's clean run (r58, commit `7232b10`) rebuilt the same DEF and recorded the same
figures. Its verdicts are **SIGNOFF PASS** for `cbe` (1.125 GHz) and for
`cbe_1200` (1.2 GHz), and every project check passed. The figures of both are recorded in `runs/signoff.csv` and
described in [runs/release14.rst](runs/release14.rst), which also compares them with release 1.3.

| Target | Specification | 1.125 GHz, `cbe` | 1.2 GHz, `cbe_1200` | Run |
|---|---|---|---|---|
| Power, virus run | at least 10% below release 1.3 (42.17 mW and 44.70 mW at TT), held as a `power_mw` goal | 35.87 mW, -14.9%; 7.21 nJ a macroblock | 37.99 mW, -15.0%; 7.19 nJ a macroblock | r45, sign-off `power`, `goals` |
| Power, typical run (`test=stalls`) | at least 20% below release 1.3 on the same run (22.87 mW and 24.78 mW, r36), held as a goal | 15.90 mW, -30.5%; 4.92 nJ a macroblock | 17.42 mW, -29.7%; 5.24 nJ a macroblock | r44 build of the r45 layout, `make typical` |
| Core clock | 888.8 ps or 833.3 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +70.7 ps in `func` and `mbist` (release 1.3: +72.4 and +78.0 ps) | setup +15.2 ps in `func` and `mbist` (+16.9 and +22.5 ps) | r45, sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +4.8 ps (FF), +11.5 ps (SS) in every mode (release 1.3: +17.4 and +31.4 ps) | the same | r45, sign-off `slack` |
| Register clock | 200 MHz, asynchronous | met; crossings listed and checked | the same | r45, sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +651.9 ps, hold +4.8 ps; every chain shifts | setup +596.4 ps, hold +4.8 ps | r45, sign-off `slack`, `make scan-shift` |
| Port budgets | south in 356 ps, north out 400 ps, register port 2.5 ns, in ps at both grades | met, counted from the mean clock arrival | met | r45, sign-off `sdc`, `slack` |
| SLVT share | at most 35% of instances; release 1.3's 5.1% to stay | 3.9%, traced step by step | the same layout | r45, `make slvt-share`, `scripts/vt_trace.py` |
| Utilization | 53% | 53.68% after global placement with scan flops and spare cells; 55.02% after layout (release 1.3: 53.58% and 55.42%) | the same layout | r45, `make check_floorplan` and the flow's final report |
| Outline | 4:1, fixed at RTL freeze; die at most 26,244 um2 | die 324.00 x 81.00 um (26,244 um2), core 319.68 x 76.68 um, as release 1.0 | the same | r45, sign-off `goals`; `make frame` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only; V7 to M9 as release 1.0 | the same | r45, sign-off `routing`; `make frame` |
| Static IR drop | 3% at 1.25 x virus power, so 2.4% at the virus power | VDD 0.91%, VSS 0.78% at 35.87 mW | VDD 0.96%, VSS 0.83% at 37.99 mW | r45, sign-off `ir`, `power` |
| Decision latency | at most 14 cycles after the last beat | 13 (11.6 ns) | 13 (10.8 ns) | r45, bench `sustained` |
| Throughput | 8 candidates in 224 cycles | 210 cycles a macroblock, 5.36 M macroblocks/s | 211 cycles, 5.69 M macroblocks/s | r45, bench `sustained` |
| Throughput at `LANES` = 3 | lanes/4 of the rate, so at most 298 cycles | 280 cycles a macroblock, decision within 14 | not run at 1.2 GHz | `make lanes3` (`sustained`) in `make test` |
| Size | about 50,000 cells, ten 256x64 SRAMs | 36,472 cells after synthesis (8,260 registers, 139 clock gates), 43,257 placed cells; ten SRAMs | the same | r45, sign-off `size`, `placement` |
| Verification | self-checking bench, coverage, mutants | 12 of 12 runs pass on the RTL and on both netlists; lines 99.7%, branches 95.8% (release 1.3: 98.7%); mutants 29 of 30 and 18 of 20 | the same runs at 1.2 GHz; lines 100%, branches 96.4%; mutants 29 of 30 and 18 of 20 | r45, sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| BIST | passes in simulation on the final netlist; finds intra-word coupling | as release 1.3; 17,923 cycles a run (15.93 us) | 14.94 us a run | r45, sign-off `gatesim`, `faults` |
| Equivalence | final netlist equal to the RTL; release 1.4's RTL equal to release 1.3's | proved register by register; the RTL against release 1.3's with each clock gate read as its enable (8,278 registers), with release 1.7's `ERR_KIND` mend applied to release 1.3's RTL since release 1.7 | the same netlist | r45, sign-off `rtl`, `equiv`; `make equivalence-release13` |
| Spare cells | for metal-only fixes | 20 groups, 420 cells with 40 SDFH flops, off the chains, none used | the same | r45, `make check_floorplan` |
| Frame of release 1.0 | same die, pins, pin order, SRAM places, grid | ports, pins, pin order, outline and V7 to M9 unchanged; SRAM places, supply wiring and `cbe.lef` identical | one abstract for both | r47, `make frame` |

The drop maps of the power-virus run at 1.2 GHz on the release 1.4 layout are `doc/ir/ir_r45_1200_*.png`, drawn by
the flow's `ir_map_signoff` target from r45 sign-off's own solution. The maps of earlier layouts are there too:
release 1.3 (`ir_r30_1200_*.png`), release 1.2 (`ir_r24_*.png`), before and after the grid fixes (`ir_before_*.png`, r12;
`ir_after_*.png`, r14; records [runs/ir-before.rst](runs/ir-before.rst) and [runs/ir-after.rst](runs/ir-after.rst)),
release 1.0 (`ir_final_*.png`, r17) and release 1.1 (`ir_eco1_*.png`, r19). The table of runs is
[runs/runs.rst](runs/runs.rst). Chip integration takes the block with [doc/integration.rst](doc/integration.rst),
whose section Release 1.4 gives what changes for the top.

## Release 1.7

Release 1.7 mends two defects of release 1.6's RTL and lays both layouts out again. The record is
[runs/release17.rst](runs/release17.rst).

- The input stage judged `ERR_KIND` by `in_kind` alone, so a candidate with `in_qp` 52 to 63 was scored as legal with
  a lambda of zero and could win, with `STATUS` bit 3 clear. It now sets the error on such a first beat too, and the
  candidate is disqualified and counted as coded, as the interface note's section Protocol errors specifies. The
  reference model does the same.
- The resolver's assertion `defer_has_slot` fired when a disqualified candidate's out-of-order block waited for an
  outside count at a position with no deferred entry. The hardware drops that candidate's entries and length, so only
  the assertion changed: it now holds for candidates not yet disqualified.
- A bench of the whole block (`tests/unit/cbe_top_tb.sv`, in `make unit` at four and three lanes) plays the defects'
  inputs and seeded runs of faulty candidates with every assertion in force, and the input unit bench checks in_qp 52
  to 63 on every kind. Each new case fails on release 1.6's RTL.
- The repair after global routing took out the buffer of `in_qp[4]`, which now lies on a longer path, and the flow
  stopped at its port check. The input ports' buffers are now held from global routing to that check.
- `make equivalence-release13` applies the same mend to release 1.3's RTL before its proof.

| Target | Limit or goal | Full-size, 1.125 GHz | Full-size, 1.2 GHz | Derivative, 1.125 GHz | Derivative, 1.2 GHz | Run |
|---|---|---|---|---|---|---|
| Verdict, modes `func`, `shift`, `mbist`, `capture` | SIGNOFF PASS with every project check | PASS | PASS | PASS | PASS | r95 |
| Setup at SS, TT, FF (`func` and `capture`) | grade's period, 27 ps uncertainty, 5% OCV | +78.5, +210.1, +269.4 ps | +23.0, +154.6, +213.9 ps | +74.4, +197.9, +258.4 ps | +18.9, +142.4, +202.9 ps | r95, sign-off `slack` |
| Hold at SS, TT, FF | 8 ps uncertainty | +24.2, +17.0, +8.5 ps | the same | +22.4, +15.1, +7.4 ps | the same | r95 |
| Virus power | derivative at most 35.87 and 37.99 mW | 35.75 mW | 37.86 mW | 35.60 mW | 37.70 mW | r95, sign-off `power`, `goals` |
| Typical power (`test=stalls`) | at most 15.90 and 17.42 mW | 15.84 mW | 17.35 mW | 15.72 mW | 17.23 mW | r96, `make typical`, `make compact-typical` |
| Static drop, VDD and VSS | 2.4% | 0.94%, 0.73% | 1.00%, 0.77% | 0.93%, 0.93% | 0.99%, 0.98% | r95, sign-off `ir` |
| Utilization placed, final; SLVT share | 53%; 35% at most | 53.62%, 54.52%; 7.1%, traced by step | the same | 67.60%, 69.05%; 5.2%, traced by step | the same | r95; the final figures r77's, on the same DEF |
| Scan test, 64 patterns, all eight chains | every unload equal to the parallel-loaded copy and the patterns' known bits | pass in the four-state simulator | pass in both simulators | pass in the four-state simulator | pass in both simulators | r95 (`make scan-capture`) |
| Stuck-at coverage of testable faults | 98% (plan) | 87.20%, 4,050 patterns; 88.94%, 5,616 patterns with 1,800 s | the same patterns | 86.70%, 4,112 patterns; 88.98%, 5,490 patterns with 1,800 s | the same patterns | r95 (600 s of test generation); r85 (1,800 s, on r77's netlists of the same layouts) |
| DEF sha256 | | `bd8443866cbcbf7f...` | the same | `9f1888632aa96bdc...` | the same | r95, as r77 |

In the scan test row the grades are as the Makefile runs them: Verilator at 1.2 GHz only, since its zero-delay run
does not depend on the period.

The table's figures come from `make signoff SIGNOFF_FLAGS=--release` in a clean clone of `dd7eb12` without tags,
beside the locked limits (run r95, 69 minutes). It rebuilt both DEF files with release 1.7's checksums, passed every
project check on both layouts and gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, and the same for `cbe_1200`, `cbe_compact` and `cbe_compact_1200`, with the pending list empty and each
`record` check holding the figures of `runs/signoff.csv`, which r77 recorded from a clean checkout of `55c30bd`.
Every sign-off figure in the table equals r77's; the stuck-at run's 600 s of test generation stop on time, so its pattern
counts and coverage move a little from run to run. `dd7eb12` takes the locked testbench, which now tests each
handle in a statement of its own before it reads a member; the commits after it change the README and the records
only. The full-size layout's SLVT share is 7.1%, because the tree builder kept its 533 leaf buffers in one SLVT
family (the derivative's are RVT); the trace by step is in release 1.7's record. Release 1.6's layouts and figures
stay in its record and in its tag's `runs/signoff.csv`.

The other runs of this design:

- `make function` in the clone where sign-off's coverage build had lost the old bench's short circuit for
  `cbe_1200` (run r92): with the old bench it stopped there again, and with `dd7eb12`'s bench, in a new build folder
  at the same path, lock, design, bench, coverage and mutants passed at both grades. A probe translated both benches
  into build folders of 30 to 130 characters: the old one lost the short circuit in 31 of 101, the new one tested
  the handle alone in all (record [runs/bench-handle.rst](runs/bench-handle.rst)).
- `.ci/run` with an empty `HOME` in a clone of `dd7eb12` without tags (run r94) passed in 1,390 s, beside other runs,
  and in a clone of `2877c4a` (run r97) in 1,260 s.
- `make signoff SIGNOFF_FLAGS=--release` in a clone of the tag `v1.7` (`34726fc`) with no tags (run r80, 67
  minutes) gave the same four verdicts on the same DEF files with the bench of that tag, before the locked bench
  changed.

`make frame` in the working tree, on the layouts that r77 and r95 rebuilt with the same checksums (run r78), rebuilt release
1.0 from its commit and held the full-size layout to its frame: sign-off's frozen check passed 8 of 8, the SRAM
places, special wiring and abstract are identical to release 1.0's, and the derivative's pins passed 8 of 8 against
release 1.0's DEF. Its `make views` wrote and read back every view of the full-size layout, with no untimed register
in any mode, and `make compact-views` (r81) did the same for the derivative. `make typical` and `make
compact-typical` in r95's clone (run r96) gave 15.84 and 17.35 mW and 15.72 and 17.23 mW, each within its goal, as
in r78.

## Release 1.6

Release 1.6 closes the test hand-off of both layouts with release 1.5's RTL. The plan's section Release 1.6 gives
the test protocol cycle by cycle, what is timed in capture, the fault model with its classes and a 98% target on
testable faults, and the choice of a fault simulator of the project's own; its review is in
[doc/design_review.rst](doc/design_review.rst) (D1 to D14, three high). The integration notes' section Release 1.6
gives the top's test engineers the chains, the protocol, what the top's test controller must deliver and the
constraints of capture. The record is [runs/release16.rst](runs/release16.rst).

- A fourth mode, `capture` (`constraints/cbe_capture.sdc`), holds `test_mode` high, the scan enable low and both
  resets high, and times `clk` at the grade's period and `reg_clk` at 5 ns with the functional uncertainties and
  OCV. All four configurations sign it off. It adds no path to `func`, so the flow needed no new repair.
- The flow's setup false path from the reset pins now names the synchronizer bypass only, so the synchronizers'
  first stages are timed in the flow (`make reset-timing`). The timing-driven placer sees the new paths, so both
  layouts moved and are release 1.6's.
- `make views` and `make compact-views` write each layout's chain file and a STIL protocol file per grade, read back
  against the netlist. Their constraint views now time every register in OpenSTA: the enables of clock gates that a
  constant holds open are set to unknown, since OpenSTA passes only the falling edge through the kit's gate.
- The scan test (`make scan-capture`) loads 64 patterns serially through all eight chains of each final netlist,
  captures at speed and unloads, in the four-state simulator and in Verilator, against a parallel-loaded copy and the
  stuck-at patterns' expected bits.
- `make stuck-at` grades every collapsed stuck-at fault of each final netlist with the project's own fault simulator
  and test generator. The 98% target is missed on the plan's definition (89.1%), and met (99.1% and 98.8%) once the
  faults that the generator proves untestable are left out.
- The plan's section nC resolution now agrees with the RTL's seven deferred entries, and the decide unit bench
  checks the deferred port exactly ([runs/nc-deferred.rst](runs/nc-deferred.rst)). The derivative's 83 extra clock
  buffers of release 1.5 came from the tree builder's smaller leaf clusters ([runs/clock-buffers.rst](runs/clock-buffers.rst)).

| Target | Limit or goal | Full-size, 1.125 GHz | Full-size, 1.2 GHz | Derivative, 1.125 GHz | Derivative, 1.2 GHz | Run |
|---|---|---|---|---|---|---|
| Verdict, with `capture` | SIGNOFF PASS with every project check | PASS | PASS | PASS | PASS | r67 |
| Capture setup at SS, TT, FF | grade's period, 27 ps uncertainty, 5% OCV | +67.1, +209.6, +284.1 ps | +11.6, +154.1, +228.6 ps | +73.5, +205.8, +269.9 ps | +18.0, +150.3, +214.4 ps | r67, sign-off `slack` |
| Capture hold at SS, TT, FF | 8 ps uncertainty | +21.4, +17.3, +6.7 ps | the same | +19.2, +13.9, +6.4 ps | the same | r67 |
| `func` setup at SS, hold at FF | as capture | +67.1, +6.7 ps | +11.6, +6.7 ps | +73.5, +6.4 ps | +18.0, +6.4 ps | r67 |
| Scan test, 64 patterns, all eight chains | every unload equal to the parallel-loaded copy and the patterns' known bits | pass in both simulators | pass in both simulators | pass in both simulators | pass in both simulators | r68; r67 (`make scan-capture`) |
| Stuck-at coverage of testable faults | 98% (plan) | 89.10%; 99.10% without the proven untestable faults | the same patterns | 89.11%; 98.80% without them | the same patterns | r69 (1,800 s of test generation); r67: 86.39% and 86.56% (600 s) |
| Coverage of every collapsed fault | reported | 81.71% | the same | 81.73% | the same | r69 |
| Patterns, collapsed faults | reported | 5,954; 263,854 | the same | 5,928; 263,540 | the same | r69 |
| Virus power | derivative at most 35.87 and 37.99 mW | 35.91 mW | 38.03 mW | 35.60 mW | 37.71 mW | r67, sign-off `power`, `goals` |
| Static drop, VDD and VSS | 2.4% | 0.91%, 0.70% | 0.97%, 0.74% | 0.94%, 0.92% | 1.00%, 0.97% | r67, sign-off `ir` |
| Utilization, final; SLVT share | 35% at most | 54.87%; 4.0% | the same | 69.09%; 6.8%, traced by step | the same | r67 |
| DEF sha256 | | `44c4d3cf7f094e0e...` | the same | `bc49c4f2e2d74a45...` | the same | r64, r67 |

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `7503b62` (run r67, about 75 minutes on a loaded
machine) built both layouts with r64's checksums, passed every project check on both, and gave
`SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, and the same for `cbe_1200`,
`cbe_compact` and `cbe_compact_1200`. The commits after `7503b62` change the stuck-at sample check, CI's packages,
documents and records; no input of synthesis, of the layouts or of sign-off changed. Releases 1.4's and 1.5's layouts
and figures stay in their records and in their tags' `runs/signoff.csv`; release 1.6's figures now stand in its rows.
The release runs at the tag:

- `make signoff SIGNOFF_FLAGS=--release` in a clone of the tag `v1.6` (`6e5e99a`) with no tags (run r72) rebuilt
  both DEF files with r67's checksums, passed every project check and gave
  `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, and the same for `cbe_1200`,
  `cbe_compact` and `cbe_compact_1200`, with the pending list empty and each `record` check holding its figures (19
  for the full-size layout's configurations, 20 for the derivative's).
- `make frame` in a second clone without tags (run r73) rebuilt release 1.0 from its commit and held the full-size
  layout to its frame: sign-off's frozen check passed 8 of 8, the SRAM places, special wiring and abstract are
  identical, and the derivative's pins passed the check against release 1.0's DEF, 8 of 8. Its `make views` wrote
  and read back every view of the full-size layout, the capture SDC, chain file and STIL included, with 0 registers
  without a setup check in any mode at either grade, and `make compact-views` did the same for the derivative.
- `make typical` and `make compact-typical` in r73's clone (run r74) measured the typical run on both layouts, each
  meeting its goal: 15.91 and 17.43 mW on the full-size layout (release 1.4: 15.90 and 17.42 mW) and 15.82 and 17.32
  mW on the derivative (goals 15.90 and 17.42 mW).
- `.ci/run` with an empty `HOME` in a clone of `0cc15c8` without tags (run r75) passed. The commits after it change
  documents and records only.

## Release 1.5

Release 1.5 is a compact derivative of release 1.4 for a denser top floorplan: release 1.4's RTL laid out again in a
4:1 outline of at most 80% of release 1.0's die area, with the long edges against the same neighbours and every pin
on release 1.0's edge, in its order and on its layer. Release 1.4's layout stays released and `make signoff`
rebuilds it beside the derivative with the same DEF. The plan's section Release 1.5 gives the area budget from
release 1.4's layout, the outline on the row and site grid, the SRAM arrangement at the new width, the floor, the
pins, the bump map and the clock tree; its review is in [doc/design_review.rst](doc/design_review.rst) (C1 to C9,
none high). The record is [runs/release15.rst](runs/release15.rst).

- The outline is 289.44 x 72.36 um (252 rows, 20,944 um2, aspect 4.000), the largest within the limit. The SRAM
  pairs abut back to back, which gives up release 1.4's blocked gaps and keeps 18.04 um channels and 27.72 um of open
  control region. The plan puts the floor at 249 rows (78%), where the control region passes 73% after placement.
- The bump columns move half a pitch off the die's centre line, so that six columns of 50 um land on the die. The
  top must give exactly this bump phase (integration notes, section Release 1.5).
- The first floorplan met every target (r53, r54). The derivative's settings are `flow/compact.mk` and its build
  folder `build/compact`; the scripts are release 1.4's, with the control width, the gap between pairs and the bump
  offset as settings, which leave release 1.4's DEF unchanged.
- The decide unit bench now catches the nC resolver's deferred entry mutant that the top bench cannot see, and
  `make unit-mutants` runs the project's RTL mutants against the unit benches in CI.

| Target | Limit or goal | Release 1.4, 1.125 GHz | Derivative, 1.125 GHz | Release 1.4, 1.2 GHz | Derivative, 1.2 GHz | Run |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS with every project check | PASS | PASS | PASS | PASS | r45; r58 for all four |
| Die | at most 20,995 um2 for the derivative, aspect 3.96 to 4.04 | 324.00 x 81.00 um, 26,244 um2 | 289.44 x 72.36 um, 20,944 um2, aspect 4.000 | the same | the same | r58, sign-off `goals` |
| Core | | 319.68 x 76.68 um | 285.12 x 68.04 um | the same | the same | r58 |
| Utilization, placed and final | the derivative's from the plan, 67.8% +-1 placed | 53.68%, 55.02% | 67.73%, 69.16% | the same | the same | r58, `check_floorplan`, the flow's final report |
| Rows beside the SRAM pin edges, placed and final | reported | 38.2%, 40.1% | 45.9%, 47.6% | the same | the same | r53, `check_floorplan` |
| Power, virus run | derivative at most release 1.4's, as a goal | 35.87 mW | 35.74 mW | 37.99 mW | 37.85 mW | r45, r58, sign-off `power`, `goals` |
| Power, typical run (`test=stalls`) | derivative at most release 1.4's, as a goal | 15.90 mW | 15.85 mW | 17.42 mW | 17.36 mW | r44, r55 (`make compact-typical`) |
| Setup, `func` and `mbist` at SS | 888.8 ps, 833.3 ps | +70.7 ps | +72.7 ps | +15.2 ps | +17.2 ps | r45, r58, sign-off `slack` |
| Setup, `shift` at SS | 10 ns | +651.9 ps | +612.2 ps | +596.4 ps | +556.7 ps | r45, r58 |
| Hold at FF and SS, every mode | 8 ps uncertainty | +4.8 ps, +11.5 ps | +7.8 ps, +22.1 ps | the same | the same | r45, r58 |
| Static drop, VDD and VSS | 2.4% at the virus power, bumps at 50 um | 0.91%, 0.78% | 1.04%, 0.95% | 0.96%, 0.83% | 1.10%, 1.01% | r45, r58, sign-off `ir` |
| SLVT share | at most 35%, traced above 5.1% | 3.9% | 4.7% | the same | the same | r58, `make slvt-share` |
| Wire | | 383,487 um | 360,053 um | the same | the same | r58, `scripts/layout_census.py` |
| Hold, repair and clock buffers | | 2,073, 3,247, 515 | 1,683, 3,139, 598 | the same | the same | r58 |
| Pins and supply | release 1.0's edges, order and layers; supply on M8 and M9 | release 1.0's frame | the same edges, order and layers | the same | the same | r58 `compact-pin-frame`; r60 `make frame` |
| DRC | sign-off `drc`, every row window drawn | 220 of 222 row windows (r49) | all 157 row windows drawn by the default draw and 17 seeds, each passing | | the same | r54, r58, r57 |

Commands:

- `make signoff` builds release 1.4's layout (`build/flow`) and the derivative (`build/compact/flow`) from a clean
  build folder, runs the project's checks on each (`OWN_CHECKS`, then `make compact-checks`), and signs off
  `signoff/cbe.toml` and `cbe_1200.toml`, then `signoff/cbe_compact.toml` and `cbe_compact_1200.toml`, two at a time.
- `make compact-layout`, `make compact-views` (views named `cbe_compact*` in `build/compact/views`),
  `make compact-checks` and `make compact-typical` do for the derivative what `make layout`, `views`, the project
  checks and `typical` do for release 1.4.
- `make frame` holds release 1.4's frame to release 1.0's and the derivative's pins to release 1.0's edges, order
  and layers (`scripts/check_pin_frame.py`).
- The congestion map and the drop maps of the derivative are `doc/compact/congestion.png` and
  `doc/compact/ir_VDD.png`, `ir_VSS.png`, drawn by the flow's `congestion_map` and `ir_map_signoff` targets from r58.

Runs of release 1.5:

- r53 built the derivative's first layout (90 s on six threads) and r54 signed it off at both grades: every check
  passed but `record`, which had no rows yet. r55 (`make compact-typical`) measured the typical run on that layout,
  and r56 wrote and read back the views of both layouts (every check of the read-back passed for each).
- r57 drew further DRC windows of the derivative with `--seed`: seventeen seeds, each passing `drc` 3 of 3 with no
  marker outside the rules that stock blocks break, drew with the default draw all 157 windows that hold
  standard-cell rows (record, section DRC windows).
- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `7232b10` (run r58, 59 minutes with other jobs on
  the machine) rebuilt release 1.4's layout with its DEF (sha256 `f594b82f391643ee...`) and the derivative with
  r53's (`73fc64ebf63761e1...`), passed every project check on both, and gave
  `SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS cbe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` and
  `SIGNOFF PASS cbe_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`.
  Release 1.4's recorded figures came out unchanged, and the derivative's are now in `runs/signoff.csv`. The commits
  after `7232b10` change documents, records, pictures, the recorded figures and one line of `make test`.
- The tag `v1.5` stands on `d056da0`. `make signoff SIGNOFF_FLAGS=--release` in a clone checked out at that commit
  with no tags (run r59, 54 minutes) rebuilt both DEF files with the same checksums, passed every project check and
  gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, the same for `cbe_1200`,
  `cbe_compact` and `cbe_compact_1200`, with the pending list empty and each `record` check holding its figures
  (19 for release 1.4's configurations, 20 for the derivative's).
- `.ci/run` with an empty `HOME` in a clone of `d056da0` without tags (run r62, 19 minutes) passed. The first such run,
  at `0bf1c14`, where the tag first stood, failed in `make compact-placed`, whose floorplan check ran before the
  placement it reads; `d056da0` orders them, and the tag moved there.
- `make frame` in r62's clone (run r60, 22 minutes) rebuilt release 1.0 from its commit, held release 1.4's layout to
  its frame (frozen check passed, SRAM places, special wiring and abstract identical) and the derivative's pins to
  release 1.0's edges, order and layers (8 of 8). `make typical` and `make compact-typical` in r59's clone (run r61)
  gave 15.90 and 17.42 mW for release 1.4 and 15.85 and 17.36 mW for the derivative, each meeting its goal.

## Release 1.4

Release 1.4 is a power-recovery revision of release 1.3. The plan's section Release 1.4 gives release 1.3's power
budget by group and unit at both grades, names the typical workload before the first attempt (the locked bench's run
`stalls`: idle cycles, mostly fewer than eight candidates, mostly zero and sparse blocks) and orders the savings by
worth. The record, [runs/release14.rst](runs/release14.rst), gives each saving's figures before and after, what failed,
and the flops and buffers before and after.

- The free-running registers of the nC resolver, store, input stage and compare stand behind 72 new clock gates,
  each enabled in every cycle in which a register behind it loads. 7,476 of the 8,244 flops on `clk` are now gated
  (release 1.3: 2,889). `make equivalence-release13` proves the RTL equal to release 1.3's register by register, with
  each gate read as its enable, and the unit benches check that every gate closes when its unit is idle. This took
  6.4 mW of the virus run and 7.3 mW of the typical run at 1.2 GHz.
- Each SRAM's clock gate hangs on its slice's tap instead of the leaves, so the SRAM is clocked about 100 ps ahead of
  its registers: the 708 hold buffers on SRAM pins are gone, and release 1.3's worst path at 1.2 GHz (the store's
  write data into bank 3) went from +16.9 to +104.6 ps (r42).
- Scan-in pins get a hold pass of their own at 10 ps, in place of the flow's 20 ps margin for long wires.
- Power recovery by sizing after global routing found nothing to give back on the gated design. The flow's BIST-mode
  setup pass now changes only the cells of the paths it mends, which took the SLVT share from 7.1% to 3.9% (r43 to
  r44).
- No data-path change was made, so the pipeline, the units' functions and the interface note are release 1.3's.

Runs on the release 1.4 layout:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `0d9f01b` (run r45, 33 minutes) built the layout
  (DEF sha256 `f594b82f391643ee...`), passed every project check and gave
  `SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` and
  `SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`. Each configuration
  holds its virus target as a goal on `power_mw`. The commits after `0d9f01b` change documents, records, the
  recorded figures, the layout picture and drop maps; no input of synthesis, of the layout or of sign-off changed.
  The first candidate, r43 from `8d2278a`, had passed too, with a 7.1% SLVT share.
- `make typical` on the same layout (r44's build, the same DEF) measured the typical run with
  `signoff/cbe_typical.toml` and `signoff/cbe_1200_typical.toml`, each against its own goal: 15.90 mW and 17.42 mW,
  against release 1.3's 22.87 and 24.78 mW on its own layout (r36). `make leakage` gave 1.473 mW at SS and 1.303 mW
  at FF (release 1.3: 1.516 and 1.308 mW).
- `signoff run signoff/cbe.toml --release` and `signoff/cbe_1200.toml --release` on that layout, side by side (run
  r46), gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels` and
  `SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the pending list empty,
  the locked limits compared and each `record` check holding its 19 figures.
- `make signoff` from a clean checkout of `6ab3ef3`, where the tag `v1.4` first stood (run r48, 29 minutes), rebuilt
  the same layout
  (the same DEF checksum), passed every project check and gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels` and `SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with each `record` check holding its 19 figures. The tag moved to a later commit, on which `make test` and `make
  frame` also run in a checkout that holds no tags: they now take releases 1.3 and 1.0 by the commits that those
  releases' tags name. No input of synthesis, of the layout's stages or of sign-off changed.
- `make signoff` in a clone checked out at the tag `v1.4` (`d375139`) with every tag deleted (run r51, 29 minutes)
  rebuilt the same layout, passed every project check and gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels` and `SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with each `record` check holding its 19 figures. `make frame` in that clone (r52) checked out release 1.0 by its
  commit and found the frame and the views as r47 did. The commits after the tag change the README and the records
  only.
- DRC (run r49 and r45's default draw): the default draw and eighteen seeds, each passing `drc` with no marker outside
  the rules that stock blocks break, drew 220 of the 222 windows that hold standard-cell rows, among them (10,5),
  (30,5), (30,7) and (31,0), which no draw of release 1.3 had reached.
- `make frame` in r45's clone (run r47) wrote and read back the views of both grades (66 checks, none failing) and
  held the frame to release 1.0 rebuilt from its tag: sign-off's frozen check passed 8 of 8, and the ten SRAM places,
  the supply grid's special wiring and `cbe.lef` (90,585 bytes) are identical to release 1.0's.

| Workload | Grade | Release 1.3 | Release 1.4 | Target | Run |
|---|---|---|---|---|---|
| virus | 1.125 GHz | 42.17 mW | 35.87 mW (-14.9%) | at most 37.9 mW | r31, r45 |
| virus | 1.2 GHz | 44.70 mW | 37.99 mW (-15.0%) | at most 40.2 mW | r31, r45 |
| typical (`stalls`) | 1.125 GHz | 22.87 mW | 15.90 mW (-30.5%) | at most 18.29 mW | r36, r44 |
| typical (`stalls`) | 1.2 GHz | 24.78 mW | 17.42 mW (-29.7%) | at most 19.82 mW | r36, r44 |

For the top, release 1.4 changes no port, pin, pin order, register or `ID`. The mean clock arrival at the port
registers is about 23 ps later at SS, hold inside the block is thinner, and the chains' order is new
([doc/integration.rst](doc/integration.rst), section Release 1.4).

## Release 1.3

Release 1.3 is the commit tagged `v1.3` (`8056a6b`). The plan's section Release 1.3 derives the timing budget again at 833.3 ps and
lists the paths that fail when release 1.2's layout is timed at 1.2 GHz (run r27: 21 endpoints fail by up to 25.5 ps
and 75 more keep under 35 ps, in the lane's level sum, the decision unit's lambda product and group sums, the nC
unit's deferred and block bits, and the write data into the SRAMs). Synthesis and layout at 833.3 ps on the unchanged
RTL and frame met the grade in the first attempt: every class passes, the worst being the store's write data into
bank 3 (+16.9 ps), and no RTL change was needed, so the decision stays at edge 13. The record,
[runs/release13.rst](runs/release13.rst), gives each class's worst path before and after and what it needed, and the
SLVT share after each repair step. Each mode's constraints take the core period from one table of grades,
`constraints/cbe_grade.sdc`, chosen by `CBE_GRADE`; `signoff/cbe.toml` and `signoff/cbe_1200.toml` judge the same
files.

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `9cf4ce5` (run r31, 41 minutes) built the layout
  (DEF sha256 `1a80b0d2d85700fe...`), passed every project check and gave
  `SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` and
  `SIGNOFF PASS cbe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, the two run side by
  side with six threads each. The commits after `9cf4ce5` change documents, records, the recorded figures, the
  layout picture and drop maps, and the views' targets and scripts; no input of synthesis, of the layout's stages or
  of sign-off changed.
- `signoff run signoff/cbe.toml --release` and `signoff/cbe_1200.toml --release` on that layout, side by side (run
  r34, 38 minutes), gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels` and
  `SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the pending list empty,
  the locked limits compared and each configuration's `record` check holding its 19 figures to its own rows of
  `runs/signoff.csv`.
- `make frame` from a clean clone of `da9be68` (run r33) rebuilt r31's layout and release 1.0 from its tag (r17's DEF
  checksum). Sign-off's frozen check (`signoff/cbe_frame.toml`) found ports, pins, pin order, outline and V7 to M9
  unchanged, and `scripts/compare_frame.py` found the ten SRAM places, the supply grid's special wiring and `cbe.lef`
  equal, the abstract byte for byte (90,585 bytes).
- `make signoff` from a clean checkout of the tag `v1.3` (`8056a6b`, run r35, 33 minutes) rebuilt the same layout
  (the same DEF checksum), passed every project check and gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels` and `SIGNOFF PASS cbe_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with each `record` check holding its 19 figures. The commits after the tag change the README and the records only.
- DRC (run r32 and r31's default draw): the default draw and release 1.2's seventeen seeds, each passing `drc` with
  no marker outside the rules that stock blocks break, drew 218 of the 222 windows that hold standard-cell rows and 227
  of all 297.

`make views` builds the hand-off views into `build/views` and reads each back: one abstract, netlist, GDS and set of
parasitics, and the Liberty and constraint views of each grade:

| View | File | Grade, corner or mode |
|---|---|---|
| Layout | `cbe.gds` | both grades |
| Abstract | `cbe.lef`, byte for byte release 1.0's | both grades |
| Netlist | `cbe.v` | both grades |
| Parasitics | `cbe_slow.spef`, `cbe_fast.spef` | both grades, SS and FF |
| Timing model | `1125/cbe_slow.lib`, `1125/cbe_fast.lib`; `1200/cbe_slow.lib`, `1200/cbe_fast.lib` | each grade, SS and FF, `func` |
| Constraints | `1125/cbe_func.sdc`, `cbe_shift.sdc`, `cbe_mbist.sdc`; the same in `1200/` | each grade and mode, port budgets at the SS mean clock arrival |

On the r33 build, whose layout is r31's, every check of the read-back passed; a view of the wrong grade fails it.

For the top, release 1.3 changes no port, pin, pin order, register or `ID`; the abstract is release 1.0's. The flops'
order in the scan chains is new, their lengths and polarities are release 1.2's
([doc/integration.rst](doc/integration.rst), section Release 1.3).

## Release 1.2

Release 1.2 (tag `v1.2`) folded release 1.1's `CTRL.SKIP_DIS` into the RTL, read `ID` 0x43424503 and ran BIST over
seven data backgrounds, as a new layout in release 1.0's frame at 1.125 GHz. `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of `2937602` (run r24) gave `SIGNOFF PASS cbe` with every project check passing, with +30.0 ps
setup and +14.8 ps hold, 6.3% SLVT and a drop of 1.05% on VDD at 43.1 mW; `--release` on that layout (r25) and
`make signoff` from the tag (r26) passed with the same figures. The record is
[runs/release12.rst](runs/release12.rst).

## Releases and their tags

Each release is a tag, and `make signoff` in a clean checkout of the tag, or of the commit that it names, rebuilds and signs off its layout, as run
r20 did for `v1.1` (both of its layouts with release 1.1's checksums), run r22 did for the layout of `v1.0` (r17's
checksum), r26 for `v1.2`, r35 for `v1.3` and r51 for `v1.4`; `make views` there writes that release's views. A tag's `lock` check now fails, since the locked testbench changed after release 1.7 (section Status). Release 1.4's
layout is also rebuilt, with the same DEF, by `make signoff` at `v1.5`. Release 1.3's typical
power was measured on its own layout (r36) by copying release 1.4's `signoff/cbe_typical*.toml` and
`signoff/cbe_1200_typical*.toml` into a built checkout of `v1.3` and running each with `--only power`:

| Release | Tag and commit | Design | Rebuilt by | Record |
|---|---|---|---|---|
| 1.0 | `v1.0`, `f83e9d5` | the first layout, `ID` 0x43424501, BIST with solid and checkerboard backgrounds (5,123 cycles) | `git checkout v1.0 && make signoff` | [runs/closure.rst](runs/closure.rst), [runs/release.rst](runs/release.rst) |
| 1.1 | `v1.1`, `f30ce9d` | release 1.0 with a metal-only ECO in 11 spare cells: `CTRL.SKIP_DIS`, `ID` 0x43424502 | `git checkout v1.1 && make signoff` (release 1.0, then ECO 1 on it, from `eco/` and `flow/eco1.tcl` at that tag) | [runs/eco1.rst](runs/eco1.rst) |
| 1.2 | `v1.2`, `b273cc1` | a new layout in release 1.0's frame: release 1.1 folded in, `ID` 0x43424503, BIST over seven backgrounds (17,923 cycles) | `git checkout v1.2 && make signoff`: that tag's constraints, flow and `signoff/cbe.toml` build and judge the 1.125 GHz layout of r24 (r27 rebuilt its DEF, sha256 `1a7d1df61de6757a...`, with `make layout`); the tag holds no 1.2 GHz configuration | [runs/release12.rst](runs/release12.rst) |
| 1.3 | `v1.3`, `8056a6b` | release 1.2's design with the 1.2 GHz speed grade: one layout at 833.3 ps, signed off at 1.125 GHz (`cbe`) and 1.2 GHz (`cbe_1200`) in release 1.0's frame | `git checkout v1.3 && make signoff` (both grades side by side; r35 rebuilt DEF sha256 `1a80b0d2d85700fe...`) | [runs/release13.rst](runs/release13.rst) |
| 1.7 | `v1.7`, `34726fc` | release 1.6 with in_qp above 51 an `ERR_KIND` error and the resolver's deferred-slot assertion mended; both layouts placed and routed again, the input ports' buffers held through global routing | `git checkout v1.7 && make signoff` (four configurations), then `make frame`, `make typical`, `make compact-typical` | [runs/release17.rst](runs/release17.rst) |
| 1.6 | `v1.6`, `6e5e99a` | both layouts placed and routed again with the flow's narrowed reset false path; mode `capture` signed off at both grades; chain file and STIL per layout; scan test and stuck-at coverage | `git checkout v1.6 && make signoff` (four configurations), then `make frame`, `make compact-views`, `make typical`, `make compact-typical`; `make scan-capture-fails`, `make stuck-at-target` and `make stuck-at-sample` by hand | [runs/release16.rst](runs/release16.rst) |
| 1.5 | `v1.5`, `d056da0` | release 1.4's layout, and a compact derivative of the same RTL in a 4:1 outline of 289.44 x 72.36 um (79.8% of release 1.0's area) with release 1.0's pin edges, order and layers | `git checkout v1.5 && make signoff` (both layouts, four configurations), then `make typical`, `make compact-typical` and `make compact-views` | [runs/release15.rst](runs/release15.rst) |
| 1.4 | `v1.4`, `d375139` | release 1.3's function, ports and grades with less power: clock gates on the free-running registers, SRAM gates on the taps, a scan-in hold pass, a BIST pass kept to its own paths; the virus run 15% and the typical run 30% below release 1.3 | `git checkout v1.4 && make signoff` (r51 rebuilt DEF sha256 `f594b82f391643ee...` without tags in the checkout), then `make typical` for the typical run | [runs/release14.rst](runs/release14.rst) |

## Status

Closed:

- Release 1.7: a candidate with `in_qp` above 51 disqualified and flagged as `ERR_KIND` in the RTL and the model;
  the resolver's `defer_has_slot` assertion qualified by the candidate's disqualification; a unit bench of the whole
  block and an input-bench case that fail on release 1.6's RTL and pass; both layouts laid out again with the input
  ports' buffers held through global routing, signed off at both grades in every mode with every project check
  passing (r77, and again with the current locked testbench in r95); typical power within its goals on both (r78,
  r96) ([runs/release17.rst](runs/release17.rst)).
- The locked top-level testbench tests each handle in a statement of its own before it reads a member, so no build
  of it reads a member through a null handle; sign-off's coverage is measured in the clone where the old bench had
  stopped, and `signoff/pending` is empty (r92, r95; [runs/bench-handle.rst](runs/bench-handle.rst)).
- Release 1.6: mode `capture` at each grade's period signed off on both layouts at both grades with every project
  check passing (r67); the chains and the test protocol as views read back against the netlist; the scan test of
  each final netlist in both simulators, seen to fail on a swapped chain and a reset pulse; stuck-at coverage by
  class on both layouts with the project's own fault simulator and test generator, its target missed on the plan's
  definition (listed below); the flow's reset false path narrowed to the bypass; OpenSTA's untimed gated registers
  in the views fixed at the views; the nC resolver's deferred positions reconciled and its unit bench made exact;
  the 83 clock buffers explained; `scripts/drc_windows.py` fixed; the moved layouts' DRC windows drawn but one
  ([runs/release16.rst](runs/release16.rst)).
- Release 1.5: the compact derivative in a 4:1 outline of 79.8% of release 1.0's die area, signed off at both grades
  with every project check passing beside release 1.4's layout (r58); its virus and typical power at most release
  1.4's at each grade, held as goals; the SLVT share at 4.7%; the drop at 1.10% at most; the pins on release 1.0's
  edges, order and layers; the floorplan reviewed (C1 to C9) before its layout was judged; views written and read
  back (r56) ([runs/release15.rst](runs/release15.rst)).
- Specification (plan and interface note), review table, reference model with an independent codeword writer and
  decoder, RTL of every unit, self-checking testbench with twelve runs, unit benches, constraints for the three modes.
- Synthesis with an equivalence proof (x taken as free), the flow through floorplan, grid, scan swap and stitch, spare
  cells, placement, clock tree, repair, routing and GDS merge, with the final netlist proved equal to the RTL.
- The register-by-register `rtl` check proves every compare point with no `[[retimed]]` entry
  ([runs/rtl-pairing.rst](runs/rtl-pairing.rst)).
- Release 1.4: the virus run 14.9% and 15.0% below release 1.3 at 1.125 and 1.2 GHz and the typical run 30.5% and
  29.7% below, both held as goals; both grades signed off from a clean build with every project check passing (r45);
  the SLVT share at 3.9% (release 1.3: 5.1%);
  the RTL proved equal to release 1.3's with each clock gate read as its enable; every new gate checked closed when
  its unit is idle by the unit benches; the input skid-buffer lines that the top bench misses at 888.8 ps reached and
  checked by a unit-bench case ([runs/release14.rst](runs/release14.rst)).
- Release 1.3: the 1.2 GHz speed grade on one layout with 1.125 GHz, both signed off from a clean build with every
  project check passing, the release bars passed at both grades, the frame of release 1.0 shown equal in a recorded
  run, and the SLVT share traced step by step ([runs/release13.rst](runs/release13.rst)).
- Release 1.2: `SKIP_DIS` folded in and on a scan chain, BIST over seven data backgrounds, a new layout in the frame
  of release 1.0 ([runs/release12.rst](runs/release12.rst)).
- BIST fault detection at the top level and on both netlists: stuck, address, inverting and idempotent couplings
  between words, NPSF, and state, rise and fall couplings within a word between bits of equal and unequal parity,
  drawn from three seeds over all ten SRAMs. On the release 1.1 RTL every BIST run fails with a line for each of its
  three equal-parity couplings. Sign-off's `faults` check plants the two-background march and a comparator blind to
  one bit, and the bench catches both.
- The bench's scoreboard checks a winner stream of no words, which the `errors` run reaches twice.
- Mutants: every survivor that release 1.1 listed for `--seed 2` and `--seed 3` has a test that catches it or a written
  proof of equivalence, and so has every survivor of the three draws on the release 1.2 RTL
  ([runs/release12.rst](runs/release12.rst), section Mutants).
- DRC on the release 1.4 layout: the default draw and eighteen further seeds, each passing with no marker outside
  the rules that stock blocks break, drew 220 of the 222 windows that hold standard-cell rows and 233 of all 297,
  among them the four that release 1.3's draws had missed (run r49, record [runs/release14.rst](runs/release14.rst),
  section DRC windows).
- Hand-off views: `make views` builds the GDS, LEF, netlist and SPEF per corner once, and the Liberty at SS and FF and
  the SDC per mode for each grade, and reads every one back. On the release 1.4 layout every check of the read-back
  passed (r47).
- Releases 1.0, 1.1, 1.2 and 1.3 rebuild from their tags, and 1.4 from its tag in a checkout without tags (r51), as
  from the commit where its tag first stood (r48).
  Each tag holds the locked testbench of its day. Since `dd7eb12` the locked copy of `tb/cbe_tb_tests.svh` differs
  from every tag's, so sign-off's `lock` check fails in a checkout of a tag (`signoff lock` at `v1.7` gave LOCK
  FAIL); the tags' other results stand as their records give them.
  `make frame` and `make equivalence-release13` take releases 1.0 and 1.3 by commit, so they run in a checkout
  without tags.

Open and known weaknesses:

- Stuck-at coverage misses the plan's 98% on its definition: 88.94% and 88.98% of the testable faults on release
  1.7's two layouts with 1,800 s of test generation (r85; release 1.6's: 89.10% and 89.11%, r69), and 87.20% and
  86.70% with the 600 s of `make signoff` (r95), since about 24,000 faults that the test generator proves untestable
  under the protocol count as testable. Most lie on the load-enable multiplexers in front of gated registers, which
  only a closed gate uses. Without them the figures are 98.50% and 98.86%. The full-size layout leaves 3,271 faults
  not detected against release 1.6's 1,966, not sorted by cause. `make stuck-at-target` fails, and stays as a
  listed miss.
- What scan does not test: faults that need a reset pin low in capture (the protocol holds both high), the logic that
  only the SRAMs observe or that only their read data control (16,688 faults, left to BIST, whose own comparators
  are not fault-simulated), and the reset synchronizers. Transition faults of the at-speed capture were not graded.
  The STIL holds no BIST procedure, and no pattern file in STIL.
- The fault simulator was checked against the simulator on samples of 20, 20 and 10 faults only, and an earlier
  version of that check disagreed on two faults of release 1.5's netlist, one through a fault of the check itself
  (record release16). Its chain-test class rests on one simulated shift cycle, and faults given up at the SAT
  solver's conflict limit (2,412 and 2,854) count as not detected. The patterns are not compacted.
- The scan test's Verilator run uses two-state flop and clock-gate models of its own, because the kit's flop models
  scrambled the shift in Verilator for a reason not found; the four-state run uses the kit's models. The STIL was
  read back only by the project's own reader.
- The scan enable's tree is held constant in every timed mode and is not timed; the protocol gives it a dead cycle
  of 10 ns to settle. The power and drop of capture with random loaded states were not analysed.
- DRC windows of release 1.7's layouts (r87): the default draw and 15 and 13 further seeds, each passing, drew 221
  of the full-size layout's 222 row windows and 153 of the derivative's 157; (32,2) and the derivative's (4,4),
  (4,6), (25,4) and (26,0) were drawn by none. `make stuck-at-sample` and `make scan-capture-fails` ran on both of release 1.7's
  netlists (r81 and r86): 20 sampled faults agree on each, and 42 and 13 of 64 patterns fail with the swapped
  chain, as they should. The samples are small.
- The block bench of release 1.7 holds both outputs ready, sends without gaps, resets once and reads three internal
  names of the resolver; its random runs hold no `ERR_CAND`, `ERR_LAST`, `ERR_SIZE` or all-disqualified macroblock.
  The four-state simulator reports a failed assertion and runs on, so only its exit status fails the run. The
  locked top-level testbench never sends `in_qp` above 51 and its reference does not judge it, so sign-off's bench
  does not exercise the mend.
- The full-size layout's tree builder kept its leaf buffers in one SLVT family, which took the SLVT share to 7.1%
  (release 1.6: 4.0%), under the limit of 35%; the derivative's tree is RVT. The flow does not pin the family.
- DRC windows of release 1.6's layouts (r71): all 157 of the derivative's row windows and 221 of the full-size
  layout's 222 were drawn by full `drc` runs, each passing. The full-size layout's window (32,2) was drawn by none
  of 49 draws. Release 1.4's windows (29,5) and (29,6), which no earlier draw reached, were drawn on the new layout.
- The derivative's power margins are thin: 0.27 and 0.29 mW under release 1.4's virus power (35.87 and 37.99 mW,
  r95), and 0.18 and 0.19 mW under its typical power (15.90 and 17.42 mW, r96), 1.2% or less. The full-size layout's
  typical power is 0.06 and 0.07 mW under the same figures.
- The derivative's drop holds only for the bump phase that the integration notes give (columns half a pitch off the
  die's centre line). No other phase was analysed, and a grid centred on the die would land five columns only.
- No outline smaller than 252 rows was tried; the plan puts the floor at 249 rows.
- The derivative's congestion map is drawn from OpenROAD's own global route of its clock-tree database, since the
  flow's router writes no map; its figures in the record are the router's own.
- The number of clock buffers follows each tree build's leaf clusters: release 1.5's derivative had 83 more than
  release 1.4's layout, and release 1.6's full-size layout has 43 more than its derivative. The tree builder's
  reports do not say why it chose its cluster sizes ([runs/clock-buffers.rst](runs/clock-buffers.rst)).
- DRC and LVS decks: the DRC deck is the flow's, since ASAP7 has no sign-off deck. ASAP7 has no LVS deck either, so
  LVS traced metal and vias to the cells' pins and took the SRAMs as black boxes. The SRAMs' timing and power rest on
  a typical view only and are estimates.
- BIST's modelled faults are a sample: 18 drawn pairs within a word over three seeds, of 4,032 ordered pairs, and a
  few fixed cells. Inverting couplings within a word, read disturb, retention and active neighbourhood faults are not
  modelled. Two faults in one SRAM would hide a miss of one of them, since the bench reports by SRAM. No mutant draw
  has touched the direction of march element 4; its test rests on a mutated copy that the record names.
- The `SKIP_DIS` mid-traffic case sees one winner a macroblock, so a change that applied the new value out of order
  within a macroblock could pass where no decision shows it.
- `LANES` = 3 is simulated at the top level only, and was not synthesized or laid out; its decision latency is 14
  cycles, at the limit. Sign-off's bench cannot override parameters, so `make lanes3` runs the testbench on a copy of
  the top with three lanes.
- The clock chains hold 1,171 or 1,172 flops each, against the plan's 1,000, because the design has more flops than
  estimated.
- The cell count is 36,061 against the requirements' estimate of 50,000; the design was not padded (see the plan's
  Units section).
- The SLVT share is traced by step and unit, but each repair of the layout tool except the BIST pass sizes all cells
  together and swaps flavours both ways, so a step's change mixes gains and losses (tools notes, section Layout).
- In the flow's BIST pass 11 endpoints have no setup check: the zero bits of `ID`'s upper half on `reg_rdata`, which
  a tie cell drives. Since release 1.6 the flow times the first stages of the three reset synchronizers
  (`make reset-timing`).
- Recovery spent slack: setup at 1.2 GHz is +15.2 ps (release 1.3: +16.9 ps), `mbist` setup +15.2 ps (+22.5 ps),
  and hold at FF +4.8 ps (+17.4 ps), on a scan-in pin, whose own hold margin in the flow is 10 ps.
- The worst VSS drop rose by 0.02 points at both grades (0.83% at 1.2 GHz), at the root of the input register's gated
  tree, while VDD fell; both are far under 2.4%.
- Sign-off's branch coverage fell from 98.7% to 95.8% at 1.125 GHz (limit 90%), and its mutant draw has three
  survivors, which a mutants-only run on the same RTL (r50) drew again:
  - a lane run mutant (`rtl/cbe_lane.sv:218`) in logic that release 1.4 did not change: a written proof in the record
    shows that it changes no output, given the lanes' load spacing, which sign-off's proof does not assume;
  - a store entry gate's reset term inverted (`rtl/cbe_store.sv:149`), which changes only power and the reset of
    entries that are never read before they are opened; the store unit bench catches it, since the gate then opens
    when idle;
  - a deferred entry's load condition stuck at 1 (`rtl/cbe_nc.sv:883`). In the mutated netlist it loads only the
    nonzero flag of the entry for luma block 2 from blocks that do not wait. Release 1.4's record argued that it
    changes a disqualified candidate's length; that holds only for the whole condition stuck at 1 on every field.
    The drawn mutant changes no output that we could find, since the accumulator already has each block's flag from
    the block port. Since release 1.5 the decide unit bench catches it, and since release 1.6 it checks every
    deferred result exactly against its model of the deferred table, in both simulators. `make unit-mutants` runs
    it in CI (records [runs/mutant-deferred-entry.rst](runs/mutant-deferred-entry.rst) and
    [runs/nc-deferred.rst](runs/nc-deferred.rst)). Sign-off's figure comes from the locked top bench, so it still
    lists the survivor.

  The written proofs are arguments, not a tool's proofs, and the last two survivors have no test at the top level,
  only unit-bench cases.
- The input register's gate stays open in idle cycles while `in_ready` is high, because the input register loads the
  pins then and must keep release 1.3's values; the nC resolver's seven tag stages (427 flops) stay on the
  free-running clock (plan, section Release 1.4).
- No data-path saving was made (no SRAM write skipped for an all-zero word), so the SRAMs draw as in release 1.3.
- The arrays gated by entry became packed arrays, so 2,490 register bits have new names in the netlists; the proof
  against release 1.3 pairs them by function.
- `make lanes3` runs the bench at three lanes at the 1.125 GHz grade's clock only.
- With the top bench at 888.8 ps, four lines of the input unit's skid buffer are never reached by sign-off's coverage,
  which reads the top bench only; the input unit bench's skid case reaches and checks them in both simulators.
- The locked limits give port budgets for `func` and `mbist` only. Sign-off needs a delay on every port in `shift`
  too, so the configuration keeps the functional budgets there.
- The hand-off views carry the place-and-route tool's `generated-by` line, which names it.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, lint, the testbench (twelve runs, in Verilator), sign-off's function checks
(lock, design, bench, coverage, mutants) for both grades side by side, synthesis and its equivalence proof, the
flow through placement with the placed-design and floorplan checks, the placed netlist's proof against the
synthesized one, early sign-off on the placed DEF for both grades, the scan shift check on the placed netlist, the
scan views, random stuck-at patterns and the scan test on the placed netlist (`make scan-placed`), the four-state
run on the RTL, and the proof of the RTL against release 1.3's (`make equivalence-release13`).

`make test`, and so CI, also runs every testbench run at three lanes (`make lanes3`) and the unit benches under
`tests/unit` in the four-state simulator and in Verilator (`make unit`). `make signoff` runs the testbench at four
lanes on the RTL and both netlists through sign-off. The testbench in the four-state simulator
([tools/README.rst](tools/README.rst)) is run by hand.

    make signoff     # from a clean build folder to GDS, the project's own checks, and sign-off at both grades
    make signoff SIGNOFF_FLAGS=--record   # the same, writing each grade's figures to runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release  # the same, with the release bars
    make views       # hand-off views in build/views, each grade's Liberty and SDC in build/views/1125 and 1200,
                     # the chain file and a STIL protocol file per grade
    make scan-capture stuck-at   # the scan test and the stuck-at coverage of the final netlist (in make signoff)
    make stuck-at-target stuck-at-sample scan-capture-fails   # the coverage target, the faulty-netlist sample and
                     # the scan test's failing cases, run by hand
    make frame       # release 1.0 rebuilt from its commit in build/release10, and this layout's frame held to it
    make typical     # the typical run's power at both grades on the layout, each against its goal
    make compact-layout compact-views compact-checks compact-typical   # the same for the compact derivative
    make unit-mutants  # the project's RTL mutants, each of which a unit bench must catch
    make leakage     # leakage of the final netlist at SS and FF, for the record

The full-size layout lies in `build/flow` and its views in `build/views`; the compact derivative's in
`build/compact/flow` and `build/compact/views`, from `flow/compact.mk`, which starts from `flow/config.mk`. `make
test` also places the derivative and runs its floorplan and placed checks, and runs `make unit-mutants`.

Each layout is built once, with six threads (`NUM_CORES`; the layout repeats exactly only at a fixed count), for
833.3 ps. `make signoff` then runs `signoff/cbe.toml` (1.125 GHz) and `signoff/cbe_1200.toml` (1.2 GHz) side by side
on the full-size layout, and `signoff/cbe_compact.toml` and `cbe_compact_1200.toml` on the derivative, six threads
each (`SIGNOFF_CORES`), with their logs in `build/signoff/NAME.log`, while the project's checks of the two layouts
run in turn beside them, and passes only if all four give SIGNOFF PASS and every project check passes.

`build/` is a plain folder in a fresh checkout. The project needs:

- the `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, KLayout and Verilator;
- Python 3 with pytest, and git for `make frame`;
- g++ and the CaDiCaL SAT solver's library (Debian's `libcadical-dev`), which the fault simulator's engine links;
- the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests, generated test vectors (`tests/cases`), unit benches, the faults that sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`), the table of speed grades (`cbe_grade.sdc`) and the layout flow's SDC |
| `flow/` | flow settings and hook scripts: outline, floorplan, grid, scan, port buffers, clock tree and SRAM gates, scan-in hold, repair and power recovery, SLVT tables by step, views, drop maps, pictures |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, placed design, scan shift, SLVT share, frame of release 1.0, unit benches), DRC windows drawn, BIST slack and path classes from sign-off's tables, worst paths by class, the SLVT trace by step, the power budget from sign-off's power table, leakage at SS and FF |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the two grades (`cbe.toml` at 1.125 GHz, `cbe_1200.toml` at 1.2 GHz, both with `cbe_common.toml`), the typical run's power at each grade (`cbe_typical.toml`, `cbe_1200_typical.toml`, each with its own limits file), the frame check against release 1.0 (`cbe_frame.toml`), locked limits, pending list |
| `doc/` | plan, interface, design review, integration notes, drop maps, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/release11/` | release 1.1's ECO 1 on release 1.0's layout, as it stood at commit `f30ce9d` (tag `v1.1`), where it runs from its original paths (`eco/*.patch`, `flow/eco1*.tcl`, `scripts/eco_*`, `signoff/cbe_eco1.toml`) through that commit's `make signoff`; neither the build nor CI reads it, and no later layout needs an ECO |
