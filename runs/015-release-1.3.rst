Release 1.3: spare cells, the layout flow in the sign-off modes, the macro's setup derate
=======================================================================================

Release 1.3 lays out both levels again from release 1.2's RTL with spare cells (doc/plan.rst, Spare
cells), a layout flow that times only the sign-off modes (doc/plan.rst, Modes in the flow), the
macro's setup checks derated by 1.10, and soft blockages over the channels between tiles. The tile
and the top keep release 1.2's outlines, pins, pin order, bump map and abstract pins. Runs 16a to 16u
are this release's; the slacks are the flow's unless sign-off is named.

The cause before the change
---------------------------

The global-routing database of run 15g, the last of the three variants of release 1.2 that failed in
that stage's repair, was timed again in three sessions with both corners and the constraints of
release 1.2: once in the flow's own view (``scan_en`` and ``scan_mode`` free and timed at 941 ps),
once in ``func`` and once in ``shift``.

==========  ========  ===========  =======  ====================================================
View        Setup ps  Setup TNS    Hold ps  Worst setup paths
==========  ========  ===========  =======  ====================================================
flow        -141.7    -22,218 ps   +9.8     ``scan_mode`` to ``u_tile0/scan_en``,
                                            ``u_tile0/bcast_valid``, ``u_tile0/scan_in[1]``,
                                            ``rail_req`` and the scan outputs (8 of the worst 12)
func        -118.5    -6,343 ps    +6.6     ``u_slice7.g_lane[0].out_window`` to
                                            ``u_record_slice.spare_data[54]``, ``u_link_in``
shift       +5,399    0            +6.6     tile scan outputs to ``scan_out[9]``
==========  ========  ===========  =======  ====================================================

Paths from the test straps made 71% of the flow view's TNS and its eight worst paths, up to 28 cells
deep, and none of them is timed in a sign-off mode. The repair spent itself on them, and the functional
paths behind them were left at -118.5 ps. In the changed flow no strap path is timed: none of the 20
worst paths of 16g at global routing starts at ``scan_en`` or ``scan_mode``.

Runs
----

===  ==============================================  ======  ======  ========  ============  =========
Run  Layout                                          Setup   Hold    Overflow  Hold buffers  Area um2
===  ==============================================  ======  ======  ========  ============  =========
16a  tile, first layout, DFFHQNx1 spares             +23.5   +15.9   0         n/a           3,821
16b  tile, SDFHx1 spares, review fixes               +25.0   +15.9   0         n/a           3,816
16c  top on release 1.2's tile views, global route   +2.8    +10.6   125       2,354         10,374
16d  top on 16b, global route                        +1.8    +10.0   92        3,282         10,501
16e  16d with the channel blockages, global route    +11.3   +10.2   0         2,910         10,480
16f  16e with write clock buffers kept apart,        +8.7    +10.2   3         3,054         10,726
     global route, not kept
16g  16e to the final stage                          +22.6   +13.9   0         4,001         10,567
16h  sign-off record on 16b                          +33.8   +15.4   n/a       n/a           3,820
16i  sign-off part on 16g                            +24.6   +13.8   n/a       n/a           10,661
16j  16g with the slew bound in the write clock      +3.3    +10.0   0         3,378         10,618
     buffer's choice, global route, not kept
16k  16g with a write clock buffer over the bound    +22.6   +10.4   2         3,042         10,628
     sized up after the choice
16l  16b with power recovery at global routing,      +34.2   +15.4   0         n/a           3,820
     whole sign-off, not kept
16m  16k with the tree's buffers limited to BUFx4    +11.2   +10.1   2         4,033         10,535
     to BUFx16f, global route, not kept
16n  16k with the tree built on func alone, on       +14.6   +10.2   2         3,029         10,627
     16l's tile, global route, not kept
16o  tile with a routed hold margin of 12 ps         +25.0   +13.8   0         n/a           3,793
16p  sign-off record on 16o                          +33.8   +13.5   n/a       n/a           3,797
16q  top on 16o, final                               +21.3   +14.2   2         4,578         10,736
16r  tile with a hold margin of 12 ps at every       +24.3   +12.2   0         n/a           3,784
     stage (e30806e)
===  ==============================================  ======  ======  ========  ============  =========

Setup and hold are in ps, at the final stage unless a stage is named, and sign-off's worst over all
modes for 16h, 16i, 16l and 16p. The overflow is at global routing, the sum of that stage's two
congestion reports. Hold buffers are the flow's count at the top, and area is the flow's placed cell
area with the spares (sign-off's for the sign-off runs). 16e, 16l, 16m and 16n ran at 6 threads in a
second work tree; 16e equals 16g at global routing in every figure, and 16n equals 16k there.

16a's final report read +8.8 ps of hold, because the shift scene took no extracted wires in the
final session; read with them, the same layout has +15.9 ps (tools/README.rst). The flow reads the
SPEF for the shift scene since 16b.

Channels
--------

In 16c and 16d the gcells over capacity after the global-routing repair (62 of them in 16c) lay in
the row channel between T6 and T5 at x = 172 to 173 um, and in the column channel beside T3, at the
L's inner corner. Release 1.2 had 241 there. Their nets are the read link's logic (``u_link_in``),
which global placement put into the channels, and the east-west wires from the corner to the right
strip. East-west wires cross a tile column only in the row channels, on M2, M4 and M6, since the
tiles block M1 to M6 and M7 runs north-south. A soft blockage over every channel between tiles (16e)
left their tracks to the wires that pass through: no gcell over capacity, and setup +11.3 ps
against +1.8 ps at global routing.

Write clock buffers and the drop
--------------------------------

In every top of this release the flow's solve at global routing puts VSS's worst place at
``clkbuf_ramw_7``, with ``clkbuf_ramw_5`` and ``clkbuf_ramw_4`` within 1 um in the same row
(10.56 mV against 8.75 mV at the first place that is no clock cell). 16f placed each write clock
buffer at least 3 um from those placed before it, along its way to the macro. The three still stood
side by side after the tree stage, and the cause was not traced. The change cost 246 um2 of cell
area and 144 hold buffers at global routing and was not kept.

Write clock slew
----------------

Sign-off on 16g (16i) failed ``electrical`` in every mode at SS: three write clock buffers, BUFx2
six levels above the band registers' leaf, drove their macros' clock pins at up to 0.394 ns
(``clkbuf_ramw_20``) against 0.32 ns. The flow saw 388.6 ps there on the placement's wires. 16j put
the bound into the choice of level and size, which changed most choices, since every candidate is
timed with all buffers at the same level and size, and cost 137 um2 and 349 hold buffers at global
routing. 16k keeps the choice and sizes up a chosen buffer whose slew is over 300 ps: five buffers,
for example ``clkbuf_ramw_20`` from 388.6 to 262.8 ps as BUFx3.

The tile's goals
----------------

The tile of 16b met setup, hold and the drop with room (16h: +33.8 ps, +15.4 ps, 0.20%), but missed
its area goal by 0.4 um2 and its power goal by 10 uW, since its wires are 3% longer than release
1.2's (116,296 against 112,941 um) and the routed repair added 274 cells (23 um2) to lift hold from
+13.8 to +15.9 ps. Power recovery at global routing (16l) resized 793 cells, most of them between
thresholds, and left area and power as they were. A routed hold margin of 12 ps (16o, 16p) took area
to 3,796.5 um2 and power to 4.4435 mW, still 3.4 uW over. 16r repairs hold to 12 ps at every stage:
1,751 hold buffers against 1,861, and 3,783.8 um2 in the flow. Its sign-off is the release build's.

The top's area and power
------------------------

Every top of the working tree missed the goals of area and power, and the release build (16t) misses
area by 1.3 um2 and meets power. In 16i the cell area is 10,661 um2 against 10,632.6 and the power
114.31 mW against 113.40. The clock tree takes 8.99 mW against
release 1.2's 8.24 mW: the tree builder drew 715 buffers for ``clk`` against 643, with BUFx10 leaves
where release 1.2 had BUFx8, at a mean insertion of 594 ps against 562 ps. The tiles add 0.18 mW.
The same tree came out whether the tree stage read ``func`` alone or both modes (16n), so the
placement decides it. Limiting the tree's buffers (16m) drew 585 buffers but 1,100 more hold buffers
at global routing. Between runs whose inputs differ in a few buffer sizes or in the tile's views
(16g, 16k, 16q), the flow's area at global routing moved between 10,480 and 10,673 um2, and the
routed repair added from 1 to 1,091 hold buffers. The release build's tree has 8.12 mW of clock
power and its cell area is 10,633.9 um2, which stays in signoff/pending.

The routed repair of 16k also ran a second time on the same routed database after an edit of the
stage's scripts that was taken back, and ended at 4,098 hold buffers where the first run had ended at
3,042. The cause was not traced.

Hold buffers
------------

Classes of 16g's 4,001 hold buffers (``make hold-buffers``, arrivals at FF in ps):

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   other slice register                   register      934    289.5    290.9      1.4
   link, control or AXI register          port          874        -    290.1        -
   link, control or AXI register          register      694    285.1    285.0     -0.1
   traceback register                     register      647    290.7    291.1      0.4
   slice band register                    register      466    291.4    295.8      4.4
   macro read address and enable          register      209    289.8    296.9      7.1
   tile input                             register      103    286.5    211.4    -75.1
   tile input                             port           46        -    202.5        -
   slice band register                    tile           21    211.1    292.9     81.8
   slice band register                    port            7        -    292.4        -
   total                                               4001

Against release 1.2's 2,912, the traceback registers take 417 more, the registers of the links, the
control port and the AXI engine 360 more from registers and 263 more from ports, and the tile inputs
135 more. The routed repair added 1,091 of them.

The drop
--------

Sign-off's static drop on 16i, and the tile's on 16p:

.. code-block:: text

   top  drop/VDD     1.337 % (at most 1.8), 9.36 mV at clkbuf_ram_51
   top  drop/VDD_SW  1.2401 % (at most 1.8), 8.68 mV at u_tile1
   top  drop/VSS     1.5176 % (at most 1.8), 10.6 mV at clkbuf_ramw_7
   tile drop/VDD_SW  0.20429 % (at most 0.6), 1.43 mV at clkbuf_0__05941_
   tile drop/VSS     0.19557 % (at most 0.6), 1.37 mV at clkbuf_0__05941_

Every rail is within its limit, but clock cells set the worst place of VDD and VSS at the top and of
both rails in the tile. On VSS it is a group: ``clkbuf_ramw_7``, ``clkbuf_ramw_5`` and
``clkbuf_ramw_4`` stand within 1 um in one row in every top of this release, and 16f's attempt to
keep them apart did not move them. No spare sets a worst place. In the release build (16t) VSS's
worst place is ``u_tile3`` and VDD's a single leaf buffer, so no group of clock cells or spares sets a
rail's worst place there.

Spare cells
-----------

=====  ======  =====  =======  ==============================================================
Level  Groups  Cells  um2      Where
=====  ======  =====  =======  ==============================================================
tile   14      224    28.4     each lane's level logic (2), 12 cluster centres of the logic
top    50      800    101.3    power sequencer, clamps' enable register, control port, 47
                               cluster centres of the top's own logic
=====  ======  =====  =======  ==============================================================

Each group holds two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1,
an OAI22x1, an AO22x1, an SDFHx1, a DFFASRHQNx1, a TIEHIx1 and a TIELOx1. ``make doc-spares``
writes their places into doc/integration_spares.rst. Sign-off's ``equiv`` passed with the spares in
(16h), as did the tile's own proof on the placed netlist of 16a, and the floorplan rules count 28
unused spare flops outside the chains at the tile and 100 at the top.

The macro's setup derate
------------------------

The top's synthesis with ``set_timing_derate -late -cell_check 1.10`` on the macro gave 50,860 cells
against 50,643 without it, with the same 12,354 registers and the same aimed period. Both the
synthesis timer and the layout timer read the line exactly: the macro's 2,560 setup checks go from 50
to 55 ps, and no flop check moves. Changes that no path is near, such as 0.05 ps on the macro's
checks, 0.5 ps on one port budget or another seed, each gave a netlist that differed by as much
(tools/README.rst). The derate is applied in every mode at every stage, synthesis included, and
release 1.3 is laid out from that netlist. Review row C2 is closed.

Release build (runs 16s and 16t)
--------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of e30806e with HOME set to
an empty folder, from 22:53 to 00:29 UTC. The tile's DEF equals 16r's byte for byte. The top, laid
out on 16r's views, is a layout of its own: at global routing +1.1 ps of setup, 4 gcells over
capacity and 2,235 hold buffers, and at the final stage +21.7 ps, +10.2 ps and 2,251 hold buffers
with 10,539.6 um2 of cell area in the flow.

.. code-block:: text

   SIGNOFF PASS asm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   tile: setup_slack_ns=0.030624 hold_slack_ns=0.012126 cell_area_um2=3787.6 power_mw=4.44 (at most 4.4401)
   tile ir: VDD_SW 0.222 %, VSS 0.19586 % (at most 0.6), at clkbuf_0__05941_
   SIGNOFF FAIL asm_top (not signed off): 27 passed; failed: goals, record
   fail cell_area_um2: 10634 (at most 10633)
   fail wire_length_um: 7.5891e+05, recorded as 7.3984e+05 (within 1.48e+04)
   pending/power_mw fail nothing fails under the pending row asm_top:goals:power_mw: remove the row
   top: setup_slack_ns=0.023881 hold_slack_ns=0.010034 power_mw=113.37 (at most 113.4)
   top ir: VDD 1.1836 % at clkbuf_leaf_292_clk, VDD_SW 1.2373 % at u_tile1, VSS 1.4267 % at u_tile3

The top missed its area goal by 1.3 um2. Its wire length was held to run 16i's record, a layout of the
working tree, and the pending row for power, written from 16i's 114.31 mW, found nothing failing. The
make stopped at the top's sign-off, so the hand-off views and the own checks were run after it on the
same build (below), and the top's sign-off record of this layout (16u) was run with ``--only``
(placement, routing, power, electrical, slack, ir): its figures equal 16t's and now stand in
runs/signoff.csv, so the record check holds this layout from the next commit on.
Against release 1.2 (15i, 15j): top setup +23.9 against +24.6 ps, hold +10.0 against +10.3 ps, area
10,633.9 against 10,531.3 um2 (101.3 of it spares), power 113.37 against 113.35 mW; tile setup +30.6
against +36.7 ps, hold +12.1 against +14.9 ps, area 3,787.6 against 3,791.1 um2, power 4.440 against
4.427 mW. The outline, the 371 pins of the top and the 491 of the tile, their LEF pins and the bump map
equal release 1.2's.

The own checks, run on the same build after the make stopped (``make handoff`` and ``make -k
signoff-own``), all passed: scan shift through the tile's 2 chains and the top's 20 (16 to 19:
4,073 inverting, 4,074 true, 4,074 true and 133 inverting, release 1.2's lengths and polarities), the
four-state power-sequence and rail-loss runs on the final netlists with release 1.0's RTL failing
the rail-loss run, the hostile runs, the unknown-after-reset runs on RTL and netlists, flat timing,
the SLVT share (top 8.1%, tile 0.9%), the channels (11.928 um), the floorplan rules with the spare
flop rule (100 unused spare flops outside the chains) and their bad input, the tile idle check and
its bad input, the hand-off read-back (12 of 12 and 13 of 13 views) and its bad input, and the
hold-buffer budget with release 1.1's report failing it. Flat timing and the hold-buffer classes:

.. code-block:: text

   mode       corner check    flat ps    tns ps    reg ps    own ps
   func       ss     setup       23.7       0.0      30.2      23.9
   func       ff     hold        10.0       0.0      10.0      10.0
   shift      ss     setup     5281.5       0.0    9089.2    5350.9
   shift      ff     hold        10.0       0.0      10.0      10.0

   endpoint                               launch    buffers   launch  capture  cap-lau
   link, control or AXI register          port          694        -    304.2        -
   other slice register                   register      475    318.2    322.9      4.7
   link, control or AXI register          register      358    304.7    317.4     12.7
   slice band register                    register      220    318.1    323.9      5.8
   traceback register                     register      171    317.7    320.1      2.4
   slice band register                    tile          122    245.0    329.8     84.8
   macro read address and enable          register      121    315.4    323.7      8.3
   tile input                             port           49        -    234.6        -
   tile input                             register       32    325.1    244.4    -80.7
   slice band register                    port            5        -    324.5        -
   output port                            register        4    300.1        -        -
   total                                               2251

The release build's top carries 2,251 hold buffers against release 1.2's 2,914.

Not run
-------

No ``array_off`` scene in the flow (sign-off times it). The release build was not repeated with the
pending list corrected.
