# Enkianthus-ASM

Enkianthus-ASM is the approximate-match array of a read-mapping chip, which carries 16 of them.
Each of its 16 alignment lanes runs the bit-parallel shift-and edit-distance recurrence over a
window of 48 read and reference bases at error levels 0 to 7, keeps a 16-bit diagonal band of each
level in SRAM, and walks the band back to emit edit operations. Eight tiles of two lanes sit on the
switched rail `VDD_SW`; the top, its 32 band macros (`fakeregfile_128x64`), 16 traceback engines,
the read and result links, AXI4-Lite configuration and the power sequencer stay on the always-on
rail `VDD`. The target is ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![The top after placement: eight tiles, the strips of macros and slice logic, the empty notch at the lower left](doc/images/asm_top.png)

The picture is the top after placement (`make top-picture`, scaled to 480 px), from commit 91fe758.

## Targets and results

Figures come from the runs named, which runs/ records; "open" rows are listed in signoff/pending or
below. Sign-off has not been run whole yet, so nothing here is signed off.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 941 ps | tile +36.7 ps in sign-off; top +22.6 ps placed, -16.3 ps (TNS -46 ps) at global route | 4b, 6b | c6f90ca, 3d4e3a7 |
| Hold at FF | met | tile +14.9 ps in sign-off; top not routed | 4b | c6f90ca |
| Throughput | at least 16 (W-24)/W bases a cycle | 8.00 bases a cycle at W = 48 (12,288 in 1,536 cycles), goal margin 0 | bench workload | 1ae1e9d |
| Window width | 48 to 64 | 48 | 1 | dfc0041 |
| Cells | about 185,000 | 203,001 at synthesis (8 x 18,501 + 54,993) | 1c | dfc0041 |
| Top's own cells | at most 1.5 x 34,000 counted | 41,279 (without buffers, inverters and ties) | 1c | dfc0041 |
| SLVT share | at most 32% | tile 1.2%, top 4.4% after placement | 2b, 3 | dfc0041 |
| Tile starting utilisation | 56% | 56.0% (103.36 x 55.08 um) | 2b | dfc0041 |
| Top outline | L with a quarter notch | 332.0 x 403.2 um, notch 166.0 x 201.6 um (322.5 wide before the RTL change of a47efcc) | 6b | 3d4e3a7 |
| Channels between tiles | at most 12 um | 11.9 um | 3 | dfc0041 |
| Layers | tile M1-M6, top to M7, M8-M9 power | by the flow's settings | 2b, 3 | dfc0041 |
| Static IR at 1.25 x peak | 3% per rail (0.6% tile, 1.8% top) | not measured; the bump map has 40 sites for about 70 bumps' worth of estimated power | 3 | 91fe758 |
| Equivalence, tile layout netlist | proved | passed (global placement netlist) | 2b | dfc0041 |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN; top not run | 4b | c6f90ca |

## Status

Figures in this file come from commits up to 3d4e3a7. Nothing is signed off.

Closed:

* specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst);
* Python reference model with its self-test (`python3 model/test_asm_model.py`);
* RTL of both levels, W set to 48 by trial synthesis, RTL frozen at 198566c (later RTL changes need a
  report, a review finding or a failing test);
* self-checking bench of ten runs; mutants 28 of 30 and 19 of 20, coverage 99.4% of lines and 99.3% of
  branches;
* both levels placed within the slack target; CI (`make ci`, 8 to 12 minutes) green;
* the tile routed, to GDS and views: +30.2 ps setup, +15.2 ps hold, no router markers; its whole
  sign-off run ends OPEN (setup +36.7 ps, hold +14.9 ps, IR 0.23% against 0.6%);
* scan shift through every chain of the tile's routed and the top's placed netlist;
* RTL frozen at 198566c; one change since, a47efcc, from the top's global-route report (doc/plan.rst,
  RTL freeze): paths that crossed the L in one cycle now end in registers. The bench's 14 items,
  coverage (99.1% of lines, 98.6% of branches) and the mutants (90%) pass on it.

Open (signoff/pending):

* the top's back end, second pass (runs/005-top-back-end-2.rst): global route -16.3 ps, TNS -46 ps,
  6 overflowing gcells, 10,565 hold buffers; detailed route leaves 14 markers, two of them shorts of
  scan_in[4] and scan_in[5] with a VDD strap, which extraction refuses. So there is still no routed
  top timing, ECO, GDS, views, IR figure or top sign-off, and `make signoff` stops at the top's route;
* the top's floorplan rules fail the aspect (1.214 against 1.250) since the die widened with the
  slices, and the supply pin layer;
* the tile's gatesim (slice assertions fire from random starts before reset) and its mutants draw;
* scan_out unknown after power-up in the four-state netlist runs, and flat timing's -10.1 ps hold
  into the macros before the top's tree;
* no bench case yet for an AXI access taken before a core reset and issued after it;
* the bump map has 40 sites against about 70 bumps' worth of estimated power.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs sign-off's lock, design,
bench and mutants checks, the tile's flow to global placement with the equivalence proof of its
netlist, the floorplan and scan rule check and the tile's early sign-off, and the top's synthesis
with its early sign-off on the netlist.

`make signoff` runs both levels to GDS and views, the tile's and the top's whole sign-off runs and
the project's own checks, in that order; today it stops at the top's detailed route.

Other targets: `make tile-place`, `make tile-route`, `make tile-final`, `make tile-views`,
`make tile-signoff`, `make top-synth`, `make top-place`, `make top-early`, `make top-picture`,
`make top-bumps`, `make check-floorplan-tile`. Build results go to `build/`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the installed synthesis,
layout, simulation and equivalence tools that tools/README.rst names with their versions and
steps. Open tools do the rest: OpenROAD for pictures, KLayout for the GDS merge, Verilator for the
bench, and Python 3.11 with the standard library for the model and scripts. The ASAP7 kit and its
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
