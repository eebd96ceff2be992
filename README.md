# Interleave calibrator

`interleave_cal` is the histogram-based offset, gain and linearity calibrator of a 12-slice time-interleaved converter.
It counts a code histogram per slice, builds the ensemble of the slices, takes each slice's error at every code from the
difference of the cumulative histograms, fits offset and gain over a programmed window, and sends a 256-entry residual INL
table per slice to the corrector over an in-band link. It is one flat ASAP7 block at 1.125 GHz (SS, 0.63 V, 100 C) with
48,521 synthesized cells, 12 `fakeregfile_64x64` histogram memories and one `fakeram7_64x256` ensemble memory, three clocks
(`clk_smp`, `clk_fab`, `scan_clk`) and three modes (`func`, `shift`, `capture`).

![Routed layout](doc/layout.png)

The routed block, 197.0 x 123.1 um: the twelve histogram macros in slice order above the tap pins of the south edge, the
ensemble macro at the north edge, and the link pins at the east end of the south edge.

**Status: not signed off.** The whole sign-off passes apart from static IR drop; see "Open" below.

## Targets and results

Figures come from the layout of commit `ac7abc5` (three lanes), in the sign-off run recorded in
`runs/04_first_full_pass.rst` and the project's own checks (`make own-checks`) on the same layout. SRAM timing rests on
typical-only Liberty with a 10% derate, so every figure that involves a macro pin is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, every mode | >= 0 at 888.889 ps and 1000 ps | +21.1 ps (func, capture), +413 ps (shift) | sign-off `slack` |
| Hold slack, SS and FF, every mode | >= 0 | +10.1 ps (FF), +30.1 ps (SS) | sign-off `slack` |
| Skew per domain, macros counted | 80 ps | 31.7 ps `clk_smp`, 23.4 ps `clk_fab` | `make own-checks` |
| Insertion per domain, controller included | 350 ps | 301.1 ps `clk_smp`, 209.7 ps `clk_fab` | `make own-checks` |
| Outline | rectangle 1.6:1, long side south | 196.99 x 123.12 um, 1.600:1 | `make own-checks` |
| Start utilization | 52% | 51.9% | `make own-checks` |
| Pins | data south on M5/M7, clocks, resets and test west on M4/M6 | as required, in the neighbours' order | `make own-checks`, `make check-floorplan` |
| SLVT share | 35% | 6.3% | `make own-checks` |
| Static IR drop | 3% per rail | 147.6% VDD, 145.3% VSS (macro nodes) | sign-off `ir`, open |
| Sample to SRAM write | 6 cycles | 6 (RTL assertion in every bench run) | bench |
| `cal_cycles` | 1,700 | 1,481 | bench `workload` |
| Synthesized cells | about 50,000 | 48,521 | `runs/01_first_synthesis.rst` |
| Scan chains | 16 (14 `clk_smp`, 2 `clk_fab`) | 16, 788/787 and 241/240 flops, all shift | `make own-checks` |
| Controller pulses | one launch, one capture per trigger | as required, none in the other domain | `make own-checks` |

## Status

Closed:

- Specification, interface, integration notes and the design review table (`doc/`).
- RTL at full size with `INTERP_LANES` = 3, chosen from the first synthesis. **The RTL is frozen** as of commit
  `6040807`, whose change to the fit solver's lane index came from a synthesis warning and an equivalence check without an
  answer; every later RTL change needs a reason from a report, a review or a failing test.
- Bench: 12 runs pass in the sign-off command, mutants 26 of 30 (control 20 of 20), coverage 99.8% of lines and branches.
- Constraints for the three modes, with a reason for each exception; the early sign-off passes on the placed layout.
- Flow from synthesis to GDS and the hand-off views, with scan, clock trees, routing and an ECO stage.
- Every sign-off check but `ir` passes on the routed layout, and the project's own checks pass.
- The placed netlist is proved equal to the RTL (`make equiv-layout`, about 10 s).

Open (each is listed in `signoff/pending`):

- Static IR drop fails at the macros: the drop analysis puts each macro's current on a node that the grid does not feed.
- Global routing ends with 2 tracks of overflow on M2 above slice 7's macro, though detailed routing is clean.
- The locked planned size is 100,000 cells where the requirements plan about 50,000; our own check holds the count to
  1.5 times 50,000.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/interleave_cal.toml --only lock,design,bench,mutants,coverage`, the flow
through global placement with its guard, the equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout and the floorplan check, and ends with a line of steps passed and failed.

Other targets: `make synth`, `make place`, `make route`, `make final`, `make gds`, `make handoff` (GDS, LEF, Liberty and
SPEF per corner, netlist, SDC per mode under `build/flow/handoff`), `make eco`, `make own-checks`, and `make signoff`, which
rebuilds everything from a clean tree and runs the whole sign-off and the own checks. `build/` holds every result and is
not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges the design; only its SIGNOFF PASS counts as
signed off. Synthesis, place and route, simulation and equivalence run on the tools named in `tools/README.rst`, with
their versions. The rest is open: OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | our behavioural models of the two SRAM macros |
| `tb/` | the top-level bench |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | vectors and bad inputs (`tests/cases/`), and the benches of the own checks |
| `constraints/` | SDC of each mode and of the flow |
| `flow/` | the layout scripts and their settings (`flow/config.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and the records of the runs that decided something |
