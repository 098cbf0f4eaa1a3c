# Hymettus-CBE

Hymettus-CBE is the CAVLC bit-count estimator of an H.264 encoder's mode decision. For each macroblock it takes the
quantized residual of up to eight candidate predictions, one 4x4 block a cycle, computes each candidate's exact CAVLC
length, forms the cost `lambda(QP) x bits + distortion`, and returns the cheapest candidate while streaming its
coefficients to the entropy coder. It is one flat block in ASAP7 at 1.125 GHz, with four lane length engines, ten
256x64 SRAMs (an eight-bank residual store and a two-bank above-row count buffer), a register port on its own clock and
a memory BIST controller.

![Routed layout of release 1.2](doc/layout.png)

Release 1.2 is this commit's design. It folds release 1.1's `CTRL.SKIP_DIS` into the RTL, reads `ID` 0x43424503, and
runs BIST over seven data backgrounds, so that a coupling between any two bits of a word is found. It is a new layout
in release 1.0's frame: the same die, pins, pin order, SRAM places, supply grid and abstract (section Release 1.2). The
picture shows the new BIST word nets to the ten SRAMs crossing the SRAM row.

The design is specified in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review of
the plan is in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

All figures are from run r24, the `make signoff SIGNOFF_FLAGS=--record` run from a clean checkout of commit
`2937602`, unless the last column names another run. Its verdict is **SIGNOFF PASS** and every project check passed.
The figures are recorded in `runs/signoff.csv` and described in [runs/release12.rst](runs/release12.rst), which also
compares them with release 1.0.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +30.0 ps in `func` and `mbist` (release 1.0: +32.8 ps) | r24, sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +14.8 ps (FF), +39.5 ps (SS) in every mode (release 1.0: +15.8 ps at FF) | r24, sign-off `slack` |
| BIST at speed | timed in `mbist` like the rest | data words into the SRAMs +147.4 ps setup, +16.2 ps hold; SRAM outputs into the fail bits +109.1 ps setup (the fail bits' worst hold, +21.9 ps, is their scan input) | r24, sign-off's tables, `scripts/bist_slack.py` |
| Register clock | 200 MHz, asynchronous | met; crossings listed and checked | r24, sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +655.3 ps, hold +14.8 ps; every chain shifts | r24, sign-off `slack`, `make scan-shift` |
| Port budgets | south in 356 ps, north out 400 ps, register port 2.5 ns | met, counted from the mean clock arrival | r24, sign-off `sdc`, `slack` |
| SLVT share | at most 35% of instances | 6.3% (release 1.0: 3.4%) | r24, `make slvt-share` |
| Utilization | 53% | 53.49% after global placement with scan flops and spare cells; 55.6% after layout | r24, `make check_floorplan`, sign-off `placement` |
| Outline | 4:1, fixed at RTL freeze; die at most 26,244 um2 | die 324.00 x 81.00 um (26,244 um2), core 319.68 x 76.68 um, as release 1.0 | r24, sign-off `goals`; r22, sign-off `frozen` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only; V7 to M9 as release 1.0 | r24, sign-off `routing`; r22, `frozen` |
| Static IR drop | 3% at 1.25 x virus power, so 2.4% at the virus power | VDD 1.05%, VSS 0.80% at 43.1 mW | r24, sign-off `ir`, `power` |
| Decision latency | at most 14 cycles after the last beat | 13 | r24, bench `sustained` |
| Throughput | 8 candidates in 224 cycles | 210 cycles a macroblock | r24, bench `sustained` |
| Throughput at `LANES` = 3 | lanes/4 of the rate, so at most 298 cycles | 280 cycles a macroblock, decision within 14 | `make lanes3` (`sustained`) in `make test` |
| Size | about 50,000 cells, ten 256x64 SRAMs | 35,983 cells after synthesis (8,260 registers), 44,993 placed with 420 spare cells and 40 ties among them; ten SRAMs | r24, sign-off `size`, `placement` |
| Verification | self-checking bench, coverage, mutants | 12 of 12 runs pass on the RTL and on both netlists; lines 99.7%, branches 98.7%; mutants 30 of 30 and 19 of 20 | r24, sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| BIST | passes in simulation on the final netlist; finds intra-word coupling | finds a stuck cell, an address fault, three couplings between words, an NPSF and 18 drawn couplings within a word, each in its own SRAM, and passes once they are released, from random and all-ones starts; 17,923 cycles a run | r24, sign-off `gatesim` (runs `test=bist,...`), `faults` |
| Equivalence | final netlist equal to the RTL | proved register by register, every compare point, no exception | r24, sign-off `rtl`, `equiv` |
| Spare cells | for metal-only fixes | 20 groups, 420 cells with 40 SDFH flops, off the chains, none used | r24, `make check_floorplan` |
| Frame of release 1.0 | same die, pins, pin order, SRAM places, grid | ports, pins, pin order, outline and V7 to M9 unchanged; SRAM places, supply wiring and `cbe.lef` identical | r22, `make frame` |

The drop maps of the power-virus run are in `doc/ir/`: on the release 1.2 layout (`ir_r24_*.png`, drawn by the flow's
`ir_map_signoff` target from r24 sign-off's own solution), and for the earlier layouts before the grid fixes
(`ir_before_*.png`, run r12), after them (`ir_after_*.png`, run r14), on release 1.0 (`ir_final_*.png`, r17) and on
release 1.1 (`ir_eco1_*.png`, r19). The records are [runs/ir-before.rst](runs/ir-before.rst) and
[runs/ir-after.rst](runs/ir-after.rst). The table of runs is
[runs/runs.rst](runs/runs.rst). Chip integration takes the block with [doc/integration.rst](doc/integration.rst),
whose section Release 1.2 gives what changes for the top.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It keeps ECO 1's function and makes `SKIP_DIS` an ordinary register on a
scan chain, and BIST runs March C- over seven data backgrounds in 17,923 cycles. ECO 1's patches, stage and sign-off
configuration stay with the tag `v1.1`. The change, its cell count and why it could not be a metal-only ECO are in the
plan, section Release 1.2: 126 more registers and about 300 gates, whose words reach 1,280 SRAM pins across the die,
against 409 spare cells. The record is [runs/release12.rst](runs/release12.rst).

- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `2937602` (run r24, 34 minutes) rebuilt the
  layout of r21 (DEF sha256 `1a7d1df61de6757a...`), passed every project check and gave
  `SIGNOFF PASS cbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`. The commits after
  `2937602` change documents, run records, the figure record and the layout picture's script and target; no input of
  synthesis, of the layout or of sign-off changed.
- `signoff run signoff/cbe.toml --release` on that layout (run r25, 44 minutes) gave
  `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the pending list empty, the
  locked limits compared and the `record` check holding all 19 figures to `runs/signoff.csv`.
- `make signoff` from a clean checkout of the tag (run r26, 29 minutes) rebuilt the same layout (the same DEF
  checksum), passed every project check and gave `SIGNOFF PASS cbe: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`, with the `record` check holding all 19 figures.
- `make frame` (run r22) rebuilt release 1.0 from its tag in `build/release10` with r17's DEF checksum. Sign-off's
  frozen check (`signoff/cbe_frame.toml`) found ports, pins, pin order, outline and the layers V7 to M9 unchanged,
  and `scripts/compare_frame.py` found the ten SRAM places, the supply grid's special wiring and `cbe.lef` equal,
  the abstract byte for byte.

`make views` builds the hand-off views into `build/views` and reads each back; on the r21 build, whose layout r24
rebuilt, every one of the 34 checks passed:

| View | File | Corner or mode |
|---|---|---|
| Layout | `cbe.gds` | |
| Abstract | `cbe.lef` | |
| Timing model | `cbe_slow.lib`, `cbe_fast.lib` | SS and FF, `func` |
| Netlist | `cbe.v` | |
| Parasitics | `cbe_slow.spef`, `cbe_fast.spef` | SS and FF |
| Constraints | `cbe_func.sdc`, `cbe_shift.sdc`, `cbe_mbist.sdc` | each mode, port budgets at the SS mean clock arrival |

For the top, release 1.2 changes the `ID`, the BIST time and the scan chains' lengths and polarities; the abstract
is release 1.0's ([doc/integration.rst](doc/integration.rst), section Release 1.2).

## Releases and their tags

Each release is a tag, and `make signoff` in a clean checkout of the tag rebuilds and signs off its layout, as run
r20 did for `v1.1` (both of its layouts with release 1.1's checksums) and run r22 did for the layout of `v1.0` (r17's
checksum); `make views` there writes that release's views:

| Release | Tag | Design | Rebuilt by | Record |
|---|---|---|---|---|
| 1.0 | `v1.0` | the first layout, `ID` 0x43424501, BIST with solid and checkerboard backgrounds (5,123 cycles) | `git checkout v1.0 && make signoff` | [runs/closure.rst](runs/closure.rst), [runs/release.rst](runs/release.rst) |
| 1.1 | `v1.1` | release 1.0 with a metal-only ECO in 11 spare cells: `CTRL.SKIP_DIS`, `ID` 0x43424502 | `git checkout v1.1 && make signoff` (release 1.0, then ECO 1 on it, from `eco/` and `flow/eco1.tcl` at that tag) | [runs/eco1.rst](runs/eco1.rst) |
| 1.2 | `v1.2` | a new layout in release 1.0's frame: release 1.1 folded in, `ID` 0x43424503, BIST over seven backgrounds (17,923 cycles) | `git checkout v1.2 && make signoff` | [runs/release12.rst](runs/release12.rst) |

## Status

Closed:

- Specification (plan and interface note), review table, reference model with an independent codeword writer and
  decoder, RTL of every unit, self-checking testbench with twelve runs, unit benches, constraints for the three modes.
- Synthesis with an equivalence proof (x taken as free), the flow through floorplan, grid, scan swap and stitch, spare
  cells, placement, clock tree, repair, routing and GDS merge, with the final netlist proved equal to the RTL.
- The register-by-register `rtl` check proves every compare point with no `[[retimed]]` entry
  ([runs/rtl-pairing.rst](runs/rtl-pairing.rst)).
- Release 1.2: `SKIP_DIS` folded in and on a scan chain, BIST over seven data backgrounds, a new layout in the frame
  of release 1.0 with the frame shown equal in a recorded run, and sign-off from a clean build with every project check
  passing ([runs/release12.rst](runs/release12.rst)).
- BIST fault detection at the top level and on both netlists: stuck, address, inverting and idempotent couplings
  between words, NPSF, and state, rise and fall couplings within a word between bits of equal and unequal parity,
  drawn from three seeds over all ten SRAMs. On the release 1.1 RTL every BIST run fails with a line for each of its
  three equal-parity couplings. Sign-off's `faults` check plants the two-background march and a comparator blind to
  one bit, and the bench catches both.
- The bench's scoreboard checks a winner stream of no words, which the `errors` run reaches twice.
- Mutants: every survivor that release 1.1 listed for `--seed 2` and `--seed 3` has a test that catches it or a written
  proof of equivalence, and so has every survivor of the three draws on the release 1.2 RTL
  ([runs/release12.rst](runs/release12.rst), section Mutants).
- DRC on the release 1.2 layout: the default draw and seventeen further seeds, each passing with no marker outside
  the rules that stock blocks break, drew 219 of the 222 windows that hold standard-cell rows and 228 of all 297
  (run r23, record [runs/release12.rst](runs/release12.rst), section DRC windows).
- Hand-off views: `make views` builds the GDS, LEF, Liberty at SS and FF, the netlist, SPEF per corner and the SDC per
  mode, and reads every one back.
- Releases 1.0 and 1.1 rebuild from their tags.

Open and known weaknesses:

- DRC windows never drawn: three that hold rows, (29,5) and (30,5) in the channel between bank 3's SRAMs and (31,0)
  on the south edge below it, fall in none of the 111 draws read (the default and seeds 1 to 110), so no known seed
  reaches them. The other 66 hold no rows and lie over the SRAMs or their blocked gaps.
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
  estimated. No capture mode is constrained and no test patterns are generated.
- The cell count is 35,983 against the requirements' estimate of 50,000; the design was not padded (see the plan's
  Units section).
- The SLVT share rose from 3.4% to 6.3% with the new placement; the cause was not traced past the units that hold
  the SLVT cells.
- The locked limits give port budgets for `func` and `mbist` only. Sign-off needs a delay on every port in `shift`
  too, so the configuration keeps the functional budgets there.
- The hand-off views carry the place-and-route tool's `generated-by` line, which names it.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, lint, the testbench (twelve runs, in Verilator), sign-off's function checks
(design, bench, coverage, mutants), synthesis and its equivalence proof, the flow through placement with the
placed-design and floorplan checks, the placed netlist's proof against the synthesized one, early sign-off on the
placed DEF, the scan shift check on the placed netlist and the four-state run on the RTL.

`make test`, and so CI, also runs every testbench run at three lanes (`make lanes3`) and the unit benches under
`tests/unit` in the four-state simulator and in Verilator (`make unit`). `make signoff` runs the testbench at four
lanes on the RTL and both netlists through sign-off. The testbench in the four-state simulator
([tools/README.rst](tools/README.rst)) is run by hand.

    make signoff     # from a clean build folder to GDS, sign-off and the project's own checks
    make signoff SIGNOFF_FLAGS=--record   # the same, writing the run's figures to runs/signoff.csv
    make views       # hand-off views in build/views, each read back
    make frame       # release 1.0 rebuilt from its tag in build/release10, and this layout's frame held to it

`build/` is a plain folder in a fresh checkout. The project needs:

- the `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, KLayout and Verilator;
- Python 3 with pytest, and git for `make frame`;
- the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also says which tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests, generated test vectors (`tests/cases`), unit benches, the faults that sign-off plants (`tests/faults`) |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and for the layout flow |
| `flow/` | flow settings and hook scripts: outline, floorplan, grid, scan, clock tree, repair, drop maps, pictures |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, placed design, scan shift, SLVT share, frame of release 1.0, unit benches), DRC windows drawn, BIST slack from sign-off's tables |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration (`cbe.toml`, with `cbe_common.toml`), the frame check against release 1.0 (`cbe_frame.toml`), locked limits, pending list |
| `doc/` | plan, interface, design review, integration notes, drop maps, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
