# Interleave calibrator

`interleave_cal` is the histogram-based offset, gain and linearity calibrator of a 12-slice time-interleaved converter.
From a code histogram per slice it fits each slice's offset and gain against the ensemble and sends the corrector a
256-entry residual INL table per slice over an in-band link. It is one flat ASAP7 block (SS, 0.63 V, 100 C) with 12
`fakeregfile_64x64` histogram memories, one `fakeram7_64x256` ensemble memory, three clocks (`clk_smp`, `clk_fab`,
`scan_clk`) and three modes (`func`, `shift`, `capture`). `clk_smp` runs at 1.125 GHz in releases 1.0 and 1.1 and at
1.2 GHz from release 1.2 on.

![Routed layout of release 1.5](doc/layout_1500.png)

Release 1.5's routed block, 197.0 x 123.1 um: histogram macros above the tap pins, ensemble macro at the north edge.

**Status: release 1.5 is signed off.** `make signoff SIGNOFF_ARGS="--record -j 12"` from a clean checkout of commit
`eac8076` (run 23 of `runs/README.rst`) gives SIGNOFF PASS for release 1.5 (`signoff/interleave_cal_r15.toml`, 30
checks passed), and `signoff run --release` on the same build gives SIGNOFF PASS (31 passed); the own checks pass on its
layout. What stays open is listed
under Release 1.5 below.

## Targets and results

Each column is one `make signoff` run from a clean checkout, recorded in `runs/signoff.csv`; the last column names the
check of `signoff run`, or "own" for `make own-checks`, on the handed-off layout. Macro timing and power rest on
typical-only Liberty with a 10% derate, so they are estimates. The tables of earlier releases are in `doc/releases.rst`.

| Target | Limit | 1.4, 1.2 GHz (run 20) | 1.5, 1.2 GHz (run 23) | Check |
|---|---|---|---|---|
| Setup slack, SS, every mode | >= 0 at the grade's period | +32.9 ps (func, capture), +316 ps (shift) | +24.7 ps (func, capture), +316 ps (shift) | `slack` |
| Hold slack, SS and FF | >= 0 | +8.8 ps (FF), +28.5 ps (SS) | +8.0 ps (FF), +28.5 ps (SS) | `slack` |
| `scan_en` fall in capture | 3 periods from the pin | met: latest SE pin at 2037 ps, required 2433 ps | met: 2037 ps, required 2433 ps (`bound-report` on `build/r15`) | `slack` |
| Reset pins into the synchronizers | half a period, no latency | met: 100 ps, required 386 ps | met: 100 ps, required 386 ps | `slack` |
| Skew per domain | 80 ps | 42.9 ps `clk_smp`, 12.5 ps `clk_fab` | 42.9 ps `clk_smp`, 12.5 ps `clk_fab` | own |
| Insertion per domain | 350 ps | 276.2 ps `clk_smp`, 208.1 ps `clk_fab` | 276.2 ps `clk_smp`, 208.1 ps `clk_fab` | own |
| `clk_smp` controller, trunk, gate, leaves, ungated | 100, 120, 35, 70, 190 ps | 91.0, 121.3, 45.2, 57.0, 180.3 ps | 91.0, 121.3, 32.7, 57.0, 180.3 ps | tree report |
| Clock slew at registers, TT | 60 ps | 25.1 ps | 25.1 ps | `clocks` |
| Outline | 1.6:1, long side south, at most 24,260 um2 | 196.992 x 123.120 um | the same | `goals` |
| Start utilization | 51 to 53% | 52.4%, 52.8% with the spares | the same layout | own |
| Pins | data south on M5/M7, clocks, resets, test west on M4/M6 | as 1.1's but the period | the same | own, `rebuilt` |
| Routing | signals on M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations | `routing` |
| DRC and LVS | no class beyond a stock block's | 0 violations | 0 violations | `drc`, `lvs` |
| SLVT share | 35% | 6.7% | 6.7% | own |
| Static IR drop | 3% per rail | 2.36% at 128.7 mW | 2.36% at 128.7 mW | `ir` |
| Sample to SRAM write | 6 cycles | 6 | 6 | `bench` |
| `cal_cycles` | 1,700 | 1,497 | 1,497 | `bench` |
| Synthesized cells | about 50,000 | 49,972 | 49,525 (the layout holds 1.4's 49,972 and five spares) | `size` |
| Scan chains | 16 (14 `clk_smp`, 2 `clk_fab`) | 16, all shift; 61 spare flops off them | the same | own |
| Controller pulses | one launch, one capture | as required | as required | own |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 100%; lines 100%, branches 99.8% | 96.7% and 100%; lines 100%, branches 99.8% | `mutants`, `coverage` |

The IR drop holds only with the chip feeding the M9 straps as the integration notes describe.

## Release 1.5

- Commit `eac8076`, run 23: SIGNOFF PASS, also with `--release`. Record: `runs/14_release_1_5.rst`.
- Release 1.4's layout changed in metal alone: no cell added, removed, resized or moved, 21 nets rerouted, every wire on
  V7 and above held (`frozen`). `eco/release_1_5.patch` carries the RTL and bench change.
- A reply no longer leaves between the last table and DONE where a run's last passes hold only masked slices: the end of
  the last table now keeps the packet boundary closed in every phase of calibrate, not only in the tables phase. Two
  NAND2 and a NOR2 of the spares build the new term. The bench run `done_masked` fails on release 1.4's RTL and passes on
  1.5's, and `make r15-mutants` requires it to.
- The `clk_smp` unit-gate share is 32.7 ps, within the plan's 35: `unit_gate_copy_43`, which gave 45.2 ps, hands its
  three leaf buffers farther than 12 um from it to two copies of the same gate whose gated clock came 4.6 ps earlier.
  Controller, trunk, leaves and ungated stay as in release 1.4. The moves brought two scan hops under 8 ps of hold at
  FF (+1.6 ps at sign-off on the first), and each now takes a spare buffer ahead of its SI pin.
- The interface note excepts a run held for a status word from the command latency of Inbound packets.
- Open, with figure and cause:
  - Setup fell from +32.9 to +24.7 ps, from the later launch under the copy that took two leaves, and hold at FF from
    +8.8 to +8.0 ps. Putting both leaves on the other copy keeps setup but makes the leaves share 57.6 ps, worse than
    release 1.4's, so it was not taken.
  - `clk_smp` trunk 121.3 ps (budget 120), as in release 1.4.
  - The flow times `scan_en` against `scan_clk` alone, so its repairs do not see the fall bound; sign-off judges it in
    capture.
  - 3 tracks of global-route overflow in the base's repaired global route; detailed routing is clean.
  - The fit squares bit 15 mutant still survives, the clock trunks have no double-width rule on M6 and M7, the Liberty
    views carry no timing exception, and the reply-against-abort order rests on the formatter's credit timing, all as at
    release 1.2.
  - No bench run checks a status word's saturation flags after its event, which needs 65,535 samples in a bin, and the
    older runs' DONE check still accepts a DONE with the state and run count of before the run's end.

## Releases

| Version | Commit | What it is | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `ac849ff` | the block at 1.125 GHz | SIGNOFF PASS, also `--release` | `runs/09_release.rst`, `doc/releases.rst` |
| 1.1 | `3a5fc36` | 1.0 with the fit window reset to codes 0 to 254, as an ECO | SIGNOFF PASS, also `--release` | `runs/10_release_1_1.rst`, `doc/releases.rst` |
| 1.2 | `11b9a17` | 1.1 laid out anew at 1.2 GHz | SIGNOFF PASS, also `--release` | `runs/11_grade_1200.rst`, `doc/releases.rst` |
| 1.3 | `371cb3a` | the 1.2 GHz base with spare cells, and the drop count clear in metal | SIGNOFF PASS, also `--release` | `runs/12_release_1_3.rst`, `doc/releases.rst` |
| 1.4 | `6ea5cd3` | 1.3 with four functional and two constraint mends, laid out anew at 1.2 GHz | SIGNOFF PASS, also `--release` | `runs/13_release_1_4.rst`, `doc/releases.rst` |
| 1.5 | `eac8076` | 1.4 with the DONE hold in every phase and three clock leaves moved, in metal | SIGNOFF PASS, also `--release` | `runs/14_release_1_5.rst` |

Releases 1.0 to 1.3, and the ECO stages behind 1.1 and 1.3's mapping onto the spares (`flow/eco.tcl`,
`flow/eco_function.tcl`, `flow/eco_spare.tcl`, `scripts/eco_edits.py`, `tools/eco.mk`), are built from their commits;
those stages stay in the tree and run at `371cb3a`. Release 1.4's layout is built again as the base of 1.5.

## Use

`make ci` (run by `.ci/run`) runs release 1.5's model tests, `signoff run --only lock,design,bench,mutants,coverage`, the
grade's flow through global placement with its guard and both bad cases, equivalence of the placed netlist, the early
sign-off, the floorplan check, and the hand-made mutants of the drop-count clear and of release 1.4's DONE hold.
`make signoff` rebuilds release 1.4's layout and release 1.5 on it from a clean tree and runs the whole sign-off and the
own checks. `make r15-src` writes 1.5's sources into `build/r15src`; `g1200-TARGET` makes any flow target of the base in
`build/g1200`; `r15-edits`, `r15-layout`, `r15-release` and `r15-own-checks` make the change and its checks in
`build/r15`, and `r15-picture` draws the layout above. `build/` is not committed.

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
| `eco/` | the patches of releases 1.1, 1.3, 1.4 and 1.5 |
| `doc/` | specification, interface, integration notes, design review, release notes, pin tables, pictures |
| `runs/` | the run table and the records of the runs that decided something |
