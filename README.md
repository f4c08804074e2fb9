# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of release 1.2 (run 15j), drawn by `scripts/layout_picture.tcl` and
reduced to 512 pixels wide by `make top-doc-picture`; doc/images/asm_tile.png shows the routed tile at 0.215 um a
pixel.

## Releases

| Release | Commit | What it is | Build |
|---|---|---|---|
| 1.0 | 403e6ff | tile and top | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS at both levels (runs 11a, 11b, runs/010-release-1.0.rst) |
| 1.1 | 4f052f0 | 1.0 with the rail-loss ECO on the released top | the same command gave SIGNOFF PASS at the tile, the top and the ECO'd top (runs 13a to 13c, runs/012-release-1.1.rst) |
| 1.2 | 64b930b | the top laid out again from the RTL with the rail-loss fix, with a new clock structure; tile as in 1.0 and 1.1 | the same command gave SIGNOFF PASS at the tile and the top, with every own check passing (runs 15i, 15j, runs/014-release-1.2.rst) |

No release has a tag in this repository. Each release builds from its own commit with the command
above: `git checkout 403e6ff` (1.0), `4f052f0` (1.1) or `64b930b` (1.2), then
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone.

Release 1.2 folds the rail-loss fix into the RTL (c9a0a29), so the ECO's patches, stage and
configuration are gone from the head, and lays the top out again by the mainline flow in release
1.1's outline, pins, bump map and abstract pins (doc/plan.rst, Clock structure of the top;
runs/013-release-1.2-layout.rst). The tile is byte for byte that of releases 1.0 and 1.1.

Release 1.2 is signed off: the clean-clone build of 64b930b with the release bars gave SIGNOFF
PASS at both levels and passed every own check (runs 15i and 15j, 2026-12-24). Its top's layout is
byte for byte that of run 15f, whose sign-off record (15h) stands in runs/signoff.csv. The setup miss
of 8d94a34 came from the reference register of the port budgets, which the flow picked with both
corners loaded and before any wires (runs/014-release-1.2.rst). The table gives release 1.1's
figures (run 13c) beside release 1.2's (run 15j and its own checks).

| Target | Specification or goal | Release 1.1, ECO'd top (13c) | Release 1.2 (15j) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps; goal at least release 1.1's | top +10.7 ps | +24.6 ps; flat +15.4 ps |
| Hold at FF | met; goal at least release 1.1's | top +8.9 ps | +10.3 ps (`shift`); flat +9.3 ps |
| Hold buffers at the top | plan 2,300 to 4,600 (`make hold-buffers`) | 10,247 | 2,914 |
| Top cell area | goal below release 1.1's | 11,280 um2 | 10,531 um2 |
| Power, workload, sign-off estimate | goal below release 1.1's | 118.0 mW | 113.4 mW |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | top VDD 1.15%, VDD_SW 1.24%, VSS 1.59% | top VDD 1.21%, VDD_SW 1.23%, VSS 1.55%; tile 0.23% |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 (12,288 in 1,536 cycles) | 8.00 (bench) |
| Cells | about 185,000 | 198,611 (8 x 18,501 + 50,603) | 198,611 (8 x 18,501 + 50,603) |
| SLVT share | at most 32% | top 8.8% (routed) | 8.7% (the flow's count at the final stage) |
| Outline, pins, bump map | as in release 1.1 | 321.74 x 403.392 um | the same polygon and all 371 pins, flow/top/bumps.csv unchanged |
| Channels between tiles | at most 12 um | 11.928 um | 11.928 um |
| Layers | tile M1-M6, top to M7, M8-M9 power | signal wires M2-M7 | 0 nets above M7, supplies to M9 |
| Scan chains | one clock a chain, at most one flop apart | clk chains 4,073 to 4,074 | clk chains 4,073 to 4,074, 20 chains shift, release 1.1's lengths and polarities |
| Rail loss, four states | no unknown output or register after the array reset | passes, 34 losses | passes on the final netlists; fails on release 1.0 as required |
| Sign-off | SIGNOFF PASS at every level | tile, top and ECO'd top SIGNOFF PASS with --release | tile and top SIGNOFF PASS with --release |

## Status

Closed:

* specification (doc/plan.rst, doc/interface.rst), integration notes (doc/integration.rst) and
  the review table (doc/design_review.rst), whose findings each name the run or test that covers
  them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, with the rail-loss fix of release 1.1 in `rtl/top` since c9a0a29; coverage
  100% of lines and 99.5% of branches at the top; the mutants' survivors 14, 19 and 92 have
  equivalence arguments in runs/mutants_2.rst;
* releases 1.0 and 1.1, signed off from clean clones of their commits;
* release 1.2, signed off from a clean clone of 64b930b: the top's clock structure (write clocks
  taken early, the tiles' clock delay set at two stages and kept where it leaves fewer pins to
  repair, clock cells kept apart under the straps, the flow's own static drop), the port budgets
  counted from each corner's reference register on the routed wires, its review (C1, C3 to C5) and
  the hold-buffer budget as an own check.

Open:

* the macro's setup checks carry no 10% derate, only its hold checks and arcs
  (doc/design_review.rst, C2);
* at global routing release 1.2's setup (-6.0 ps) and overflow (455 gcells) were not on target
  when detailed routing started; the router and the routed repair closed both. Three runs of the
  same flow with small changes (15b, 15e, 15g) failed in that stage's repair, for a cause not found
  (runs/014-release-1.2.rst);
* the flow's own drop solve puts VSS's worst place at a tree buffer and its driver 0.54 um apart
  (9.88 mV, 0.2 mV above the next place); sign-off's puts it at `u_tile3` (run 15h);
* the macro's timing model is typical only, so top timing figures that rest on it are estimates;
* an acknowledge that glitches would defeat the clamps' path from the pin; the interface rules it
  out, and a latch on that path is not built (doc/design_review.rst, E7).

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench, coverage and mutants checks, the tile's flow to global placement with the equivalence proof
of its netlist, the floorplan and scan rule check and the tile's early sign-off, and the top's
synthesis with its early sign-off on the netlist.

`make signoff THREADS=8` runs both levels to GDS and views with their whole sign-off runs (the
tile's first), the hand-off views and the project's own checks on `build/top`, with release 1.0's
RTL (tests/release_1.0/rail_loss.patch on a copy) as the bad input of the rail-loss runs and
release 1.1's hold-buffer report as the bad input of the budget; `SIGNOFF_FLAGS=--release` gives
the sign-off runs the release bars. The layouts repeat exactly only at a fixed thread count, and
the figures here are from 8.

Other targets: `make tile-place`, `make tile-route`, `make tile-final`, `make tile-views`,
`make tile-signoff`, `make top-synth`, `make top-place`, `make top-grt`, `make top-final`,
`make top-early`, `make top-picture`, `make top-doc-picture`, `make top-bumps`,
`make check-floorplan-tile`, `make handoff`, `make handoff-check`, `make hold-buffers`,
`make tile-idle-check`, `make power-sim`, `make rail-loss-hostile`, `make release-1.0-synth`. Build
results go to `build/`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the installed synthesis,
layout, simulation and equivalence tools that tools/README.rst names with their versions and
steps. Open tools do the rest: OpenROAD for pictures and the hand-off read-back, KLayout for the GDS merge and GDS read-back, Verilator for the
bench, and Python 3.11 for the model and scripts, with NumPy for the bump map. The ASAP7 kit and its
OpenROAD platform are read from `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | RTL: tile, top, common wrappers, and a simulation model of the band macro |
| tb/, tests/ | bench, generated cases (tests/gen_cases.py) |
| model/ | reference model |
| doc/ | plan, interface, integration notes, design review |
| constraints/, upf/ | SDC by mode, power intent |
| flow/ | layout stages of both levels and their make files |
| tools/ | tool command lines, synthesis script, hooks |
| scripts/ | floorplan check, bump map, macro view, picture, hand-off views and their checks |
| signoff/ | sign-off configurations, locked limits, pending misses |
| runs/ | run table and records |
