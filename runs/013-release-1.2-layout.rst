The top of release 1.2: clock structure, hold buffers and drop
==============================================================

Release 1.2 lays the top out again from the RTL with the rail-loss fix folded in (c9a0a29). Release
1.1 signed off with 10,247 hold buffers at the top against the plan's 2,300 to 4,600 (runs/009).
Each idea below was judged at global routing on four figures: hold buffers by class
(``make hold-buffers``), setup and hold slack, overflow, and the static drop of each rail from the
flow's own solve (``flow/top/drop.tcl``, from run 14d on). All runs used 8 threads in the working
tree's build folder; the slacks are the flow's, with the sign-off margins of 10 ps not subtracted.

Runs
----

===  ==============================================  ======  ======  ========  ============  =========
Run  Layout                                          Setup   Hold    Overflow  Hold buffers  Area um2
===  ==============================================  ======  ======  ========  ============  =========
14a  folded RTL, release 1.1's flow, global route    +4.9    +10.2   3         9,211         10,832
14b  with 1504f38's tree (write buffers beside the   +11.8   +10.9   12        4,090         n/a
     macro pins, tile delay at two stages)
14c  write buffers beside their taps, BUFx2 to       +38.8   +10.1   9         3,989         10,343
     BUFx4 only, 3 um apart
14d  14c to the final stage                          +39.4   +14.2   n/a       4,476         10,382
14e  14c's tree with the review's fixes and the      -78.0   +10.1   743       5,264         10,734
     macro check derate on setup and hold
14f  14e with the derate on hold checks only,        +26.3   +10.1   6         3,064         10,289
     global route
14g  14f to the final stage, routed repair at        +25.0   +13.5   n/a       3,764         10,345
     20 ps of setup margin
14i  14g with every input's buffer kept from         +20.8   +14.3   8         5,285         10,571
     placement on
14j  14g with the inputs buffered again after        +24.3   +13.5   8         3,782         10,345
     global routing's repair
14k  14j in release 1.1's outline, with its scan     +20.6   +10.4   401       3,919         10,572
     pins
===  ==============================================  ======  ======  ========  ============  =========

Setup and hold are in ps at the stage named (after the routed repair for 14d and 14g), area is the
flow's placed cell area. The overflow of 14i to 14k is at global routing. 14e was stopped before
detailed routing. Runs 14a to 14j stand in an outline 0.864 um wider than release 1.1's (below), and
run 14k's layout, that of 8d94a34, is the one that release 1.2 builds.

Where the hold buffers came from
--------------------------------

On the folded RTL with release 1.1's flow (14a) the classes at global routing were those of runs/009:

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   macro write data, address and enable   register     3572    300.8    310.1      9.3
   slice band register                    tile         2550    166.0    305.7    139.7
   other slice register                   register     1171    306.0    324.9     18.9
   link, control or AXI register          port         1010        -    301.1        -
   link, control or AXI register          register      480    291.9    299.5      7.6
   total (with 7 smaller classes)                      9211

Arrivals are mean clock arrivals at FF in ps. The write inputs share their registers' arrival, and
the tiles' outputs arrive 140 ps before the band registers' clock once the global-route repair has
slowed the top's leaves (mean insertion 564 ps at the tree, 615 ps at global routing at SS).

Taking the write clock earlier (14b) emptied the first class, but the buffers stood beside the
macro pins and hung long branches on upper nets of the tree: the registers' insertion spread from
43 ps (548 to 591 ps) to 121 ps (555 to 676 ps) at the tree stage, and the port registers' skew from
35 to 77 ps. The tree had also picked BUFx8 to BUFx24 for the write buffers, for the least advance.
With each buffer 3 um from its tap's driver and only BUFx2 to BUFx4 tried (14c), the spread at the
tree stage was 60 ps and at global routing 80 ps, and the count fell to 3,989.

Drop
----

The flow's solve feeds each rail at its bumps, gives the macros 1.5 mW and the tiles 5.9 mW each,
and the other cells their power at SS with an activity of 0.15. On release 1.0's final layout it
gave VDD 1.27%, VDD_SW 1.23% and VSS 1.59%, against sign-off's 1.15%, 1.24% and 1.59% (run 11b),
with the same worst macro on VDD and the same tile on VDD_SW, and a worst VSS cell 31 um from
sign-off's in the same channel. The tiles' 5.9 mW stands for their own run's 4.44 mW: at 4.44 mW
VDD_SW read 25% low, because this solve spreads a tile's current over about twice as many vias.

On 14c the worst places were:

.. code-block:: text

   VDD     1.660%  u_slice1.g_lane[1].u_ram_hi.u_macro   (318.4, 386.7)  11.62 mV, BUFx24 read
                                                                          clock buffers beside it
   VDD_SW  1.243%  u_tile1
   VSS     1.390%  clkbuf_10_30__f_clk (BUFx8)           (215.8, 272.7)  9.73 mV, with
                   clkbuf_leaf_270_clk (BUFx8) two rows below under the same strap

Release 1.0's grid solve of the same macro read 8.53 mV, with BUFx16f read clock buffers. The
review of the clock change (doc/design_review.rst, C4) had found nothing to keep clock cells apart.
The read clock buffers now take the smallest size within 5 ps of their best match, and the move
under the straps refuses a place within 2 um and two rows of another clock cell. On 14g:

.. code-block:: text

   VDD     1.660%  u_slice1.g_lane[1].u_ram_hi.u_macro   11.62 mV (no clock buffer in its list
                                                          above 9.56 mV, clkbuf_ramw_30, BUFx2)
   VDD_SW  1.243%  u_tile1                               8.70 mV
   VSS     1.406%  clkbuf_13_27__f_clk (BUFx24)          9.84 mV, a lone upper buffer of the
                   tree; the next two, BUFx12f, stand 136 um and 60 um away

The worst VDD place is the macro at the corner farthest from the VDD bumps, as in release 1.0. On
VSS a single tree buffer, not a group, is worst, within 0.35 mV of the dense logic around the
channel between tiles 3 and 5. The tree builder's own sizes were not limited.

The review's fixes and the macro check derate
---------------------------------------------

The review (C1 to C5) moved the tile delay's hold-into check to both corners, capped the delay over
both stages, fixed the climb to the write tap, and found that the constraints did not derate the
macro's setup and hold checks. With both derated (14e) synthesis changed (50,860 cells against
50,643), and the placement of the shared logic at the notch's corner overflowed 743 gcells at global
routing with setup at -78 ps on paths in ``u_link_in`` and ``u_edit_out``. The hold check derate
alone leaves synthesis as it was (the same netlist, byte for byte), and 14f kept it. The setup
check derate stays open (C2).

The tiles' delay cells at the tree stage went from 0 to 3 a tile (14a, 1504f38's rule read at FF
only) to 2 to 5 a tile (14f). At global routing the band registers fed by the tiles kept 71 hold
buffers, against 2,550 in 14a.

Final stage
-----------

The routed repair with the 10 ps setup margin left +13.0 ps in the flow, and sign-off has read up
to 7 ps less than the flow on this block (+5.6 against +12.6 ps on release 1.0), against the goal of
+10.7 ps. It now keeps 20 ps (``TOP_ECO_SETUP_MARGIN``), which gave +25.0 ps for one more hold
buffer. The classes at the final stage of 14g:

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   other slice register                   register     1415    274.3    275.3      1.0
   link, control or AXI register          port          859        -    271.8        -
   link, control or AXI register          register      503    255.4    271.1     15.7
   slice band register                    register      284    276.4    278.5      2.1
   traceback register                     register      257    276.9    277.4      0.5
   macro read address and enable          register      158    275.2    281.0      5.8
   macro write data, address and enable   register      113    281.2    258.1    -23.1
   slice band register                    tile           71    198.3    282.7     84.4
   tile input                             register       68    273.5    201.2    -72.3
   tile input                             port           22        -    174.2        -
   other slice register                   port           12        -    276.7        -
   output port                            register        2    275.2        -        -
   total                                               3764

Against release 1.1's final top (10,247), the write inputs went from 4,421 to 113 and the band
registers fed by the tiles from 3,994 to 71. The write clocks now arrive 23 ps before their
registers at FF. The largest class is now the registers of one slice on one leaf (1,415, a mean
skew of 1 ps), whose short paths between scan flops fall below the 10 ps margin at FF.

Sign-off on 14g, and the input buffers
--------------------------------------

Sign-off's ``slack``, ``electrical``, ``ir`` and ``power`` alone on 14g (run 14h) read:

.. code-block:: text

   PASS  power        4 of 4 items passed        114.03 mW
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: edit_ready
   PASS  slack        54 of 54 items passed      setup +26.6 ps (SS), hold +12.6 ps
   PASS  ir           drop/VDD     1.4363 % (at most 1.8), 10.1 mV at u_slice1.g_lane[1].u_ram_hi.u_macro
                      drop/VDD_SW  1.2581 % (at most 1.8), 8.81 mV at u_tile1
                      drop/VSS     1.577 % (at most 1.8), 11 mV at u_tile3

Sign-off's setup was 1.6 ps above the flow's and its hold 0.9 ps below, and its drop lay 13% below
the flow's on VDD, 1% above on VDD_SW and 12% above on VSS, with the same worst macro and tile. No
clock cell is the worst point of any rail; the second worst on VDD is ``clkbuf_ramw_30`` (BUFx2,
9.47 mV) at the end of a short row.

Placement repair had taken out the port buffer of ``edit_ready``, which in release 1.0 and 1.1 met
a hold buffer first, so the port met an OR2x6. Keeping every input's buffer from placement on (14i)
changed the whole layout and left 5,285 hold buffers at the final stage. The global-routing stage
now buffers every input that meets logic first after its hold repair, and keeps the buffers
through the routed repair (14j): one buffer was added, the placement stage's result is byte for
byte that of 14g, and the final stage keeps 3,782 hold buffers.

The outline
-----------

The sign-off record of 14j (run 14l) read a die of 130,136 um2 against release 1.1's 129,787 um2.
The floorplan sizes each strip's edge column from the slices' share of the top's cells at 40%, and
the rail-loss fix's 241 registers widened it by 8 sites, from 20.844 to 21.276 um, so the L grew
from 321.74 to 322.604 um. The pin placer had also moved 20 of the 40 scan pins with the netlist.
The chip's floorplan must not change, so the edge column is now held at 20.844 um (a starting
utilisation of 0.403 against the rule's 0.40 +- 0.005), and the scan pins take the boxes of release
1.1's final DEF (``flow/top/scan_pins.csv``, written by ``scripts/scan_pins.py``). In 14k the die
polygon and all 371 pins, layers and boxes included, equal release 1.1's.

The narrower columns put the same logic closer: at global routing 14k read setup -46.4 ps and 401
overflowing gcells, against +10.9 ps and 8 in 14j, with 3,918 hold buffers. These two figures were
not on target when detailed routing started; the router left no marker, and the routed repair
brought setup to +20.6 ps with one more hold buffer. The drop at the final stage:

.. code-block:: text

   VDD     1.244%  u_slice4.g_lane[0].u_ram_lo.u_macro   (the left strip's macro, as in release 1.0)
   VDD_SW  1.234%  u_tile1
   VSS     1.409%  clkbuf_10_7_0_clk, a lone upper buffer of the tree

Sign-off on 14k, and the input buffer of edit_ready
---------------------------------------------------

Sign-off's ``placement``, ``routing``, ``power`` and ``slack`` with ``--record`` on 14k (run 14m):

.. code-block:: text

   PASS  placement    4 of 4 items passed        cell area 10,662 um2, die 129,787 um2
   PASS  power        4 of 4 items passed        113.41 mW
   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.000786 ns (at least 0), edit_ready to u_edit_out.edit_last$_DFFE_PP_/D;
                1 of 28568 endpoints miss, by 0.000786 ns in all
           fail setup/array_off/SS: the same path
   hold +10.3 ps

The flow read +20.6 ps at the final stage. The buffer that the global-routing stage had added
after its repair to ``edit_ready`` was a BUFx2 driving the port's logic, and the buffer kept from
the routed repair could not be sized, so the port's 375 ps budget, counted from the register that
sign-off chose, ran 0.8 ps short. Adding the buffers ahead of that stage's repair, which sized the one of
``edit_ready`` to a BUFx6f (14n, not kept), changed no flow figure at any stage and left sign-off's
setup at the same -0.786 ps on the same path (``slack`` and ``electrical`` alone, both modes), so
the buffer is not what limits the path. The path's start is the port at the 375 ps budget counted
from the register that sign-off picks nearest the mean arrival, and its cause was not found in this
session. It stands in signoff/pending.

The own checks ran on 14k in a separate work tree and passed: the hold-buffer budget (3,919) and
its bad input, the floorplan rules (0 failed) and their bad input, scan shift through 20 chains
(4,073, 4,074, 4,074 and 133 flops on the top's chains, release 1.1's lengths and polarities), the
four-state power run (30,745 checked cycles, 18 power-ups) and rail-loss run (34 losses), the
rail-loss run on release 1.0's synthesised top failing on ``fetch_credit_valid``, the hostile
rail-loss run on the RTL passing and on release 1.0's RTL failing, and ``xcheck`` on the RTL and the
netlists. Flat timing, the hand-off read-back and the tile idle check were not run on it.

Not checked
-----------

* The flow's drop solve is scaled to one sign-off run; its figures are estimates and sign-off's
  IR check decides.
* The classes count each buffer once, by the worst path through it after repair.
* 14b reused 1504f38's scripts on the folded RTL and was not taken past global routing.
