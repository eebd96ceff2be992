# Interleave calibrator

`interleave_cal` is the histogram-based offset, gain and linearity calibrator of a 12-slice time-interleaved converter.
From a code histogram per slice it fits each slice's offset and gain against the ensemble and sends the corrector a
256-entry residual INL table per slice over an in-band link. It is one flat ASAP7 block (SS, 0.63 V, 100 C) with 12
`fakeregfile_64x64` histogram memories, one `fakeram7_64x256` ensemble memory, three clocks (`clk_smp`, `clk_fab`,
`scan_clk`) and three modes (`func`, `shift`, `capture`). `clk_smp` runs at 1.125 GHz in releases 1.0 and 1.1 and at
1.2 GHz in releases 1.2 and 1.3.

![Routed layout of release 1.3](doc/layout_1300.png)

Release 1.3's routed block, 197.0 x 123.1 um: histogram macros above the tap pins, ensemble macro at the north edge.

**Status: release 1.3 is signed off.** `make signoff SIGNOFF_ARGS="--record --release -j 14"` from a clean checkout of
commit `371cb3a` (run 18 of `runs/README.rst`) gives SIGNOFF PASS, with the release bars, for release 1.0, release 1.1,
the 1.2 GHz grade's base with spare cells and release 1.3, and the own checks pass on all four layouts. What stays open is
listed under Release 1.3 below.

## Targets and results

Each column is one `make signoff` run from a clean checkout, recorded in `runs/signoff.csv`; the last column names the
check of `signoff run`, or "own" for `make own-checks`, on the handed-off layout. Macro timing and power rest on
typical-only Liberty with a 10% derate, so they are estimates. The table at release 1.2 is in `doc/releases.rst`.

| Target | Limit | 1.1, 1.125 GHz (run 12) | 1.3, 1.2 GHz (run 18) | Check |
|---|---|---|---|---|
| Setup slack, SS, every mode | >= 0 at the grade's period | +26.7 ps (func, capture), +417 ps (shift) | +25.3 ps (func, capture), +345 ps (shift) | `slack` |
| Hold slack, SS and FF | >= 0 | +9.9 ps (FF), +32.6 ps (SS) | +9.2 ps (FF), +26.6 ps (SS) | `slack` |
| Skew per domain | 80 ps | 31.2 ps `clk_smp`, 5.1 ps `clk_fab` | 45.0 ps `clk_smp`, 5.0 ps `clk_fab` | own |
| Insertion per domain | 350 ps | 306.8 ps `clk_smp`, 213.6 ps `clk_fab` | 298.8 ps `clk_smp`, 206.6 ps `clk_fab` | own |
| `clk_smp` controller, trunk, gate, leaves, ungated | 100, 120, 35, 70, 190 ps | 71.1, 141.8, 28.7, 108.7, 223.2 ps (tree stage) | 98.2, 125.6, 36.0, 70.0, 181.8 ps (sign-off) | tree report |
| Clock slew at registers, TT | 60 ps | 30.4 ps | 27.4 ps | `clocks` |
| Outline | 1.6:1, long side south, at most 24,260 um2 | 196.992 x 123.120 um | the same | `goals` |
| Start utilization | 51 to 53% | 51.9% | 52.3%, 52.7% with the spares | own |
| Pins | data south on M5/M7, clocks, resets, test west on M4/M6 | as required | as 1.1's but the period | own, `rebuilt` |
| Routing | signals on M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations | `routing` |
| DRC and LVS | no class beyond a stock block's | 0 violations | 0 violations | `drc`, `lvs` |
| SLVT share | 35% | 6.7% | 6.9% | own |
| Static IR drop | 3% per rail | 2.26% at 121.3 mW | 2.37% at 128.7 mW | `ir` |
| Sample to SRAM write | 6 cycles | 6 | 6 | `bench` |
| `cal_cycles` | 1,700 | 1,481 | 1,497 | `bench` |
| Synthesized cells | about 50,000 | 48,194 | 49,887 (the base's 49,236) | `size` |
| Scan chains | 16 (14 `clk_smp`, 2 `clk_fab`) | 16, all shift | 16, all shift; 61 spare flops off them | own |
| Controller pulses | one launch, one capture | as required | as required | own |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 100%; lines 100%, branches 99.8% | 96.7% and 100%; lines 100%, branches 99.8% | `mutants`, `coverage` |
| Change from the start layout | the ECO's goals | 1 cell added, 1 removed, 13 nets rerouted | no cell changed, 11 nets rerouted, V4 and up held | `frozen` |

The IR drop holds only with the chip feeding the M9 straps as the integration notes describe.

## Release 1.3

- Commit `371cb3a`, run 18: SIGNOFF PASS for 1.0, 1.1, the base (`signoff/interleave_cal_1200.toml`) and 1.3
  (`signoff/interleave_cal_1200_eco.toml`), each with `--release`. Record: `runs/12_release_1_3.rst`.
- The base is the 1.2 GHz grade laid out again with 61 spare-cell clusters in its base layers (854 cells, 88.0 um2, none
  farther than 13.0 um from any site), a hook on the drop count's reset pins, and a rebuilt `clk_smp` tree.
- Release 1.3 changes the base in metal alone, so that a STATUS write in idle clears the drop count
  (`eco/drop_count_clear.patch`, applied after `eco/fit_window_reset.patch`). Three spares and the hook's two tied inputs
  carry the change. No cell is added, removed, resized or moved, 11 nets are rerouted on M1 to M4, and every wire on V4
  and above is held (`frozen`).
- Closed with 1.3: the controller share (98.2 ps of 100) and the leaves share (70.0 of 70) of the `clk_smp` tree.
- Open, with figure and cause:
  - `clk_smp` trunk 125.6 ps (budget 120) and gate 36.0 ps (35) at sign-off. The spares moved the placement, and the
    trunk to the farthest gate was already 127 ps at the tree stage with 1.2's settings.
  - The fit squares bit 15 mutant still survives, the clock trunks have no double-width rule on M6 and M7, the Liberty
    views carry no timing exception, and the reply-against-abort order rests on the formatter's credit timing, all as at
    release 1.2 (`doc/releases.rst`).
  - The scratch router reports each branch of a net that gains a pin as a short and an M1 area fault at its driver's
    pin, 10 markers in all, because the branch and its net become one only in the spliced layout. The spliced layout's
    own check and sign-off's DRC find none.

## Releases

| Version | Commit | What it is | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `ac849ff` | the block at 1.125 GHz | SIGNOFF PASS, also `--release` | `runs/09_release.rst`, `doc/releases.rst` |
| 1.1 | `3a5fc36` | 1.0 with the fit window reset to codes 0 to 254, as an ECO | SIGNOFF PASS, also `--release` | `runs/10_release_1_1.rst`, `doc/releases.rst` |
| 1.2 | `11b9a17` | 1.1 laid out anew at 1.2 GHz | SIGNOFF PASS, also `--release` | `runs/11_grade_1200.rst`, `doc/releases.rst` |
| 1.3 | `371cb3a` | the 1.2 GHz base with spare cells, and the drop count clear in metal | SIGNOFF PASS, also `--release` | `runs/12_release_1_3.rst` |

## Use

`make ci` (run by `.ci/run`) runs the model's tests, `signoff run --only lock,design,bench` on every configuration
(mutants and coverage too on 1.0), the flows through global placement with their guard, early sign-off and floorplan
check, equivalence of 1.0's placed netlist, and release 1.3's patch, bench and hand-made mutants. `make signoff` rebuilds
1.0, 1.1, the base and 1.3 from a clean tree and runs the whole sign-off and the own checks on each. Other targets:
`synth`, `place`, `route`, `final`, `gds`, `handoff`, `own-checks` and `doc-pins` for 1.0 in `build/flow`;
`eco-release` for 1.1 in `build/eco`; `g1200-TARGET` for the base in `build/g1200`; `eco13-release`,
`eco13-own-checks` and `eco13-picture` for 1.3 in `build/eco13`. `build/` is not committed.

## Tools

The project needs the installed sign-off command `signoff`, and only its SIGNOFF PASS is signed off. Synthesis, place and
route, simulation and equivalence run on the tools in `tools/README.rst`, with their versions. The rest is open: OpenROAD
for pictures, KLayout for the GDS merge, Verilator, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the RTL, our SRAM models, the top-level bench |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | vectors and bad inputs (`tests/cases/`), the own checks' benches |
| `constraints/`, `flow/` | SDC per mode and grade, layout scripts and settings |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `signoff/` | the own checks; sign-off configurations, locked limits, open items |
| `eco/` | the patches of releases 1.1 and 1.3 |
| `doc/` | specification, interface, integration notes, design review, release notes, pin tables, pictures |
| `runs/` | the run table and the records of the runs that decided something |
