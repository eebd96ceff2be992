# Interleave calibrator

`interleave_cal` is the histogram-based offset, gain and linearity calibrator of a 12-slice time-interleaved converter.
It counts a code histogram per slice, builds the ensemble of the slices, takes each slice's error at every code from the
difference of the cumulative histograms, fits offset and gain over a programmed window, and sends a 256-entry residual INL
table per slice to the corrector over an in-band link. It is one flat ASAP7 block at 1.125 GHz (SS, 0.63 V, 100 C) with
48,386 synthesized cells, 12 `fakeregfile_64x64` histogram memories and one `fakeram7_64x256` ensemble memory, three clocks
(`clk_smp`, `clk_fab`, `scan_clk`) and three modes (`func`, `shift`, `capture`).

![Routed layout](doc/layout.png)

The routed block, 197.0 x 123.1 um: the twelve histogram macros in slice order above the tap pins of the south edge, the
ensemble macro at the north edge, and the link pins at the east end of the south edge.

**Status: signed off.** The whole sign-off command gives SIGNOFF PASS on the routed layout (28 checks passed, the rest
not applicable), and the project's own checks pass on the same layout. Two items stay open under the project's own keys;
see "Status" below.

## Targets and results

Figures come from the layout built by `make signoff` from a clean tree at commit `452c7cc` (the test pins' exit order of
the bench changed after it, in `961a238`), from the sign-off run with that bench on that layout (SIGNOFF PASS, figures
in `runs/signoff.csv`) and the project's own checks
(`make own-checks`) on the same layout. SRAM timing and power rest on typical-only Liberty with a 10% derate, so every
figure that involves a macro is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, every mode | >= 0 at 888.889 ps and 1000 ps | +27.5 ps (func, capture), +423 ps (shift) | sign-off `slack` |
| Hold slack, SS and FF, every mode | >= 0 | +10.5 ps (FF), +30.5 ps (SS) | sign-off `slack` |
| Skew per domain, macros counted | 80 ps | 31.5 ps `clk_smp`, 7.1 ps `clk_fab` | `make own-checks` |
| Insertion per domain, controller included | 350 ps | 308.1 ps `clk_smp`, 216.9 ps `clk_fab` | `make own-checks` |
| Clock slew at registers, TT | 60 ps | 30.2 ps | sign-off `clocks` |
| Outline | rectangle 1.6:1, long side south | 196.99 x 123.12 um, 1.600:1 | `make own-checks` |
| Start utilization | 52% | 51.9% (55.2% after routing) | `make own-checks`, sign-off `placement` |
| Pins | data south on M5/M7, clocks, resets and test west on M4/M6 | as required, in the neighbours' order | `make own-checks`, `make check-floorplan` |
| Routing | M1 to M7 for signals | M2 to M7, 0 router violations, no DRC marker outside the rules that stock blocks break | sign-off `routing`, `drc` |
| SLVT share | 35% | 6.6% | `make own-checks` |
| Static IR drop | 3% per rail | 2.25% (15.8 mV) at 121.3 mW | sign-off `ir`, `power` |
| Sample to SRAM write | 6 cycles | 6 (RTL assertion in every bench run) | bench |
| `cal_cycles` | 1,700 | 1,481 | bench `workload` |
| Synthesized cells | about 50,000 | 48,386 | sign-off `size` |
| Scan chains | 16 (14 `clk_smp`, 2 `clk_fab`) | 16, 788/787 and 241/240 flops, all shift | `make own-checks` |
| Controller pulses | one launch, one capture per trigger | as required, none in the other domain | `make own-checks` |
| Mutants, coverage | 85% and 70%; 90% | 86.7% and 100%; lines 100%, branches 99.8% | sign-off `mutants`, `coverage` |

## Status

Closed:

- Specification, interface, integration notes and the design review table (`doc/`).
- RTL at full size with `INTERP_LANES` = 3, chosen from the first synthesis. **The RTL is frozen** as of commit
  `6040807`, whose change to the fit solver's lane index came from a synthesis warning and an equivalence check without an
  answer; every later RTL change needs a reason from a report, a review or a failing test.
- Bench: 12 runs pass in the sign-off command on the RTL and on both netlists.
- Constraints for the three modes, with a reason for each exception; the early sign-off passes on the placed layout.
- Flow from synthesis to GDS and the hand-off views, with scan, clock trees, routing, the supply grid and an ECO stage.
- The placed netlist is proved equal to the RTL (`make equiv-layout`, about 10 s).
- The project's own checks pass on the routed layout.

Open (in `signoff/pending` under the project's own keys):

- Global routing ends with 3 tracks of overflow on 3 edges (2 after the repair's incremental routing) beside the core's
  supply straps near the macro row; detailed routing is clean.
- Four mutants of the default draw survive (`runs/03_bench_under_signoff.rst`), and the bar is met with none to spare.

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
