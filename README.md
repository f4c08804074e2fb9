# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of commit 920ff13, drawn by `scripts/layout_picture.tcl` at 0.69 um a
pixel; doc/images/asm_tile.png shows the routed tile at 0.215 um a pixel.

## Targets and results

Figures come from the runs named, which runs/ records (runs/006-signoff-both-levels.rst for the last
whole sign-off of both levels); "open" rows are listed in signoff/pending and below.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps | tile +36.7 ps, top +6.6 ps in sign-off | 7a, 7c | ddfa836, b1b0f2c |
| Hold at FF | met | tile +14.9 ps, top +10.6 ps in sign-off | 7a, 7c | ddfa836, b1b0f2c |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 bases a cycle at W = 48 (12,288 in 1,536 cycles), goal margin 0 | bench workload | 920ff13 |
| Window width | 48 to 64 | 48 | 1 | dfc0041 |
| Cells | about 185,000 | 206,917 at synthesis (8 x 18,501 + 58,909) | 7a, 7c | 920ff13 |
| Top's own cells | at most 1.5 x 34,000 counted | 58,869 without buffers and ties: open | 7c | 920ff13 |
| SLVT share | at most 32% | tile 2.0%, top 7.3%, every copy 3.8% (routed) | 7c | 920ff13 |
| Tile starting utilisation | 56% | 56.0% (103.356 x 55.08 um, 5,692.8 um2); 71.3% routed | 7a | ddfa836 |
| Top outline | L with a quarter notch | 332.0 x 403.392 um, notch 166.0 x 201.6 um | 7c | 920ff13 |
| Channels between tiles | at most 12 um | 11.928 um | 7c | 920ff13 |
| Layers | tile M1-M6, top to M7, M8-M9 power | signal wires M2-M7, supply pins on M9 only | 7c | 920ff13 |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | tile 0.23%; top VDD 2.50%, VSS 2.00%, VDD_SW under 1.8%: open | 7a, 7c | ddfa836, b1b0f2c |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF OPEN (size and ir pending) | 7a, 7c | ddfa836, b1b0f2c |

## Status

Figures in this file come from commits up to b1b0f2c; the top's layout is the same from 920ff13 on. The tile is signed off; the top is not.

Closed:

* specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst),
  whose findings each name the run or test that covers them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, frozen (doc/plan.rst, RTL freeze): every change since 198566c names the report
  that called for it. Coverage is 99.1% of lines and 98.6% of branches at the top, 100% and 98.7% at
  the tile; mutants 90% at both levels;
* the tile: routed, GDS, LEF, Liberty per corner (one session each, from an SDC without the driving
  cell), netlist, SPEF and SDC; its whole sign-off run is SIGNOFF PASS;
* the top: scan (four chains of its own, sixteen through the tiles), clock tree with the tiles'
  insertion balanced against the slice registers, global and detailed route with no marker, the ECO
  stage on the routed database, fill, GDS, views and picture, all by `make`;
* the top's whole sign-off run: every check but size and ir passes, slack, hold, electrical, DRC and LVS
  included, in func, array_off and shift at SS, TT and FF; its verdict is SIGNOFF OPEN;
* own checks on the final netlists: scan shift through every chain of both levels, the four-state
  power sequence and unknown-value runs, flat timing across the hierarchy with each tile's netlist and
  parasitics (setup +4.5 ps, hold +10.5 ps), SLVT share, utilisation, channels and the clock at the tile boundary (`make signoff-own`).

Open (signoff/pending):

* the top's synthesised cell count, 58,869 against at most 51,000;
* the top's static drop, VDD 2.50% and VSS 2.00% against 1.8%: each macro strip has one column of
  50 um bump sites, alternating VDD and VSS, and the grid gives the L 40 sites in all;
* the top's floorplan rules: the aspect (1.215 against 1.250) and the hold-buffer room before the macro
  pins once routed;
* no bench case yet for an AXI access taken before a core reset and issued after it.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench and mutants checks, the tile's flow to global placement with the equivalence proof of its
netlist, the floorplan and scan rule check and the tile's early sign-off, and the top's synthesis
with its early sign-off on the netlist.

`make signoff` runs both levels to GDS and views, the tile's and the top's whole sign-off runs and
the project's own checks, in that order. It takes about an hour and a quarter here and ends with an
error while the top's open items stand.

Other targets: `make tile-place`, `make tile-route`, `make tile-final`, `make tile-views`,
`make tile-signoff`, `make top-synth`, `make top-place`, `make top-early`, `make top-picture`,
`make top-bumps`, `make check-floorplan-tile`. Build results go to `build/`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the installed synthesis,
layout, simulation and equivalence tools that tools/README.rst names with their versions and
steps. Open tools do the rest: OpenROAD for pictures, KLayout for the GDS merge, Verilator for the
bench, and Python 3.11 for the model and scripts, with NumPy for the bump map. The ASAP7 kit and its
OpenROAD platform are read from `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | RTL: tile, top, common wrappers, and a simulation model of the band macro |
| tb/, tests/ | bench, generated cases (tests/gen_cases.py) |
| model/ | reference model |
| doc/ | plan, interface, design review |
| constraints/, upf/ | SDC by mode, power intent |
| flow/ | layout stages of both levels and their make files |
| tools/ | tool command lines, synthesis script, hooks |
| scripts/ | floorplan check, bump map, macro view, picture |
| signoff/ | sign-off configurations, locked limits, pending misses |
| runs/ | run table and records |
