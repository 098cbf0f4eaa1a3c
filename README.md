# Hymettus-CBE

Hymettus-CBE is the CAVLC bit-count estimator of an H.264 encoder's mode decision. For each macroblock it takes the
quantized residual of up to eight candidate predictions, one 4x4 block a cycle, computes each candidate's exact CAVLC
length, forms the cost `lambda(QP) x bits + distortion`, and returns the cheapest candidate while streaming its
coefficients to the entropy coder. It is one flat block in ASAP7 at 1.125 GHz, with four lane length engines, ten
256x64 SRAMs (an eight-bank residual store and a two-bank above-row count buffer), a register port on its own clock and
a memory BIST controller.

![Routed layout](doc/layout.png)

The design is specified in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

All figures are from the `make signoff` run from a clean checkout of commit `2a3cbe1`, whose figures are recorded in
`runs/signoff.csv` and described in [runs/closure.rst](runs/closure.rst), unless the last column names another run.
The verdict of that run is **SIGNOFF PASS**, and every project check passed. Later commits change only documents, run
records and the record of figures, so their layout is the same.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +32.8 ps in `func` and `mbist` | sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +15.8 ps (FF), +29.6 ps (SS) in every mode | sign-off `slack` |
| Register clock | 200 MHz, asynchronous | met; crossings listed and checked | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +627 ps, hold +15.8 ps; every chain shifts | sign-off `slack`, `make scan-shift` |
| Port budgets | south in 356 ps, north out 400 ps, register port 2.5 ns | met, counted from the mean clock arrival | sign-off `sdc`, `slack` |
| SLVT share | at most 35% of instances | 3.4% | `make slvt-share` |
| Utilization | 53% | 53.21% after global placement with scan flops and spare cells; 54.9% after layout | `make check_floorplan`, sign-off `placement` |
| Outline | 4:1, fixed at RTL freeze; die at most 26,244 um2 | die 324.00 x 81.00 um (26,244 um2), core 319.68 x 76.68 um | sign-off `goals` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only | sign-off `routing` |
| Static IR drop | 3% at 1.25 x virus power, so 2.4% at the virus power | VDD 1.00%, VSS 0.73% at 42.3 mW | sign-off `ir`, `power` |
| Decision latency | at most 14 cycles after the last beat | 13 | bench `sustained` |
| Throughput | 8 candidates in 224 cycles | 210 cycles a macroblock | bench `sustained` |
| Throughput at `LANES` = 3 | lanes/4 of the rate, so at most 298 cycles | 280 cycles a macroblock, decision within 14 | `make lanes3` (`sustained`) |
| Size | about 50,000 cells, ten 256x64 SRAMs | 35,642 cells after synthesis, 43,779 placed (420 spare cells and 40 ties among them); ten SRAMs | sign-off `size`, `placement` |
| Verification | self-checking bench, coverage, mutants | 12 of 12 runs pass on the RTL and on both netlists; lines 100%, branches 99.2%; mutants 30 of 30 and 19 of 20 caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| BIST | passes in simulation on the final netlist | finds a stuck cell, an address fault, a coupling fault and an NPSF, each in its own SRAM, and passes once they are released, from random and all-ones starts | sign-off `gatesim` (runs `test=bist,...`) |
| Equivalence | final netlist equal to the RTL | proved register by register, every compare point, no exception | sign-off `rtl`, `equiv` |
| Spare cells | for metal-only fixes | 20 groups, 420 cells (1.08%) with 40 SDFH flops, off the chains | `make check_floorplan` |

The drop maps of the power-virus run are in `doc/ir/`: before the grid fixes (`ir_before_*.png`, run r12), after them
(`ir_after_*.png`, run r14) and on the released layout (`ir_final_*.png`, run r17), with the records
[runs/ir-before.rst](runs/ir-before.rst) and [runs/ir-after.rst](runs/ir-after.rst). The table of runs is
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

Open and known weaknesses:

- One mutant of sign-off's draw survives: `u_nc.win_bad_q` reset stuck at 1. A candidate's last block writes its
  entry before any decision can select that candidate, so the reset value is never read. A second draw (`--seed 2`)
  leaves one of 30 and three of 20 in control logic: the reset of `u_store.queue_cand_q` (an entry is written before
  the queue count includes it), the reset of `u_store.final_q` stuck at the value it already has, the lane clock
  gate's reset term (the gate's other terms are high whenever a lane register still holds state that a reset must
  clear), and `u_nc.read_column_q` loaded on every cycle in place of the first beat (the input stage holds
  `beat_mb_x` for the whole macroblock, and the bench found no case where the next macroblock's column reaches the
  resolver before the above-row read; this one is not proved). Both draws pass the bars.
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

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, lint, the testbench (twelve runs, in Verilator), sign-off's function checks
(design, bench, coverage, mutants), synthesis and its equivalence proof, the flow through placement with the
placed-design and floorplan checks, the placed netlist's proof against the synthesized one, and early sign-off on the
placed DEF.

`make test`, and so CI, also runs every testbench run at three lanes (`make lanes3`) and the unit benches under
`tests/unit` in the four-state simulator and in Verilator (`make unit`). `make signoff` runs the testbench at four
lanes on the RTL and both netlists through sign-off. The testbench in the four-state simulator
([tools/README.rst](tools/README.rst)) is run by hand.

    make signoff     # from a clean build folder to GDS, then sign-off and the project's own checks
    make signoff SIGNOFF_FLAGS=--record   # the same, writing the run's figures to runs/signoff.csv
    make views       # hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, in build/views

`build/` is a plain folder in a fresh checkout. The project needs:

- the `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, KLayout and Verilator;
- Python 3 with pytest;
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
| `flow/` | flow settings and hook scripts: outline, floorplan, grid, scan, clock tree, repair, drop maps |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, placed design, scan shift, SLVT share, unit benches, DRC windows drawn) |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, design review, integration notes, drop maps, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
