Window width from a package, and release 1.3 signed off
=======================================================

The eight tile instances passed the top's ``WINDOW`` to the hardened tile (10762f6), which sign-off's
rule for a hardened block forbids: its RTL stays in the top's design, instantiated with no parameter
override. Its design check counted the eight as overrides, and its gate-level runs, mutants, power and
drop could not build the top's bench with the tile's netlist, which declares no parameter. Both stood
in signoff/pending as tool rows. The width now comes from one package that both levels read
(d253d31), and the top was laid out again for it. Runs 18a to 18l are this record's.

The design check
----------------

``rtl/common/asm_config_pkg.sv`` holds ``WINDOW``; ``asm_top`` and ``asm_tile`` read it as a local
parameter, and no tile instance takes a parameter. ``signoff run signoff/asm_tile.toml --only
lock,design``, the tile's part of the landing check, with the tool rows taken out of
signoff/pending:

.. code-block:: text

   18a, 3936aac with the rows taken out:
   FAIL  design       13 of 14 items passed, 4 s
         fail bench/parameters: 8 overrides of the design's parameters:
         rtl/top/asm_top.sv:337 asm_tile #, rtl/top/asm_top.sv:429 asm_tile #,
         rtl/top/asm_top.sv:521 asm_tile #, rtl/top/asm_top.sv:613 asm_tile #,
         rtl/top/asm_top.sv:705 asm_tile # and 3 more
   18b, d253d31:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s

(18a ran in a second worktree, where the lock check has no locked files to compare with: N/A.)

Other widths (18c): ``make window-64`` builds a copy whose package sets 64, with the cases of
tests/cases/w64; all ten runs pass and the workload gives 20,480 bases in 2,048 cycles, 10.0 a cycle.
``make window-64-unmended`` builds a copy whose tile sets its own 48 in place of the package's, and
fails as it must:

.. code-block:: text

   BENCH FAIL test=workload cycle=1230 time=1157.901 ns: context 0 record mismatch:
     got 40c0020000000000 last 0, expected 4140020000000000 last 0 (line 3 of workload.expect.hex)

``tests/gen_cases.py`` reads W from the package, and the W = 48 cases it writes equal the committed
ones byte for byte.

The netlists and layouts
------------------------

With the package, synthesis drew the netlists of release 1.3's first build (e30806e) again: the
tile's ``synth.v`` (md5 39f4b320) and the top's (b0ef7fd7, 50,860 cells), byte for byte. The layout
flow of the head differs from e30806e's only in the synthesis stamp, so the layouts came out byte for
byte too (18d, 8 threads): tile DEF adeba792, top placement f2c86136 and top final DEF 6a5a91f5, the
top of run 16t, which missed its area goal by 1.3 um2 and met its power goal at 113.37 mW.

The synthesis no longer writes parameters onto the tile's instances, so the script that took them
off has gone, and so have ``make tile-netlist-bench`` and the tile's power typed into the top's
configuration. With the package, the tile's own sign-off with the release bars (18e) passed every
check on the head's RTL:

.. code-block:: text

   PASS  gatesim      8 of 8 items passed, 789 s
   PASS  power        3 of 3 items passed, 936 s
   PASS  ir           2 of 2 items passed, 970 s
   SIGNOFF PASS asm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: cell_area_um2=3787.6 power_mw=4.44 setup_slack_ns=0.030624 hold_slack_ns=0.012126

The top's area
--------------

Sign-off counts 94.3 um2 more cell area than the flow on every top of release 1.3 (16t: 10,633.9
against 10,539.6; 17l: 10,628.3 against 10,534.0), so the goal of 10,632.6 um2 asks for 10,538.3 in
the flow, 1.3 um2 under 18d. The routed database has 21.7 ps of setup slack against the 10.7 ps that
the goals ask. Three attempts, each from 18d's routed database:

===  ======================================================  ==========  =====  =====  =========
Run  Change in the routed stage                              Area um2    Setup  Hold   Kept
===  ======================================================  ==========  =====  =====  =========
18d  none (16t's layout)                                     10,539.6    +21.7  +10.2  n/a
18f  one recovery round at an 11 ps margin after the repair  10,539.6    +21.7  +10.2  taken back
18g  repair spends the slack beyond its 20 ps margin         10,539.7    +21.8  +10.2  yes
18i  x4 hold buffers take the x2 size                        10,526.4    +22.6  +10.1  yes
===  ======================================================  ==========  =====  =====  =========

Flow figures after the final stage. 18f: the recovery resized 14,859 cells and left eight ends below
its margin, so the tool took the round back (RSZ-9930: WNS 11.6 ps, area -2.3%). Trials on 18d's
final database (18h), undone after each, gave the same at margins of 13, 15 and 17 ps, with 20% or
100% of the paths: each ended 0.8 to 1.7 ps below its margin and was taken back. 18g: with slack
spending set, the repair sized 43 cells in place of 45, and the area moved by 0.1 um2.

18i: hold repair had given 618 of the top's 2,251 hold buffers the x4 size. A trial on 18d's final
database (18h) swapped the 477 of them with at least 100 ps of setup slack at their output to the x2,
one at a time, and kept each only where the worst hold and setup slacks stayed within 10 and 20 ps:
452 kept the x2 and 25 went back, and the area fell by 13.2 um2. Swapped all at once, the 428 with
150 ps or more took the worst hold slack to +0.8 ps; the path was not traced, but a smaller input
also speeds up the other loads of the net ahead of it. The routed stage now makes that swap one
buffer at a time on the x4 buffers with 100 ps of setup slack or more at their output (fa884b5): 455
take the x2, 22 keep the x4, 793 nets are routed again with no marker, and the repair then adds no
cell.

Sign-off of 18i's top (18j, ``--record`` with placement, routing, power, electrical, slack, ir, size
and levels):

.. code-block:: text

   cell_area_um2 10,620.7 (goal 10,632.6)   power_mw 113.367 (goal 113.4005)
   clock_power_mw 8.12                      wire_length_um 758,889
   setup_slack_ns 0.023951                  hold_slack_ns 0.010038
   drop/VDD     1.1836 % (at most 1.8), 8.28 mV at clkbuf_leaf_292_clk
   drop/VDD_SW  1.2373 % (at most 1.8), 8.66 mV at u_tile1
   drop/VSS     1.4267 % (at most 1.8), 9.99 mV at u_tile3
   PASS  levels       1 of 1 items passed
         note: each asm_tile counts with the 4.44 mW of its own run

Both goals are met, and signoff/pending is empty. The power goal is met by 0.033 mW; the hold buffers
that took the x2 gave almost none of it, since the clock tree (8.12 mW, against 9.06 mW in 17l) and
the tiles decide it.

Release build
-------------

18k (tile) and 18l (top) are the clean-clone build of 5f9b298 with HOME empty, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, which ran to its end (exit 0, 68 minutes). The layouts equal
18d's tile (DEF adeba792) and 18i's top (DEF 71667806) byte for byte, and the top's figures equal
18j's.

.. code-block:: text

   SIGNOFF PASS asm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS asm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
         cell_area_um2 10621 (at most 10633)     power_mw 113.37 (at most 113.4)
         setup_slack_ns 0.023951 (at least 0.0107)  hold_slack_ns 0.010038 (at least 0.0089)
   PASS  record       25 of 25 items passed

The lock check has no locked files beside a clean clone, as in every release build. Every own check
passed on the same build: scan shift through 2 and 20 chains (release 1.2's lengths and
polarities), the four-state power and rail-loss runs with release 1.0's RTL failing as their bad
input, the hostile and X runs, flat timing (+23.8 ps of setup, registers +30.2 ps, hold +10.0 ps),
SLVT share (top 8.1%, tile 0.9%), channels (11.928 um), the floorplan rules and their bad input,
the idle check, the hand-off read-back (12 and 13 views) and its bad input, and 2,251 hold buffers
against 4,600 with release 1.1's report failing.

The clock and port figures of doc/integration.rst come from 18l: ``clk_axi`` may arrive at its pin at
most 41 ps after ``clk`` (setup from ``clk_axi`` to ``clk``, +41.9 ps) and at most 53 ps before it
(hold from ``clk_axi`` to ``clk`` at FF, +53.6 ps), and the read link's inputs keep +24.0 ps of setup.
Flat timing reads +23.8 ps of setup against sign-off's +24.0 ps; on 17l's layout it had read +2.1 ps,
at an output path that it times from the clock's edge at the pin.

Landing check: ``.ci/run`` on a clean clone of 5f9b298 with HOME empty passed in 9 minutes, beside
the release build.

