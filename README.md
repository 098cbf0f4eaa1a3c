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

All figures are from the whole sign-off run recorded in `runs/signoff.csv` (layout of commit `09965bd`, record
[runs/signoff-final.rst](runs/signoff-final.rst)), unless the last column names another run. The verdict of that run
is **SIGNOFF PASS**.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +27.3 ps in `func` and `mbist` | sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +18.2 ps (FF), +31.5 ps (SS) in every mode | sign-off `slack` |
| Register clock | 200 MHz, asynchronous | met; crossings listed and checked | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +613 ps, hold +18.2 ps; every chain shifts | sign-off `slack`, `make scan-shift` |
| Port budgets | south in 356 ps, north out 400 ps, register port 2.5 ns | met, counted from the mean clock arrival | sign-off `sdc`, `slack` |
| SLVT share | at most 35% of instances | 4.6% | `make slvt-share` |
| Utilization | 53% | 53.04% after global placement with scan flops; 54.8% after layout | `make check_floorplan`, sign-off `placement` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only | sign-off `routing` |
| Static IR drop | 3% at 1.25 x virus power, so 2.4% at the virus power | VDD 0.97%, VSS 0.77% at 42.0 mW | sign-off `ir`, `power` |
| Decision latency | at most 14 cycles after the last beat | 13 | bench `sustained` |
| Throughput | 8 candidates in 224 cycles | 210 cycles a macroblock | bench `sustained` |
| Throughput at `LANES` = 3 | lanes/4 of the rate, so at most 298 cycles | 280 cycles a macroblock, decision within 14 | `make lanes3` (`sustained`) |
| Size | about 50,000 cells, ten 256x64 SRAMs | 35,561 cells after synthesis, 43,240 placed; ten SRAMs | sign-off `size`, `placement` |
| Verification | self-checking bench, coverage, mutants | 10 of 10 runs pass on the RTL and on both netlists; lines 99.8%, branches 99.0%; mutants 29 of 30 and 19 of 20 caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| BIST | passes in simulation on the final netlist | passes (bench `bist`, from random and all-ones starts) | sign-off `gatesim` |
| Outline | 4:1, fixed at RTL freeze | die 324.00 x 81.00 um, core 319.68 x 76.68 um | [doc/plan.rst](doc/plan.rst) |

The drop maps of the power-virus run before and after the grid fixes are in `doc/ir/` (before: `ir_before_*.png`,
run r12; after: `ir_after_*.png`, run r14; final layout: `ir_final_*.png`), with the records
[runs/ir-before.rst](runs/ir-before.rst) and [runs/ir-after.rst](runs/ir-after.rst). The table of runs is
[runs/runs.rst](runs/runs.rst).

## Status

The figures above come from commit `09965bd`; later commits change only documents, run records and make targets.
`make signoff` from a clean checkout of commit `9fe51e1` rebuilt synthesis and the layout and gave the same figures,
SIGNOFF PASS (29 checks, the recorded figures included) and a pass from every project check. The RTL is frozen at
commit `2cb6b02`.

Closed:

- Specification (plan and interface note), review table, reference model with an independent codeword writer and
  decoder, RTL of every unit, self-checking testbench with ten runs, constraints for the three modes.
- Synthesis with an equivalence proof, the flow through floorplan, grid, scan swap and stitch, placement, clock tree,
  repair, routing and GDS merge, with the final netlist proved equal to the RTL.
- Sign-off of the level: SIGNOFF PASS, with the project's own checks passing (floorplan and scan targets, placed
  design, scan shift through every chain, four-state run on the RTL and the final netlist, SLVT share).
- Hand-off views: `make views` builds the GDS, LEF, Liberty at SS and FF, the netlist, SPEF per corner and the SDC per
  mode, and reads them back.

Open and known weaknesses:

- Two mutants of sign-off's draw survive (BIST background bits, which change nothing with a fault-free SRAM, and a
  reset value of `u_nc.win_bad_q` that is always overwritten before it is read); on a second draw six survive, of
  the same kinds. Both draws pass the bars.
- The register-by-register `rtl` check follows twelve registers of the store and the resolver only with a
  `[[retimed]]` entry; the equivalence proof of the synthesis step finds the netlist equal to the RTL, and 39 of
  25,310 compare points rest on random cycles.
- DRC ran the flow's deck on 60 of the die's 297 windows, as sign-off draws them; ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins and took the SRAMs as black boxes. The SRAMs' timing and power rest on a typical
  view only and are estimates.
- `LANES` = 3 is simulated at the top level only, and was not synthesized or laid out. Sign-off's bench cannot
  override parameters, so `make lanes3` runs every testbench run on a copy of the top with three lanes.
- The clock chains hold about 1,150 flops each, against the plan's 1,000, because the design has more flops than
  estimated.
- The cell count is 35,561 against the requirements' estimate of 50,000; the design was not padded (see the plan's
  Units section).
- The locked limits give port budgets for `func` and `mbist` only. Sign-off needs a delay on every port in `shift`
  too, so the configuration keeps the functional budgets there.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, lint, the testbench (ten runs, in Verilator), sign-off's function checks (design,
bench, coverage, mutants), synthesis and its equivalence proof, the flow through placement with the placed-design and
floorplan checks, the placed netlist's proof against the synthesized one, and early sign-off on the placed DEF.

`make test`, and so CI, also runs every testbench run at three lanes (`make lanes3`) and the unit benches under
`tests/unit` in the four-state simulator and in Verilator (`make unit`). `make signoff` runs the testbench at four
lanes on the RTL and both netlists through sign-off. The testbench in the four-state simulator
([tools/README.rst](tools/README.rst)) is run by hand.

    make signoff     # from a clean build folder to GDS, then sign-off and the project's own checks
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
| `scripts/` | the project's own checks (floorplan and scan targets, placed design, scan shift, SLVT share) |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, design review, drop maps |
| `runs/` | table of runs and a record of each run that decided something |
