# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of release 1.0, drawn by `scripts/layout_picture.tcl` at 0.69 um a
pixel; doc/images/asm_tile.png shows the routed tile at 0.215 um a pixel, and
doc/images/asm_top_eco.png the ECO'd top of release 1.1 (run 13c's layout, drawn by the same script
and reduced to 512 pixels wide by `make eco-doc-picture`).

## Releases

Release 1.0 is commit 403e6ff. This repository holds no tag for it. A clean clone of that commit,
built with `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, gave SIGNOFF PASS with the release bars
at both levels (runs 11a and 11b, runs/010-release-1.0.rst), and every own check passed. Its RTL,
bench and layout scripts are still the repository's, so the tile and top targets rebuild its
databases byte for byte.

Release 1.1 is commit 4f052f0, and adds the rail-loss ECO on the top (eco/rail_loss,
runs/011-rail-loss-eco.rst). This repository holds no tag for it. Release 1.0 lets unknown tile
outputs of the cycles before a rail loss closes the clamps reach the read link's credits. The ECO
closes the clamps from the pin, delays the tiles' credits and busy flags by three stages, holds the
array reset three cycles, resets the traceback word register and takes a falling acknowledge in
DOWN as a rail loss. It is a patch on a copy of the frozen RTL and bench and a scripted stage on the
released top's final database, which also keeps the scan chains in balance. The power manager must
keep `rail_ack` free of glitches (doc/integration.rst, Rail handshake). A clean clone of 4f052f0,
built with `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, gave SIGNOFF PASS with the release bars
at the tile, the top and the ECO'd top (runs 13a, 13b and 13c, runs/012-release-1.1.rst), and every
own check passed on the ECO'd top, the four-state rail-loss run included, which fails on release
1.0's netlists as it must. The figures below come from that build. Release 1.0 stays buildable from
the same commit: its tile and top came out byte for byte as before.

| Target | Specification | Release 1.0 (11a, 11b) | Release 1.1, ECO'd top (13c) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps | tile +36.7 ps, top +5.6 ps | top +10.7 ps |
| Hold at FF | met | tile +14.9 ps, top +8.9 ps | top +8.9 ps |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 bases a cycle at W = 48 (12,288 in 1,536 cycles) | 8.00 (12,288 in 1,536 cycles) |
| Window width | 48 to 64 | 48 | 48 |
| Cells | about 185,000 | 198,692 at synthesis (8 x 18,501 + 50,684) | 198,611 (8 x 18,501 + 50,603) |
| Top's own cells | at most 1.5 x 34,000 counted | 50,684 | 50,578 counted |
| Change on the released top | as small as the patch allows | | 1,468 cells added (goal 1,500), 17 resized, 2 moved by a site, 0 removed, 3,833 nets rerouted (goal 5,000) |
| SLVT share | at most 32% | tile 2.0%, top 8.9% (routed) | top 8.8% (routed) |
| Tile outline (goal 5,700 um2) | 56% starting utilisation | 103.356 x 55.08 um, 5,692.8 um2 | unchanged |
| Top outline (goal 129,800 um2) | L with a quarter notch | 321.74 x 403.392 um (129,787 um2 box) | unchanged (frozen) |
| Channels between tiles | at most 12 um | 11.928 um | unchanged |
| Layers | tile M1-M6, top to M7, M8-M9 power | signal wires M2-M7, supply pins on M9 only | unchanged |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | tile 0.23%; top VDD 1.15%, VDD_SW 1.24%, VSS 1.59% | top VDD 1.15%, VDD_SW 1.24%, VSS 1.59% |
| Rail loss, four states | no unknown output; no unknown register after the array reset; credits home | fails (`fetch_credit_valid` unknown) | passes, 34 losses (make power-sim) |
| Flat timing across the hierarchy | met in every mode | setup +5.2 ps at SS, hold +10.0 ps at FF | setup +10.3 ps, hold +10.0 ps |
| Mutants | 85% (70% control) | 93.3% (28 of 30), control 95% | 93.3%, control 95% |
| Scan chains | floorplan rule: at most one flop apart on a clock | clk chains 3,993 to 3,994 | clk chains 4,073 to 4,074 |
| Power, sign-off estimate | none | top 117.6 mW | 118.0 mW |
| Sign-off | SIGNOFF PASS at every level | tile and top SIGNOFF PASS with --release | tile, top and ECO'd top SIGNOFF PASS with --release (30 checks at the ECO'd top) |

## Status

Closed:

* specification (doc/plan.rst, doc/interface.rst), integration notes (doc/integration.rst) and
  the review table (doc/design_review.rst), whose findings each name the run or test that covers
  them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, frozen (doc/plan.rst, RTL freeze); coverage 100% of lines and 99.5% of
  branches at the top; the mutants' survivors 14, 19 and 92 have equivalence arguments in
  runs/mutants_2.rst, 22 is killed by the bench, and `make tile-idle-check` shows the rule behind
  92 (tile outputs idle at 0) on every bench run;
* both levels routed with no marker, GDS, and hand-off views by `make handoff` in
  build/handoff/asm_tile and build/handoff/asm_top (GDS, LEF with the top as an L that leaves the
  notch free, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, SDC per
  mode, UPF), each read back by `make handoff-check`;
* the static drop on every rail, with the bump map of flow/top/bumps.csv as sources;
* the floorplan rules, the pin band rule included once filler counts as room (runs/009);
* the project's own checks on the final layouts: scan shift through every chain of both levels, the
  four-state power sequence and unknown-value runs, flat timing, SLVT share, utilisation,
  channels, the clock at the tile boundary and the tile idle check;
* for release 1.1, the rail-loss ECO (eco/rail_loss): specification, two reviews (E1 to E8), the
  patches, the scripted stage on the released top, its sign-off configuration, and the four-state
  and hostile rail-loss runs, which pass on the ECO and fail on release 1.0 (runs/011); release
  1.1 signed off from a clean clone of 4f052f0 (runs/012), with the pending list empty.

Open, not a sign-off item:

* the top carries 10,247 hold buffers, about twice the plan's budget. A write clock taken earlier
  cut them to 3,908 but failed the static drop on VSS (1.99%) and was reverted (runs/009);
* the macro's timing model is typical only, so top timing figures that rest on it are estimates;
* release 1.0 only: a rail loss can let unknown tile outputs reach the read link's credits, which
  release 1.1's ECO closes;
* an acknowledge that glitches would defeat the clamps' path from the pin; the interface rules it
  out, and a latch on that path is not built (doc/design_review.rst, E7).

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench and mutants checks, the tile's flow to global placement with the equivalence proof of its
netlist, the floorplan and scan rule check and the tile's early sign-off, and the top's synthesis
with its early sign-off on the netlist.

`make signoff THREADS=8` runs both levels of release 1.0 to GDS and views with their whole sign-off
runs, then the rail-loss ECO (patched copy, its synthesis, the stage on the released top, views and
the ECO's sign-off run), the hand-off views of release 1.1 and the project's own checks on the ECO'd
top, with release 1.0's rail-loss runs as bad inputs; `SIGNOFF_FLAGS=--release` gives every sign-off
run the release bars. The layouts repeat exactly only at a fixed thread count, and the figures here
are from 8. The own checks judge release 1.0 with `CHECK_TOP=build/top CHECK_SOURCE=.
HOLD_STAGES="cts grt final"`, where the rail-loss runs fail as described. CI also runs the ECO
configuration's lock, design, bench, coverage and mutants checks on the patched copy.

Other targets: `make tile-place`, `make tile-route`, `make tile-final`, `make tile-views`,
`make tile-signoff`, `make top-synth`, `make top-place`, `make top-early`, `make top-picture`,
`make top-bumps`, `make check-floorplan-tile`, `make handoff`, `make handoff-check`,
`make hold-buffers`, `make tile-idle-check`, `make eco-src`, `make eco-synth`, `make eco-final`,
`make eco-signoff`, `make eco-doc-picture`, `make power-sim`, `make rail-loss-hostile`. Build results go to `build/`.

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
| eco/ | the rail-loss ECO of release 1.1: patches and its layout stage |
| runs/ | run table and records |
