# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of release 1.3 (the clean-clone build of 5f9b298, run 18l), drawn by
`scripts/layout_picture.tcl` and reduced to 512 pixels wide by `make top-doc-picture`;
doc/images/asm_tile.png shows the routed tile at 0.215 um a pixel.

## Releases

| Release | Commit | What it is | Build |
|---|---|---|---|
| 1.0 | 403e6ff | tile and top | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS at both levels (runs 11a, 11b, runs/010-release-1.0.rst) |
| 1.1 | 4f052f0 | 1.0 with the rail-loss ECO on the released top | the same command gave SIGNOFF PASS at the tile, the top and the ECO'd top (runs 13a to 13c, runs/012-release-1.1.rst) |
| 1.2 | 64b930b | the top laid out again from the RTL with the rail-loss fix, with a new clock structure; tile as in 1.0 and 1.1 | the same command gave SIGNOFF PASS at the tile and the top, with every own check passing (runs 15i, 15j, runs/014-release-1.2.rst) |
| 1.3 | 5f9b298 | both levels laid out again from release 1.2's RTL with spare cells, the flow in the sign-off modes and the macro's setup checks derated; the window width set in one package that the top and the tile read (d253d31); the top's x4 hold buffers sized down in the routed stage (fa884b5) | the same command gave SIGNOFF PASS at both levels, with every own check passing (runs 18k, 18l, runs/017-window-package.rst) |

No release has a tag in this repository. Each release builds from its own commit with the command
above: `git checkout 403e6ff` (1.0), `4f052f0` (1.1), `64b930b` (1.2) or `5f9b298` (1.3), then
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone with HOME set to an empty folder.

Release 1.3 lays out the tile and the top again from release 1.2's RTL in release 1.2's outlines,
pins, bump map and abstract pins. Both levels carry spare cells for later metal-only changes (14
groups of 16 in a tile, 50 at the top; doc/plan.rst, Spare cells; doc/integration.rst). The layout
flow times the sign-off modes alone (`func` at SS and FF, `shift` at FF), where it had timed the test
straps at the 941 ps period, soft blockages keep logic out of the channels between tiles, and the
macro's setup checks carry the 10% derate at every stage (runs/015-release-1.3.rst).

A build sets the window width W once, as `WINDOW` in `rtl/common/asm_config_pkg.sv`, which
`asm_top` and `asm_tile` both read; no tile instance takes a parameter, as sign-off's rule for a
hardened block asks. The tile is hardened at W = 48. The bench runs every case at W = 64 too
(`make window-64`, 10.0 bases a cycle), and fails at 64 on a copy whose tile keeps its own 48
(`make window-64-unmended`). The routed stage of the top gives its x4 hold buffers the x2 size where
hold and setup keep their margins, 455 of 618 in release 1.3 (runs/017-window-package.rst).

Release 1.3 is signed off. The clean-clone build of 5f9b298 with HOME empty (runs 18k and 18l,
2026-12-25) gave SIGNOFF PASS at the tile and the top with the release bars, and signoff/pending is
empty. Every own check passed on the same build. The table gives release 1.2's figures beside those
of the release build and of its own checks.

| Target | Specification or goal | Release 1.2 (15i, 15j) | Release 1.3 (18k, 18l) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps; goals top +10.7 ps, tile +26.7 ps | top +24.6 ps, tile +36.7 ps | top +24.0 ps, tile +30.6 ps |
| Hold at FF | met; goal +8.9 ps at each level | top +10.3 ps, tile +14.9 ps | top +10.0 ps, tile +12.1 ps |
| Hold buffers at the top | plan 2,300 to 4,600 (`make hold-buffers`) | 2,914 | 2,251, 455 of them sized from x4 to x2 |
| Cell area | goal release 1.2's plus the spares' | top 10,531 um2, tile 3,791 um2 | top 10,620.7 um2 (goal 10,632.6), tile 3,787.6 um2 (goal 3,819.4) |
| Power, workload, sign-off estimate | goal release 1.2's plus the spares' leakage | top 113.4 mW, tile 4.44 mW | top 113.37 mW (goal 113.40), each tile counted at its own run's 4.440 mW (goal 4.4401) |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | top VDD 1.21%, VDD_SW 1.23%, VSS 1.55%; tile 0.23% | top VDD 1.18%, VDD_SW 1.24%, VSS 1.43%; tile VDD_SW 0.22%, VSS 0.20% |
| Worst drop places | no group of clock cells or spares | top VSS at `u_tile3` | top VDD at one clock leaf buffer, VDD_SW at `u_tile1`, VSS at `u_tile3`; tile at one clock buffer |
| Spare cells | about 1% of each level's cells | none | tile 224 (14 groups, 28.4 um2), top 800 (50 groups, 101.3 um2) |
| Global routing before detailed routing | no overflow, setup near its target | -6.0 ps, 455 gcells | +1.1 ps, 4 gcells (short of the rule; detailed routing left no marker and the routed repair closed setup) |
| Flat timing | own check | setup +15.4 ps, hold +9.3 ps | setup +23.8 ps (registers +30.2 ps), hold +10.0 ps |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 (bench) | 8.00 (bench), 10.0 at W = 64 |
| SLVT share | at most 32% | 8.7% | top 8.1%, tile 0.9%, 3.1% over the block |
| Outline, pins, bump map, abstract pins | as in release 1.2 | 321.74 x 403.392 um | the same polygon, all 371 pins and the tile's 491, flow/top/bumps.csv unchanged |
| Channels between tiles | at most 12 um | 11.928 um | 11.928 um |
| Layers | tile M1-M6, top to M7, M8-M9 power | 0 nets above M7 | 0 nets above M7, supplies to M9 |
| Scan chains | one clock a chain, at most one flop apart | clk chains 4,073 to 4,074 | clk chains 4,073 to 4,074, 20 chains shift, release 1.2's lengths and polarities; spare flops on no chain |
| Sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS with --release | tile and top SIGNOFF PASS with --release |

## Status

Closed:

* specification (doc/plan.rst, doc/interface.rst), integration notes (doc/integration.rst) and
  the review table (doc/design_review.rst), whose findings each name the run or test that covers
  them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, with the rail-loss fix of release 1.1 in `rtl/top` since c9a0a29; coverage
  100% of lines and 99.5% of branches at the top; the mutants' survivors 14, 19 and 92 have
  equivalence arguments in runs/mutants_2.rst;
* releases 1.0, 1.1, 1.2 and 1.3, signed off from clean clones of their commits;
* spare cells at both levels, planned, reviewed (S1 to S4) and checked by the floorplan rules;
* the layout flow in the sign-off modes; the cause of 15g's failure (paths from the test straps,
  71% of its TNS) is confirmed in runs/015;
* the macro's setup checks derated by 1.10 in every mode and stage (review C2 closed);
* the window width reaches every lane and slice from one package, with no parameter on the hardened
  tile (d253d31), and the bench runs every case at W = 64 as well;
* release 1.1's rail-loss ECO is kept in `eco/rail_loss`, as it runs at 4f052f0
  (eco/rail_loss/README.rst); no make target or landing check of later commits reads it.

Open:

* release 1.3's top meets its power goal by 0.033 mW only (113.367 against 113.4005 mW); the top's
  area and power have moved by up to 200 um2 and 1 mW between layouts whose inputs differ in a few
  buffer sizes, the tile's views or the synthesis's draw (runs/015-release-1.3.rst,
  runs/016-window-width.rst);
* release 1.3's top reached detailed routing with 4 gcells over capacity at global routing, short of
  the rule; the router left no marker and the routed repair closed setup;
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
`make tile-idle-check`, `make power-sim`, `make rail-loss-hostile`, `make release-1.0-synth`,
`make doc-spares`, `make window-64`. Build results go to `build/`.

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
| eco/ | release 1.1's rail-loss ECO, which runs at 4f052f0 |
| signoff/ | sign-off configurations, locked limits, pending misses |
| runs/ | run table and records |
