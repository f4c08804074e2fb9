Top back end, second pass
=========================

``make top-route`` (floorplan to detailed route) with the routed tile's views, on the RTL of a47efcc
and the layout scripts of 3d4e3a7 (8 threads). The RTL change ends in a register every path that
crossed the L in one cycle on the first pass (runs/004-top-back-end.rst; doc/plan.rst, RTL freeze).
The pass is not closed: the routed top keeps 14 router markers, two of them shorts, and extraction
refuses it, so there is still no routed timing, ECO, GDS, views or top sign-off.

Three layouts were made in turn; each changed only what the one before it showed. Layout A ran the
scripts of 3d4e3a7 with TOP_PIN_ROOM = 2.0 and without the rerouting of marked nets, B with 3.0 and
without the rerouting, and C is 3d4e3a7 as committed (its placement, tree and global route equal B's).

========================  ========  =======  =======  ========  ============  ======  =========================
Layout                    WNS ps    TNS ps   Hold ps  Overflow  Hold buffers  DRC     Change
========================  ========  =======  =======  ========  ============  ======  =========================
first pass (runs/004)     -122.9    -9,338   +10.1    237       14,378        438     
A, placed                 +25.9     0        +31.4    n/a       n/a           n/a     RTL a47efcc, pins 0.1 um
                                                                                      inside the notch edges
A, clock tree             +9.8      0        +10.0    n/a       4,855         n/a
A, global route           -50.0     -1,689   +10.4    3         10,454        n/a
A, detailed route         n/a       n/a      n/a      n/a       n/a           2,118
B, placed                 +22.6     0        +34.7    n/a       n/a           n/a     pin room 2.0 to 3.0 um
B, clock tree             +1.3      0        +10.0    n/a       4,686         n/a
B, global route           -16.3     -46      +10.2    6         10,565        n/a
B, detailed route         n/a       n/a      n/a      n/a       n/a           16
C, detailed route         n/a       n/a      n/a      n/a       n/a           14      marked nets routed again
========================  ========  =======  =======  ========  ============  ======  =========================

Slack is the flow's own at SS (setup) and FF (hold) with estimated wires; the flow's constraints leave
``scan_en`` and ``scan_mode`` free, which sign-off's modes hold.

Layout A
--------

* The cross-L paths are gone from the worst list. At global route the worst were the input forcing from
  ``u_power_seq.force_q`` to the tiles' ``scan_en`` and ``bcast_valid`` (-50.0 ps, -38.3 ps), the counters'
  adder (``u_regs.bases_inc_q`` to ``bases_step``, -45.5 ps), the arbiter's own buffer and pointer logic
  (-41.9, -37.2 ps) and the link receiver's credit pointer (-34.9 ps).
* The clock insertion grew from 579-613 ps after the tree to 615-697 ps at global route, and the skew at the
  port registers from 21.8 to 60.5 ps.
* Detailed routing stopped after 6 rounds with 2,118 markers (480 shorts, 482 spacing, 481 end-of-line on
  M4), gathered at the M4 pins of the macros at the die edges (x = 23.4 and 319.6 um): "pins or wires
  hemmed in by obstructions or supply wires". The slices had grown by the record slices, and the 2 um band
  kept before the macro pins filled with their logic and the write inputs' hold buffers.

Layout B
--------

* The band in front of the macro pins is 3 um (TOP_PIN_ROOM). Global route: -16.3 ps, TNS -46 ps, 6
  overflowing gcells; the insertion 641-692 ps, port-register skew 31.6 ps.
* Worst paths at global route: ``force_q`` to ``u_tile4/scan_en`` -16.3 ps and to ``u_tile0/bcast_valid``
  -12.4 ps, ``scan_mode`` to ``scan_out[0]`` -5.6 ps; all others meet. The ``scan_en`` and ``scan_mode``
  paths are timed only under the flow's constraints.
* The tree stage gave u_tile6 one delay buffer (hold from the tile +4.4 to +15.2 ps at FF); the others
  started above the 10 ps margin.
* Detailed route: 16 markers after 7 rounds in 79 s.

Layout C
--------

The route stage takes the wires of the nets named by markers out and routes them again, twice. 14 markers
are left:

* ``scan_in[4]`` and ``scan_in[5]``: the pin placer put their M5 pins at the top edge (x = 54.2 um) under a
  VDD strap, a short and end-of-line faults with VDD. The scan pins need the straps excluded from their
  edge.
* two nets at the notch's top edge (x = 8.4 and 25.3 um) on M4 and M5, which the router takes as touching
  the area outside the die;
* one pair of nets on M6/V6 at (188.1, 146.9) where global route had overflow.

Extraction counts two faults and keeps no parasitics (RCX-0577), so the ECO stage cannot start.

Not run
-------

Routed timing, the ECO stage, fill, the GDS merge, the views, the picture of the routed top, the top's IR
drop and its whole sign-off run. The die is 332.0 x 403.2 um (notch 166.0 x 201.6 um), 9.5 um wider than
the first pass, since the logic columns follow the slices' cell area; the floorplan rules now fail the
aspect (1.214 against 1.250 +- 0.03) besides the supply pin layer.
