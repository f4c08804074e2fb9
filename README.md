# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of release 1.3 (the clean-clone build of 33f2974, run 17l), drawn by
`scripts/layout_picture.tcl` and reduced to 512 pixels wide by `make top-doc-picture`;
doc/images/asm_tile.png shows the routed tile at 0.215 um a pixel.

## Releases

| Release | Commit | What it is | Build |
|---|---|---|---|
| 1.0 | 403e6ff | tile and top | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS at both levels (runs 11a, 11b, runs/010-release-1.0.rst) |
| 1.1 | 4f052f0 | 1.0 with the rail-loss ECO on the released top | the same command gave SIGNOFF PASS at the tile, the top and the ECO'd top (runs 13a to 13c, runs/012-release-1.1.rst) |
| 1.2 | 64b930b | the top laid out again from the RTL with the rail-loss fix, with a new clock structure; tile as in 1.0 and 1.1 | the same command gave SIGNOFF PASS at the tile and the top, with every own check passing (runs 15i, 15j, runs/014-release-1.2.rst) |
| 1.3 | 33f2974 | both levels laid out again from release 1.2's RTL with spare cells, the flow in the sign-off modes and the macro's setup checks derated; the top again after its tile instances take `WINDOW` (10762f6), the tile as first built at e30806e | the same command gave SIGNOFF FAIL at both levels: the tile on rows that sign-off can't serve while the top passes `WINDOW` to it, the top on its `levels` check, which follows them, and on its power goal (runs 17k, 17l, runs/016-window-width.rst). The first build, of e30806e, missed the top's area goal (runs 16s, 16t, runs/015-release-1.3.rst) |

No release has a tag in this repository. Each release builds from its own commit with the command
above: `git checkout 403e6ff` (1.0), `4f052f0` (1.1), `64b930b` (1.2) or `33f2974` (1.3), then
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone with HOME set to an empty folder.

Release 1.3 lays out the tile and the top again from release 1.2's RTL in release 1.2's outlines,
pins, bump map and abstract pins. Both levels carry spare cells for later metal-only changes (14
groups of 16 in a tile, 50 at the top; doc/plan.rst, Spare cells; doc/integration.rst). The layout
flow times the sign-off modes alone (`func` at SS and FF, `shift` at FF), where it had timed the test
straps at the 941 ps period, soft blockages keep logic out of the channels between tiles, and the
macro's setup checks carry the 10% derate at every stage (runs/015-release-1.3.rst).

The top's tile instances take its `WINDOW` since 10762f6, so that a top built at another width
runs its lanes at that width; before, a top built with 64 aligned 48-base windows. The bench runs
every case at W = 64 too (`make window-64`, 10.0 bases a cycle), and fails at 64 without the change.
At W = 48 the tile's netlists and layout are release 1.3's first build, byte for byte; the top's
synthesis drew another mapping of the same logic, so the top was laid out again. Sign-off's `rtl`
check proved the first build's top equal to the changed RTL (run 17h).

Release 1.3 is not signed off. The clean-clone build of 33f2974 with HOME empty (runs 17k and 17l,
2026-12-25) gave SIGNOFF FAIL at both levels:

* The tile's sign-off tests it in the top's bench, built again with the tile's netlist in place of
  its RTL, and a netlist takes no parameter, so its gate-level runs, mutants, power and drop can't
  be built, and its design check counts the eight instances as the bench's overrides. These stand
  in signoff/pending as tool rows. The same tile layout with the RTL of e30806e passed every check
  with the release bars (run 17g), and `make tile-netlist-bench` runs the tile's netlists in the
  bench as an own check.
* The top's `levels` check fails because the tile's run does. Its power is 114.33 mW against the
  goal of 113.40 mW: the clock tree drawn for the new netlist takes 0.94 mW more than the first
  build's. Its area goal, which the first build missed by 1.3 um2, is met, and so is every other
  check and limit.

Every own check passed on the same build. The table gives release 1.2's figures beside those of
the release build and of its own checks.

| Target | Specification or goal | Release 1.2 (15i, 15j) | Release 1.3 (17k, 17l) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps; goals top +10.7 ps, tile +26.7 ps | top +24.6 ps, tile +36.7 ps | top +23.5 ps, tile +30.6 ps |
| Hold at FF | met; goal +8.9 ps at each level | top +10.3 ps, tile +14.9 ps | top +13.7 ps, tile +12.1 ps |
| Hold buffers at the top | plan 2,300 to 4,600 (`make hold-buffers`) | 2,914 | 3,651 |
| Cell area | goal release 1.2's plus the spares' | top 10,531 um2, tile 3,791 um2 | top 10,628.3 um2 (goal 10,632.6), tile 3,787.6 um2 (goal 3,819.4) |
| Power, workload, sign-off estimate | goal release 1.2's plus the spares' leakage | top 113.4 mW, tile 4.44 mW | top 114.33 mW (goal 113.40, missed), tile 4.440 mW in run 17g (goal 4.4401), stated at the top |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | top VDD 1.21%, VDD_SW 1.23%, VSS 1.55%; tile 0.23% | top VDD 1.28%, VDD_SW 1.24%, VSS 1.43%; tile VDD_SW 0.22%, VSS 0.20% in run 17g |
| Worst drop places | no group of clock cells or spares | top VSS at `u_tile3` | top VDD at one macro clock buffer, VDD_SW at `u_tile1`, VSS at `u_tile3`; tile at one clock buffer |
| Spare cells | about 1% of each level's cells | none | tile 224 (14 groups, 28.4 um2), top 800 (50 groups, 101.3 um2) |
| Global routing before detailed routing | no overflow, setup near its target | -6.0 ps, 455 gcells | +3.5 ps, 0 gcells |
| Flat timing | own check | setup +15.4 ps, hold +9.3 ps | setup +2.1 ps (registers +30.2 ps), hold +12.1 ps |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 (bench) | 8.00 (bench), 10.0 at W = 64 |
| SLVT share | at most 32% | 8.7% | top 8.2%, tile 0.9%, 3.2% over the block |
| Outline, pins, bump map, abstract pins | as in release 1.2 | 321.74 x 403.392 um | the same polygon, all 371 pins and the tile's 491, flow/top/bumps.csv unchanged |
| Channels between tiles | at most 12 um | 11.928 um | 11.928 um |
| Layers | tile M1-M6, top to M7, M8-M9 power | 0 nets above M7 | 0 nets above M7, supplies to M9 |
| Scan chains | one clock a chain, at most one flop apart | clk chains 4,073 to 4,074 | clk chains 4,073 to 4,074, 20 chains shift, release 1.2's lengths and polarities; spare flops on no chain |
| Sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS with --release | SIGNOFF FAIL: tile on tool rows (gatesim, mutants, power, ir and what follows), top on levels and power |

## Status

Closed:

* specification (doc/plan.rst, doc/interface.rst), integration notes (doc/integration.rst) and
  the review table (doc/design_review.rst), whose findings each name the run or test that covers
  them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, with the rail-loss fix of release 1.1 in `rtl/top` since c9a0a29; coverage
  100% of lines and 99.5% of branches at the top; the mutants' survivors 14, 19 and 92 have
  equivalence arguments in runs/mutants_2.rst;
* releases 1.0, 1.1 and 1.2, signed off from clean clones of their commits;
* spare cells at both levels, planned, reviewed (S1 to S4) and checked by the floorplan rules;
* the layout flow in the sign-off modes: at global routing release 1.3 has no gcell over capacity
  in 16e and 16g and setup at +11.3 ps, where release 1.2 had 455 gcells and -6.0 ps; the cause of
  15g's failure (paths from the test straps, 71% of its TNS) is confirmed in runs/015;
* the macro's setup checks derated by 1.10 in every mode and stage (review C2 closed);
* the tiles take the top's `WINDOW` (10762f6), and the bench runs every case at W = 64 as well.

Open:

* release 1.3's tile can't be signed off while the top passes `WINDOW` to it: sign-off builds the
  top's bench with the tile's netlist, which takes no parameter (signoff/pending, tool rows; run
  17g passed the same layout with the RTL before the change). The tile's power and drop at HEAD
  rest on run 17g, and the top states the tile's power from it;
* release 1.3's top misses its power goal by 0.93 mW, all of it in the clock tree drawn for the
  new netlist; the top's area and power have moved by up to 200 um2 and 1 mW between layouts whose
  inputs differ in a few buffer sizes, the tile's views or the synthesis's draw
  (signoff/pending, runs/015-release-1.3.rst, runs/016-window-width.rst);
* flat timing of the top reads +2.1 ps of setup at an output path, since it times ports from the
  clock's edge at the pin where sign-off counts them from the mean arrival at the port registers;
* the routed repair of one top gave a different result when run again on the same database (3,042
  and 4,098 hold buffers), for a cause not traced;
* the macro's timing model is typical only, so top timing figures that rest on it are estimates;
* an acknowledge that glitches would defeat the clamps' path from the pin; the interface rules it
  out, and a latch on that path is not built (doc/design_review.rst, E7).

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench, coverage and mutants checks, the tile's flow to global placement with the equivalence proof
of its netlist, the floorplan and scan rule check and the tile's early sign-off, the top's
synthesis with its early sign-off on the netlist, and the bench at W = 64 with its bad input
(`make window-64`, `make window-64-unmended`).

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
`make tile-idle-check`, `make power-sim`, `make rail-loss-hostile`, `make release-1.0-synth`, `make doc-spares`,
`make tile-netlist-bench`. Build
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
