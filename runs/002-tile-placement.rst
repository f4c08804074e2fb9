Tile placement at W = 48
========================

``make tile-place THREADS=4`` on the RTL of dfc0041 (W = 48): synthesis, floorplan at 56% starting
utilisation, grid to M6, scan swap, global placement with two chains stitched by location, repair and
detailed placement. Timing is at SS with the 941 ps SDC, 5% derates on cells and nets and 30 ps of
setup uncertainty, with ideal clocks.

=========================  =================  =================
Figure                     W = 64 (98b83e3)   W = 48 (dfc0041)
=========================  =================  =================
cells at synthesis         21,065             18,501
die                        109.08 x 58.32 um  103.36 x 55.08 um
utilisation, floorplan     56.0%              56.0%
utilisation, placed        66.1%              66.1%
scan chains                2 x 3,271          2 x 2,967
worst setup slack          +63.1 ps           +57.2 ps
total negative slack       0                  0
worst hold slack           +6.1 ps            +2.3 ps
SLVT share, placed         3.5%               1.2%
=========================  =================  =================

The worst paths start at the window loader's step counter and the read offset and end at the
pattern masks and the window plan, 16 to 21 cells deep::

    slack     depth   startpoint                                      endpoint
    64.0      19      g_lane[1].u_lane.read_offset[3]                  g_lane[1].u_lane.init_from[5]
    66.1      16      g_lane[0].u_lane.u_load.step[0]                  g_lane[0].u_lane.u_pattern...pair_masks[46]

The level update, the first single-cycle loop, is not among the worst twenty paths. Equivalence of
the global-placement netlist with the RTL passed (``make tile-equiv``). Not checked here: the clock
tree, hold with real clocks, routing.
