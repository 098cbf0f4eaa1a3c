# Hymettus-CBE

Hymettus-CBE is the CAVLC bit-count estimator of an H.264 encoder's mode decision. For each macroblock it takes the
quantized residual of up to eight candidate predictions, one 4x4 block a cycle, computes each candidate's exact CAVLC
length, forms the cost `lambda(QP) x bits + distortion`, and returns the cheapest candidate while streaming its
coefficients to the entropy coder. It is one flat block in ASAP7 at 1.125 GHz, with four lane length engines, ten
256x64 SRAMs (an eight-bank residual store and a two-bank above-row count buffer), a register port on its own clock and
a memory BIST controller.

![Routed layout](doc/layout.png)

Release 1.1 adds `CTRL.SKIP_DIS`, which disqualifies skip candidates, and reads `ID` 0x43424502. It is a metal-only
ECO of the release 1.0 layout in eleven of its spare cells (section Release 1.1).

The design is specified in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

All figures are from run r19, the `make signoff SIGNOFF_FLAGS=--record` run from a clean checkout of commit
`111328d`, which rebuilt the release 1.0 layout and then ECO 1 on it, unless the last column names another run. Its
verdicts are **SIGNOFF PASS** for `signoff/cbe.toml` (release 1.0) and for `signoff/cbe_eco1.toml` (release 1.1),
and every project check passed on both layouts. The figures are recorded in `runs/signoff.csv` and described in
[runs/closure.rst](runs/closure.rst) and [runs/eco1.rst](runs/eco1.rst). The release 1.0 layout of r19 is that of r17
(the same DEF checksum), and where the two releases differ the result names both. The commits after `111328d` add
documents, run records, the record of figures, and the scripts that draw the ECO picture and list the DRC windows
that its nets cross; no input of synthesis, of either layout or of sign-off changed.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +32.8 ps in `func` and `mbist`, both releases | r19, sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +15.8 ps (FF), +29.6 ps (SS) in every mode, both releases | r19, sign-off `slack` |
| Register clock | 200 MHz, asynchronous | met; crossings listed and checked | r19, sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +627 ps, hold +15.8 ps; every chain shifts, both releases | r19, sign-off `slack`, `make scan-shift`, `make eco1-scan-shift` |
| Port budgets | south in 356 ps, north out 400 ps, register port 2.5 ns | met, counted from the mean clock arrival | r19, sign-off `sdc`, `slack` |
| SLVT share | at most 35% of instances | 3.4%, both releases | r19, `make slvt-share`, `make eco1-slvt-share` |
| Utilization | 53% | 53.21% after global placement with scan flops and spare cells; 54.9% after layout, both releases | r17 (global placement), r19 |
| Outline | 4:1, fixed at RTL freeze; die at most 26,244 um2 | die 324.00 x 81.00 um (26,244 um2), core 319.68 x 76.68 um | r19, sign-off `goals`, `frozen` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only; M8 and M9 unchanged by the ECO | r19, sign-off `routing`, `frozen` |
| Static IR drop | 3% at 1.25 x virus power, so 2.4% at the virus power | VDD 1.00%, VSS 0.73% at 42.3 mW, both releases | r19, sign-off `ir`, `power` |
| Decision latency | at most 14 cycles after the last beat | 13 | r19, bench `sustained` |
| Throughput | 8 candidates in 224 cycles | 210 cycles a macroblock | r19, bench `sustained` |
| Throughput at `LANES` = 3 | lanes/4 of the rate, so at most 298 cycles | 280 cycles a macroblock, decision within 14 | `make lanes3` (`sustained`) in `make test` |
| Size | about 50,000 cells, ten 256x64 SRAMs | 35,642 cells after synthesis (35,774 for the patched RTL), 43,779 placed with 420 spare cells and 40 ties among them; ten SRAMs | r19, sign-off `size`, `placement` |
| Verification | self-checking bench, coverage, mutants | 12 of 12 runs pass on the RTL and on both netlists of each release; lines 100%, branches 99.2%; mutants 30 of 30 and 19 of 20 caught in each | r19, sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| BIST | passes in simulation on the final netlist | finds a stuck cell, an address fault, a coupling fault and an NPSF, each in its own SRAM, and passes once they are released, from random and all-ones starts | r19, sign-off `gatesim` (runs `test=bist,...`) |
| Equivalence | final netlist equal to the RTL | proved register by register, every compare point, no exception; the ECO netlist against the patched RTL and its resynthesized netlist | r19, sign-off `rtl`, `equiv` |
| Spare cells | for metal-only fixes | 20 groups, 420 cells (1.08% after global placement) with 40 SDFH flops, off the chains; 11 used by ECO 1, 409 left | r19, `make check_floorplan`, `make eco1-floorplan` |
| ECO 1 | metal-only: no cell added, removed, moved or resized | 0 of each; 27 nets rerouted, the 27 that the mapping touches | r19, sign-off `frozen`, `goals` |

The drop maps of the power-virus run are in `doc/ir/`: before the grid fixes (`ir_before_*.png`, run r12), after them
(`ir_after_*.png`, run r14) and on the released layout (`ir_final_*.png`, r17, drawn from the release sign-off run's
own solution). The records are [runs/ir-before.rst](runs/ir-before.rst) and [runs/ir-after.rst](runs/ir-after.rst),
which also says why the flow's own map read 1.05% where sign-off reads 1.00%. The table of runs is
[runs/runs.rst](runs/runs.rst). Chip integration takes the block with [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is the one signed off:

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `2a3cbe1` built synthesis and every stage of
  the layout, and gave SIGNOFF PASS with every project check passing (record [runs/closure.rst](runs/closure.rst),
  figures in `runs/signoff.csv`, worst paths in the record).
- `signoff run signoff/cbe.toml --release` on that layout gave SIGNOFF PASS, 29 checks passed, with the pending list
  empty and the recorded figures matched (record [runs/release.rst](runs/release.rst)).
- The commits from `2a3cbe1` to the tag change documents, run records and the scripts that write and read back the
  hand-off views; no input of synthesis or of the layout changed. `make signoff` from a clean checkout of the tag
  rebuilt the same layout (the same DEF checksum) and gave SIGNOFF PASS, 29 checks passed, with the `record` check
  holding its figures to `runs/signoff.csv` and every project check passing (record
  [runs/release.rst](runs/release.rst), section Rebuild of the tag).

The hand-off views are built by `make views` from that build into `build/views`, and each is read back:

| View | File | Corner or mode |
|---|---|---|
| Layout | `cbe.gds` | |
| Abstract | `cbe.lef` | |
| Timing model | `cbe_slow.lib`, `cbe_fast.lib` | SS and FF, `func` |
| Netlist | `cbe.v` | |
| Parasitics | `cbe_slow.spef`, `cbe_fast.spef` | SS and FF |
| Constraints | `cbe_func.sdc`, `cbe_shift.sdc`, `cbe_mbist.sdc` | each mode, port budgets at the SS mean clock arrival |

[doc/integration.rst](doc/integration.rst) says how chip integration uses them and what rests on estimates. What is
closed and what stays open is listed below.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. `rtl/` holds the release 1.0 RTL, which the lock now guards, so that `make`
rebuilds the released database from unchanged files. The change is made as follows
(plan, section ECO 1; record [runs/eco1.rst](runs/eco1.rst)):

- `eco/rtl.patch` (the RTL change) and `eco/bench.patch` (the testbench change, written from the interface note)
  apply to a copy of the checkout in `build/eco1/src`, which `make eco1-synth` synthesizes and proves against its RTL.
- `flow/eco1.tcl` maps the changed cones onto spare cells of the released routed database and routes only the nets
  it touches, holding every other wire. The flow's final report and GDS merge then run on it as on any layout.
- `signoff/cbe_eco1.toml` signs the ECO layout off with the same locked limits. Its `[frozen]` table starts from the
  released DEF and keeps placement, base layers, clock tree, pins, pin order, outline and the layers V7 to M9, and its
  goals hold no cell added, removed, moved or resized and at most the 27 touched nets rerouted.

Run r19 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `111328d`) rebuilt the release 1.0 layout with
the DEF checksum of r17 (`d020eaca...`) and ECO 1 on it (`6bde706c...`), and gave:

- `SIGNOFF PASS cbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- `SIGNOFF PASS cbe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

and `make signoff passed: SIGNOFF PASS on both configurations`, with every project check passing on both layouts.
`make signoff` from a clean checkout of the tag (run r20) rebuilt both layouts with the same checksums and gave SIGNOFF
PASS on `cbe` (29 passed) and `cbe_eco1` (30 passed), with the `record` check holding the figures of both to
`runs/signoff.csv` (record [runs/eco1.rst](runs/eco1.rst), section Rebuild of the tag).

ECO 1 uses 11 spare cells, 9 in group `control_1` beside the register file and 2 in `control_3` nearest the cost
stage, and leaves 409, 39 of them flops. Its worst sign-off slack is +32.8 ps setup (SS) and +15.8 ps hold (FF) in
`func` and `mbist`, and +627.2 ps setup and +15.8 ps hold in `shift`, as in release 1.0; through the ECO cells
themselves the worst is +63.3 ps setup and +44.7 ps hold (the flow's timing, record `eco1`). The drop stays at 1.00%
(VDD) and 0.73% (VSS) at 42.3 mW, and the SLVT share at 3.4%. Every DRC window that a rerouted net crosses was drawn
by four further seeds with no marker outside the stock rules. The new `SKIP_DIS` register is not on a scan chain,
so the release 1.0 chains and shift programs stay valid ([doc/integration.rst](doc/integration.rst), section
Release 1.1).

`make views` writes the release 1.0 views into `build/views` and those of the ECO layout into `build/views/eco1`, and
reads both sets back. On the r19 build every check of both sets passed, and the ECO's abstract is byte for byte that
of release 1.0. The picture shows the 27 touched nets over the control region, with the two SRAM columns
above it:

![ECO 1's touched nets](doc/eco1_nets.png)

## Status

Closed:

- Specification (plan and interface note), review table, reference model with an independent codeword writer and
  decoder, RTL of every unit, self-checking testbench with twelve runs, unit benches, constraints for the three modes.
- Synthesis with an equivalence proof (x taken as free), the flow through floorplan, grid, scan swap and stitch, spare
  cells, placement, clock tree, repair, routing and GDS merge, with the final netlist proved equal to the RTL.
- The register-by-register `rtl` check proves every compare point with no `[[retimed]]` entry
  ([runs/rtl-pairing.rst](runs/rtl-pairing.rst)).
- BIST fault detection at the top level and on both netlists: four fault kinds in the SRAM model, selected by
  plusargs, each expected in exactly its own SRAM's fail bit.
- Sign-off of the level: SIGNOFF PASS from a clean build, with the project's own checks passing (floorplan, scan and
  spare-cell targets, placed design, scan shift through every chain, four-state run on the RTL and the final netlist,
  SLVT share).
- DRC on 230 of the die's 297 windows over 13 draws ([runs/drc-coverage.rst](runs/drc-coverage.rst)), with no
  marker outside the rules that stock blocks break; the 67 windows never drawn are listed there.
- Hand-off views: `make views` builds the GDS, LEF, Liberty at SS and FF, the netlist, SPEF per corner and the SDC per
  mode, and reads every one back.
- Release 1.1 as a metal-only ECO: the patched RTL and bench, the ECO stage on the released database, and sign-off
  of the ECO layout with its frozen table and goals, all in `make signoff`; every DRC window that a rerouted net
  crosses drawn ([runs/eco1.rst](runs/eco1.rst)).
- The release 1.0 mutant that loads `u_nc.read_column_q` on every cycle is proved equivalent
  ([runs/mutant-read-column.rst](runs/mutant-read-column.rst)).
- The drop maps are drawn from sign-off's own solution, and the record says why the flow's map differed.

Open and known weaknesses:

- One mutant of sign-off's draw survives in both releases: `u_nc.win_bad_q` reset stuck at 1. A candidate's last
  block writes its entry before any decision can select that candidate, so the reset value is never read. Further
  draws pass the bars but leave survivors that no test catches yet. On the release 1.0 RTL, `--seed 2` leaves the
  resets of `u_store.queue_cand_q` and `u_store.final_q` and the lane clock gate's reset term (each overwritten or
  masked before it is read), and `u_nc.read_column_q` loaded on every cycle, now proved equivalent. On the patched
  RTL (release 1.1), `--seed 2` leaves those and `u_regs.armed_q` held armed after an access, which repeats the same
  access while the request stays high and is visible only through an error that arrives between the repeats of a
  `STATUS` clear or a read that straddles a core reset; `--seed 3` leaves reset terms of `u_store` and `u_input`
  and `u_store.empty_stream` stuck at 0, which only a winner with no stored beat reaches. No draw put a mutant on
  the ECO's own logic.
- The testbench's scoreboard does not handle a winner stream of no words (a macroblock whose every candidate is
  disqualified and whose lowest ID lies wholly past beat 216); the block then sends no word, as the interface note
  says, but the bench cannot check that case. The `SKIP_DIS` mid-traffic case sees one winner a macroblock, so a
  change that applied the new value out of order within a macroblock could pass where no decision shows it.
- DRC: 67 windows were never drawn in the 13 runs, 54 of them at least half over SRAMs, which have no layout; about 18
  of the 67 could be drawn by further seeds, which were not run. The DRC deck is the flow's, since ASAP7 has no
  sign-off deck. ASAP7 has no LVS deck either, so LVS traced metal and vias to the cells'
  pins and took the SRAMs as black boxes. The SRAMs' timing and power rest on a typical view only and are estimates.
- The BIST's backgrounds write bits of equal parity alike, so an intra-word coupling between bits of equal parity is
  not found. Only one cell of one SRAM carries each modelled fault.
- `LANES` = 3 is simulated at the top level only, and was not synthesized or laid out; its decision latency is 14
  cycles, at the limit. Sign-off's bench cannot override parameters, so `make lanes3` runs the testbench on a copy of
  the top with three lanes.
- The clock chains hold about 1,150 flops each, against the plan's 1,000, because the design has more flops than
  estimated. No capture mode is constrained and no test patterns are generated.
- The cell count is 35,642 against the requirements' estimate of 50,000; the design was not padded (see the plan's
  Units section).
- The locked limits give port budgets for `func` and `mbist` only. Sign-off needs a delay on every port in `shift`
  too, so the configuration keeps the functional budgets there.
- The hand-off views carry the place-and-route tool's `generated-by` line, which names it.
- The ECO's new register is not on a scan chain, so its logic is not reached by scan. The stage guards one
  neighbouring net by name (`net2268`), found when a check pass moved it; a different released layout would need
  the stage run again to find its own.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, lint, the testbench (twelve runs, in Verilator), sign-off's function checks
(design, bench, coverage, mutants), synthesis and its equivalence proof, the flow through placement with the
placed-design and floorplan checks, the placed netlist's proof against the synthesized one, early sign-off on the
placed DEF, and sign-off's lock, design and bench checks of release 1.1 on the patched copy (`make eco1-function`).

`make test`, and so CI, also runs every testbench run at three lanes (`make lanes3`) and the unit benches under
`tests/unit` in the four-state simulator and in Verilator (`make unit`). `make signoff` runs the testbench at four
lanes on the RTL and both netlists through sign-off. The testbench in the four-state simulator
([tools/README.rst](tools/README.rst)) is run by hand.

    make signoff     # from a clean build folder to GDS, then ECO 1 on it, sign-off and the own checks of both
    make signoff SIGNOFF_FLAGS=--record   # the same, writing the runs' figures to runs/signoff.csv
    make eco1-layout # the patched copy, its synthesis and proof, and the ECO on the released layout
    make views       # hand-off views of both layouts: build/views and build/views/eco1

`build/` is a plain folder in a fresh checkout. The project needs:

- the `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, KLayout and Verilator;
- Python 3 with pytest, and `patch` and `rsync` for the ECO's copy;
- the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests, generated test vectors (`tests/cases`), unit benches |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and for the layout flow |
| `flow/` | flow settings and hook scripts: outline, floorplan, grid, scan, clock tree, repair, drop maps, ECO 1 |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, placed design, scan shift, SLVT share, unit benches, DRC windows drawn and crossed), the ECO's copy |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `eco/` | release 1.1 patches of the RTL and the testbench, applied by make to a copy in `build/eco1/src` |
| `signoff/` | sign-off configurations (`cbe.toml`, `cbe_eco1.toml`, their shared `cbe_common.toml`), locked limits, pending list |
| `doc/` | plan, interface, design review, integration notes, drop maps, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
