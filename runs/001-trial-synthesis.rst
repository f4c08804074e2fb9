Trial synthesis and the window width
====================================

We synthesised both levels at the planned W = 64 as soon as the RTL linted, then slimmed the top and set
W. Every count is from the synthesis flow of ``tools/synth.tcl`` at the SS corner with the 941 ps SDC
(``make tile-synth``, ``make top-synth``, four threads). The top's count leaves out the tiles, which are
hardened blocks, and the macros.

Cell counts
-----------

======  =====================================  =========  =========  ===========  =================
Run     RTL                                    tile       top        top counted  8 tiles + top
======  =====================================  =========  =========  ===========  =================
1a      69f41bd, W = 64                        21,065     77,889     58,989       246,409
1b      dfc0041 top revision, W = 64           21,065     54,993     41,279       223,513
1c      dfc0041, W = 48                        18,501     54,993     41,279       203,001
======  =====================================  =========  =========  ===========  =================

"Top counted" is the figure that sign-off's size check holds to 1.5 times the top's planned 34,000
cells: every cell but buffers, inverters and ties. The tile has 6,542 registers at W = 64 and 5,934 at
W = 48. SLVT is 3.3% of the tile's cells at synthesis (limit 32%).

Top revision
------------

Run 1a missed the size limit (58,989 against 51,000). The top held 18,488 flops, and every flop of
ASAP7's scan-capable family has only a QN output, so nearly each one also brought an inverter (18,799).
The flops were mostly duplicated storage:

* the broadcast bus was registered twice at each slice position (a top stage and the slice's tap);
* each lane's window record was copied from its operation buffer into a second output buffer, and again
  into one of nine capture buffers in the record arbiter;
* the slices kept a copy of every job tag that the receiver's job table also held;
* a 64-bit mask per lane existed only for an assertion, and the synthesis keeps every register.

The revision keeps one register of each (the slice owns its broadcast stage, records leave straight from
the lane's buffer, the arbiter holds two whole records, tags live in the job table) and makes the
assertion stateless. Flops fell to 12,562 and counted cells to 41,279. The bench passed all nine runs
before and after.

Window width
------------

Both widths leave the block above the planned 185,000 cells, because the top came out at about three
times its planned 17,000. W = 48 comes nearest (203,001 against 223,513), so W is set to 48 and
doc/plan.rst carries the corrected sizes. Each lane then aligns 24 new bases per 48 cycles, 8 per
cycle for the block, which the workload run measures (run 003).

Not checked here: timing beyond synthesis's own estimate, which run 002 takes up.
