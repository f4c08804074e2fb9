Release 1.3: spare cells, the layout flow in the sign-off modes, the macro's setup derate
=======================================================================================

Release 1.3 lays out both levels again from release 1.2's RTL with spare cells (doc/plan.rst, Spare
cells), a layout flow that times only the sign-off modes (doc/plan.rst, Modes in the flow), the
macro's setup checks derated by 1.10, and soft blockages over the channels between tiles. The tile
and the top keep release 1.2's outlines, pins, pin order, bump map and abstract pins. Runs 16a to 16j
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

===  ============================================  ======  ======  ========  ============  =========
Run  Layout                                        Setup   Hold    Overflow  Hold buffers  Area um2
===  ============================================  ======  ======  ========  ============  =========
16a  tile, first layout, DFFHQNx1 spares           +23.5   +15.9   0         n/a           3,821
16b  tile, SDFHx1 spares, review fixes             +25.0   +15.9   0         n/a           3,816
16c  top on release 1.2's tile views, at global    +2.8    +10.6   125       2,354         10,374
     routing
16d  top on 16b, at global routing, stopped        +1.8    +10.0   92        3,282         10,501
16e  16d with soft blockages over the channels,    +11.3   +10.2   0         2,910         10,480
     at global routing (6 threads)
16f  16e with write clock buffers kept apart, at   +8.7    +10.2   3         3,054         10,726
     global routing, not kept
16g  16e at 8 threads, final                       +22.6   +13.9   0         4,001         10,567
===  ============================================  ======  ======  ========  ============  =========

Setup and hold are in ps at the stage named (the final stage where none is named), the overflow is
the sum of the two congestion reports of the global-routing stage, hold buffers are the flow's count
and area is the flow's placed cell area, spares included. At global routing, 16g equals 16e in every
figure: the setup +11.3 ps, 0 gcells over capacity, and 2,910 hold buffers against release 1.2's
-6.0 ps, 455 gcells and 2,910 at the same stage.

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
