Top placement
=============

``make top-place THREADS=4`` on the RTL of dfc0041 with the tile's abstract and SS view from its
clock-tree stage: synthesis with the tile as a black box, the L floorplan, tiles, macros, pins,
the three-net grid, scan swap, global placement with chains 16 to 19 stitched, repair and detailed
placement. Timing is at SS with 5% derates, 10% on the macros and 30 ps, with ideal clocks.

==========================  ==============================
Figure                      Value
==========================  ==============================
bounding box                322.5 x 403.2 um
notch                       161.2 x 201.6 um, lower left
channels between tiles      11.9 um
strip width                 51.9 um
cells after placement       74,631 (54,993 at synthesis)
scan chains                 3 x 4,143 (clk), 1 x 131 (clk_axi)
worst setup slack           +18.2 ps
total negative slack        0
worst hold slack            +1.7 ps
SLVT share                  4.4% of instances
==========================  ==============================

The die is the L itself: the router accepted a six-vertex die, so no blockage over the notch is
needed. The worst paths are the 32-bit counters of the register block and the receiver's credit
queue::

    slack   depth   startpoint                          endpoint
    18.2    28      u_regs.jobs_step[0]                  u_regs.jobs[31]
    28.6    24      u_link_in.credit_pointer[4]          u_link_in.fetch_credit_kind[1]
    30.8    23      u_slice6.owner                       u_edit_out.pointer[2]

Fencing each slice into its strip was tried on earlier RTL and made timing far worse (-543 to
-1,822 ps), because the slices' paths to the receiver, the registers and the record arbiter then
crossed the L, so the flow places the top without fences. The bump map has 40 sites on the 50 um
grid, against about 70 bumps' worth of estimated power at 4 mW a bump, so the top's 1.8% drop is at
risk. IR, the clock tree, hold with real clocks and routing were not run here.
