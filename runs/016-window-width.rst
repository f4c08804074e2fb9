Window width of the tiles, and release 1.3 laid out again
=========================================================

``asm_top`` instantiated its eight tiles without ``WINDOW``, so a top built with ``WINDOW`` = 64 ran
its lanes at the tile's default of 48 while its slices sized their records for 64. At the default
width, the only one laid out, both sides agreed. The tile instances now pass the parameter
(10762f6). This record covers the bench at W = 64, what the change did to the netlists and the
sign-off of a tile that takes a parameter, and the top laid out again. Runs 17a to 17l are this
record's.

The bench at W = 64
-------------------

``make window-64`` runs the ten bench runs on a copy of the RTL whose ``asm_top`` defaults to 64,
with cases that the model made at that width (tests/cases/w64). Before the change (17b, the RTL of
d9c8442 with that default) every run failed on its first window record, where the lane had
committed 24 read bases in place of 40:

.. code-block:: text

   BENCH FAIL test=workload cycle=1230 time=1157.901 ns: context 0 record mismatch:
     got 40c0020000000000 last 0, expected 4140020000000000 last 0 (line 3 of workload.expect.hex)
   BENCH FAIL test=lanes cycle=1562 time=1470.313 ns: context 0 record mismatch:
     got 40c0000000000000 last 0, expected 417c000000000000 last 0 (line 3 of lanes.expect.hex)

After it (17c) all ten pass, and the workload's steady interval gives 20,480 read bases in 2,048
cycles, 10.0 a cycle, the target at W = 64. ``window-64-unmended`` keeps the failing form as the
bad input. The lanes case at W = 64 first failed for another reason: its 8,880 result beats
overflowed the bench's 8,192 (``$readmemh`` warned and the bench then saw a record with none
expected). The bench is locked, so the generator now refuses a case that does not fit, and at
W = 64 gives the every-length phases of that case to every second lane (5,512 beats). The W = 48
cases are unchanged byte for byte. The throughput judge was seen to fail on a copy of 17c's log
with 16,384 aligned bases (8.0 a cycle against 10.0).

At W = 48 sign-off's bench on the changed RTL (17a) gives the figures of release 1.3: 12,288 bases
in 1,536 cycles, and 7,376 millibases a cycle on back-to-back 150-base reads.

The netlists at W = 48
----------------------

==========================  ==========================  ==========================================
Netlist                     e30806e                     10762f6
==========================  ==========================  ==========================================
tile, synthesised           18,501 cells                the same file, byte for byte
tile, final (17d, 17f)      DEF md5 adeba792            the same DEF and netlist, byte for byte
top, synthesised            50,860 cells, 15,911.1 um2  50,777 cells, 15,907.6 um2
==========================  ==========================  ==========================================

The synthesis draws its mapping again on any change of its inputs (tools/README.rst), so the top's
netlist changed while its logic did not. It also wrote the tile instances with their parameter
(``asm_tile #(.WINDOW(32'sh00000030)) u_tile0``), which the layout's netlist reader refused at the
floorplan (STA-0171, line 56033), as did sign-off's early run. The synthesis script now checks the
value that each instance passes against the one that the tile is hardened with
(``TOP_BOX_PARAMETERS``, 48) and writes the instance without it. With 64 given as the hardened
value it stopped: ``asm_tile gets WINDOW = 48, not the value that it was hardened with``.

The equivalence of release 1.3's netlists with the changed RTL: the layouts of e30806e were made
again at 8 threads (17f) and equal runs 16s and 16t (tile DEF byte for byte, top flow area
10,539.56 um2 and 2,251 hold buffers). Sign-off's ``rtl`` and ``equiv`` checks on that top, with the
RTL of 10762f6, passed (17h):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 53 s
   PASS  rtl          7 of 7 items passed, 330 s
         note: not a full proof: 2 of 43243 compare points rest on 20000 random cycles
         (u_regs.jobs_step[1], u_regs.jobs_step[2])

The two points are counters that rest on random runs in every release's ``rtl`` check. The tile's
RTL is unchanged, and its netlists are the same files.

A tile that takes the top's parameter
-------------------------------------

The tile's sign-off tests it where it stands, in the top's bench, and builds that bench again with
the tile's netlist in place of its RTL for the gate-level runs, the mutants and the power activity.
A netlist declares no parameter, so with the top passing ``WINDOW`` none of them built (17d):

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/parameters: 8 overrides of the design's parameters: rtl/top/asm_top.sv:337 asm_tile #, ...
   ERROR power        error run: the bench does not build: %Error-PINNOTFOUND: rtl/top/asm_top.sv:338:6:
                      Parameter not found: 'WINDOW'
   ERROR gatesim      (final/build and synth/build, the same)
   ERROR mutants      (the same)
   ERROR ir           (the same)
   SIGNOFF FAIL asm_tile (not signed off): 20 passed; failed: design, mutants, gatesim, power, ir, goals, record

The same tile layout, with the RTL of e30806e, passed every check with the release bars (17g):
setup +30.6 ps, hold +12.1 ps, 3,787.6 um2, 4.440 mW, drop 0.222%. At the top, the tile's missing
power counted as 0 mW: 17e read 78.8 mW and a VDD_SW drop of 0%, and the top's power goal passed
for that reason alone. The top's configuration now states 4.440 mW for each tile
(``macro_mw.asm_tile``), from 17g.

The tile's failures stand in signoff/pending as tool rows, and the top's ``levels`` check follows
them. Own checks stand in where they can: the synthesis script's check of the parameter's value,
and ``make tile-netlist-bench``, which runs the tile's four bench runs on its synthesised and final
netlists with the top's tile instances passing no parameter on a copy (17i, all eight pass; the run
with the top as it is fails on the parameter, as its bad input). No own check measures the tile's
power or drop; those figures are 17g's on the same layout.

The top laid out again
----------------------

===  ==============================================  ======  ======  ========  ============  =========
Run  Layout                                          Setup   Hold    Overflow  Hold buffers  Area um2
===  ==============================================  ======  ======  ========  ============  =========
16t  release 1.3's first build (e30806e), final      +21.7   +10.2   4         2,251         10,539.6
17e  top of 10762f6, global route                    +3.5    +10.1   0         2,870         10,472.4
17e  top of 10762f6, final                           +24.9   +14.0   0         3,651         10,534.0
17j  sign-off on 17e's top, tile power stated        +23.5   +13.7   n/a       n/a           10,628.3
===  ==============================================  ======  ======  ========  ============  =========

The flow's figures, but for 17j, whose are sign-off's (setup the worst over all modes at SS, hold at
FF). The new netlist drew a new tree: a mean insertion of 495 ps against 664 ps, and 1,400 more hold buffers, within the plan's 4,600 (``make hold-buffers``). Global routing
reached detailed routing with no gcell over capacity and setup at +3.5 ps.

Sign-off on 17e's top (17j, with the tile's power stated):

.. code-block:: text

   cell_area_um2 10,628.3 (goal 10,632.6)   power_mw 114.33 (goal 113.4005)
   clock_power_mw 9.06 (16t: 8.12)          wire_length_um 740,701 (16u: 758,906)
   drop/VDD     1.2841 % (at most 1.8), 8.99 mV at clkbuf_ram_51
   drop/VDD_SW  1.2373 % (at most 1.8), 8.66 mV at u_tile1
   drop/VSS     1.4313 % (at most 1.8), 10 mV at u_tile3

The area goal that the first build missed by 1.3 um2 is met. The power goal is missed by 0.93 mW,
all of it in the clock tree (9.06 mW against 8.12 mW), and stands in signoff/pending. No attempt
was made to recover it. Flat timing (``make flat-timing``) reads +2.1 ps of setup, at the output
path from ``u_link_in.fetch_credit_kind[0]``: it times the ports from the clock's edge at the pin
with the whole insertion, where sign-off counts them from the mean arrival at the port registers
(+60.3 ps there); register paths read +30.2 ps flat.

Release build
-------------

17k (tile) and 17l (top) are the clean-clone build of 33f2974 with HOME empty, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, with the top's sign-off, the hand-off views and the own checks
run after the tile's sign-off had stopped the make.

The layouts equal 17d and 17e (both final DEFs byte for byte), and the sign-off figures equal 17d's
and 17j's. Every failing item is on signoff/pending; with the release bars an open item fails:

.. code-block:: text

   SIGNOFF FAIL asm_tile (not signed off): 20 passed; failed: design, mutants, gatesim, power, ir,
     goals, record                                      (each failing item [open: tool: ...])
   FAIL  levels   fail asm_tile: build/tile/signoff_run/report.json says FAIL [open: tool: ...]
   FAIL  goals    fail power_mw: 114.33 (at most 113.4) [open: ...]
   SIGNOFF FAIL asm_top (not signed off): 27 passed; failed: levels, goals

The top's ``record`` passes against 17j's figures. Every own check of ``make -k signoff-own``
passed on the same build: scan shift through 2 and 20 chains (release 1.2's lengths and
polarities), the four-state power, rail-loss, hostile and X runs with their bad inputs, the tile's
netlists in the bench (8 runs) with its bad input, flat timing, SLVT share (top 8.2%, tile 0.9%),
channels (11.928 um), the floorplan rules, the idle check, the hand-off read-back and 3,651 hold
buffers against 4,600.

Not run or not checked
----------------------

* No own check measures the tile's power or drop at HEAD; 17g's figures on the same layout stand.
* The power goal of the top was not worked on.
* A chip-level simulation that puts the tile's netlist under the top's RTL must take the parameter
  off the tile instances, as ``make tile-netlist-bench`` does on its copy.
