Floorplan rules, scan shift and measurements
============================================

These runs hold the latest layouts of both levels to the floorplan and scan rules, shift a sequence
through every scan chain of the latest netlists, and measure the targets that sign-off does not. The
tile was read from its routed database (``final``, tile route 2) and the top from its placement and
clock-tree stages.

Floorplan rules of the top
--------------------------

``check-floorplan-top`` stopped with ``KeyError: 'edge'``, because the check knew one pin edge per
level and a rectangular die. It now reads the polygon die, finds the notch from the outline, and
holds the pin groups to named edges of the L (``notch_top``, ``notch_right``, ``E``). The top's rules
were rewritten in that form. A floorplan mode (``check-floorplan-top-floorplan``) reads the database
before placement and leaves out the placed figures and the chains.

=====================================  =====================  =====================
Check                                  before                 after
=====================================  =====================  =====================
``check-floorplan-top`` (placed)       crash, no check run    48 checks, 1 failed
floorplan mode (``floorplan.def``)     none                   42 checks, 1 failed
clock-tree stage (``cts.def``)         none                   49 checks, 1 failed
=====================================  =====================  =====================

All three fail on one rule only, the layer of the supply pins::

    FAIL  supply pin layer: ['M6', 'M8', 'M9']

Besides the M9 pins over the whole L, VDD and VSS have 37 M6 shapes and VDD, VDD_SW and VSS 50 M8
shapes, each a sliver 32 to 40 nm wide on the die edge where an M6 or M8 strap ends. They come from
the grid script and are left open here. Everything else passes, for example::

    PASS  notch share: 0.2500 of the bounding box, rule 0.25
    PASS  tile channels: 9 channels of [11.928] um, at most 12.0 um []
    PASS  tile bus edges: 8 of 8 face their strip's fakeregfile_128x64 []
    PASS  fakeregfile_128x64 pins face logic: 0 of 32 face no logic column []
    PASS  pin band room: least 40.8 um2 free for hold buffers in a band, at least 12.6 um2, 0 bands short []
    PASS  top chains: [(16, 4143, 'clk'), (17, 4144, 'clk'), (18, 4144, 'clk'), (19, 131, 'clk_axi')], ...

The band room rule is 72 write inputs a macro with two BUFx2 (0.0875 um2) each, 12.6 um2 of the
2 um band in front of the pins. At placement the legaliser puts 1,030 tie cells (the write masks),
94 flops and about 80 gates into the bands, which leaves 40.8 um2 in the fullest one.

The check was seen to fail on a copy of the placed DEF with ``fetch_valid`` moved to x = 290.7 um,
``u_tile2`` mirrored back to N and an M3 wire across the notch (``make check-floorplan-bad``)::

    FAIL  notch free of wires: 1 wire pieces of 1 routed layers in the notch [('edit_valid', 'M3')]
    FAIL  block orientation: 1 wrong ['u_tile2 N']
    FAIL  tile bus edges: 7 of 8 face their strip's fakeregfile_128x64 ['u_tile2 N faces u_tile3']
    FAIL  pins fetch_*: 145 on the notch_top edge, 1 off it ['fetch_valid']

The tile's rules gave the same 31 results as before the change on ``5_place.def``, and passed on
``final.def``.

Scan shift
----------

``make scan-shift-tile`` and ``make scan-shift-top`` trace every chain from its ``scan_in`` bit to
its ``scan_out`` bit, through buffers, the clamps and the tile ports, and then shift a sequence of
its own through each chain in a four-state simulation of the netlists with the kit's cell models,
with ``scan_en`` and ``scan_mode`` high and both clocks at 100 MHz. Every scan flop inverts, so a
chain of odd length arrives inverted. A chain passes when its output stays unknown for exactly its
length less one cycle and the 96 bits after that match the sequence.

=====  =========================  ======  ========  ======
Chain  Netlists                   Flops   Inverted  Result
=====  =========================  ======  ========  ======
0, 1   tile ``final.v``           2,967   yes       pass
0-15   top ``placed.v`` + tile    2,967   yes       pass
16     top ``placed.v``           4,143   yes       pass
17     top ``placed.v``           4,144   no        pass
18     top ``placed.v``           4,144   no        pass
19     top ``placed.v``           131     yes       pass
=====  =========================  ======  ========  ======

The top run of 20 chains took 16 s. ``make scan-shift-cut`` ties the scan input of the middle flop of
tile chain 0 low in a copy of the netlist. The trace then stops, and the simulation against the intact
chains fails::

    SCAN SHIFT FAIL: chain trace: after 1483 flops, net _00535_ in asm_tile reaches no scan flop, block pin or output port
    chain 0: length 2967, first known after 1484 cycles, 59 wrong and 0 unknown of 96

Measurements
------------

``make measure`` on the same databases. Clock figures are late arrivals at SS. The tile's come from
its own flow's arrival report, the top's from a timing run on its clock-tree database with placement
parasitics.

============================================  =====================  ==========
Figure                                        Value                  Limit
============================================  =====================  ==========
SLVT share, tile (``final.def``)              2.0% (441 of 22,346)   32%
SLVT share, top (``cts.def``)                 7.6% (6,484 of 85,014) 32%
SLVT share, block with 8 tiles                3.8%                   32%
utilisation, tile core                        71.3%
utilisation, top rows between the blocks      28.1%
channels between tiles                        11.928 um (9 of 9)     12 um
tile latency at its 1,039 port registers      288.8 to 297.8 ps
top arrival at the 8 tile clock pins          326.5 to 337.7 ps
slice registers beside each tile              621.0 to 657.4 ps
worst tile port register against its slice    31.6 ps (``u_tile0``)
============================================  =====================  ==========

A tile's port registers are clocked at the tile pin's arrival plus the tile's own latency, 615 to
636 ps, within 11 ps of the mean of their slice's registers. The worst pair of one tile port register
and one register of its slice differs by 31.6 ps, against the 300 ps that the tile port budget leaves
for it.

Not checked
-----------

* The routed top was checked once, on a copy of an early ``route.def`` (routed signals on M1 to M7,
  no wire in the notch, the same single failure, 61 s). Its final DEF did not exist yet.
* The scan shift of the top's final netlist, which did not exist yet.
* Capture mode: the shift run holds ``scan_en`` high throughout.
* The fast corner and on-chip variation of the clock arrivals.
