# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The routed top: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the routed top of commit e43b663, drawn by `scripts/layout_picture.tcl` at 0.69 um a
pixel; doc/images/asm_tile.png shows the routed tile at
0.215 um a pixel.

## Targets and results

Figures come from the runs named, which runs/ records (runs/008-clock-cells-ir.rst for the last
layout and whole runs; runs/007-size-axi-mesh.rst for the last rebuild of both levels from a clean
clone with `make signoff THREADS=8`); "open" rows are listed in signoff/pending and below.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps | tile +36.7 ps, top +5.6 ps in sign-off | 9g, 9h | 258f2cb, 7ca9a9c |
| Hold at FF | met | tile +14.9 ps, top +8.9 ps in sign-off | 9g, 9h | 258f2cb, 7ca9a9c |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 bases a cycle at W = 48 (12,288 in 1,536 cycles), goal margin 0 | bench workload | a2fde4f |
| Window width | 48 to 64 | 48 | 1 | dfc0041 |
| Cells | about 185,000 | 198,692 at synthesis (8 x 18,501 + 50,684) | 8a, 8c | a2fde4f |
| Top's own cells | at most 1.5 x 34,000 counted | 50,684 | 8c | a2fde4f |
| SLVT share | at most 32% | tile 2.0%, top 8.9% (routed) | 9e | e43b663 |
| Tile starting utilisation | 56% | 56.0% (103.356 x 55.08 um, 5,692.8 um2); 71.3% routed | 8a | a2fde4f |
| Top outline | L with a quarter notch | 321.74 x 403.392 um, notch 160.87 x 201.6 um | 8b | a2fde4f |
| Channels between tiles | at most 12 um | 11.928 um | 9e | e43b663 |
| Layers | tile M1-M6, top to M7, M8-M9 power | signal wires M2-M7, supply pins on M9 only | 8c | a2fde4f |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | tile 0.23%; top VDD 1.15%, VDD_SW 1.24%, VSS 1.59% | 9g, 9h | 258f2cb, 7ca9a9c |
| Flat timing across the hierarchy | met in every mode | setup +5.2 ps at SS, hold +10.0 ps at FF | own, 9e | 7ca9a9c |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS (30 passed) | 9g, 9h | 258f2cb, 7ca9a9c |

## Status

Figures in this file come from commits up to 7ca9a9c, whose design files and layout are those of
e43b663; the whole runs 9g (tile) and 9h (top) were made in the working build folder at 8 threads.
Both levels are signed off: the tile's whole run 9g and the top's whole run 9h are SIGNOFF PASS.

Closed:

* specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst),
  whose findings each name the run or test that covers them;
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, frozen (doc/plan.rst, RTL freeze): every change since 198566c names the report
  or test that called for it. Coverage is 100% of lines and 99.5% of branches at the top, 100% and
  98.7% at the tile; mutants 90% at both levels;
* the top's cell count, 50,684 against at most 51,000, after five changes that keep every port cycle
  for cycle;
* an AXI access taken before a core reset and issued after it is refused and never reaches the core
  (bench run reset_core, with the fix of 7bbe75c);
* the tile: routed, GDS, LEF, Liberty per corner (one session each, from an SDC without the driving
  cell), netlist, SPEF and SDC; its whole sign-off run is SIGNOFF PASS;
* the top: scan (four chains of its own, sixteen through the tiles), clock tree with the tiles'
  insertion balanced against the slice registers and its cells moved under the M5 straps, global
  and detailed route with no marker, the ECO stage on the routed database, fill, GDS, views and
  picture, all by `make`;
* the static drop on every rail of the top, with the bump map of flow/top/bumps.csv as sources:
  VDD 1.15%, VDD_SW 1.24%, VSS 1.59% against 1.8% (run 9h), after the clock cells at the rows' ends
  were moved under the straps (runs/008);
* flat timing across the hierarchy, with the port budgets counted from the top's own reference
  registers: +5.2 ps setup, +10.0 ps hold;
* the project's own checks on the final layouts: scan shift through every chain of both levels, the
  four-state power sequence and unknown-value runs, SLVT share, utilisation, channels and the clock
  at the tile boundary.

Open (signoff/pending):

* the floorplan rule for hold-buffer room before the macro pins once routed (2.3 um2 against
  12.6 um2, 19 bands short).

Not run on the final commit: `make signoff` from a clean clone (last run on a2fde4f, runs/007);
`make top-final THREADS=8` in a clean clone rebuilt the top's final DEF and GDS byte for byte.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench and mutants checks, the tile's flow to global placement with the equivalence proof of its
netlist, the floorplan and scan rule check and the tile's early sign-off, and the top's synthesis
with its early sign-off on the netlist.

`make signoff THREADS=8` runs both levels to GDS and views, the tile's and the top's whole sign-off
runs and the project's own checks, in that order. The layouts repeat exactly only at a fixed thread
count, and the figures here are from 8. It takes about an hour here (runs/007) and ends with an
error while an own check fails (the pin band rule, pending); `make -k signoff-own` then runs the
rest of the own checks.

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
