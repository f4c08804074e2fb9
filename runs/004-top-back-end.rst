Top back end, first pass
========================

``make top-cts`` and ``make top-route`` on 7d70795 with the routed tile's views. The pass is not closed.

=============  ========  =========  =======  ========  =====  ============  ============
Stage          WNS ps    TNS ps     Hold ps  Overflow  DRC    Hold buffers  Insertion ps
=============  ========  =========  =======  ========  =====  ============  ============
placed         -1.5      -1.5       +13.9    n/a       n/a    n/a           ideal
clock tree     +11.9     0          +10.0    n/a       n/a    6,400         520 to 542
global route   -122.9    -9,338     +10.1    237       n/a    14,378        563 to 645
detailed       not extracted                           438
=============  ========  =========  =======  ========  =====  ============  ============

* clk_axi registers sat 470 ps ahead of the clk registers, which the tree balances against the tiles'
  insertion. A buffer chain at the clk_axi root now brings both within 10 ps.
* The macros' clock pins are taken off before the tree and each gets its own buffer from the branch of its
  lane's band registers after it; the worst gap left is 34 ps.
* The 6 um column between the notch and T7/T8 filled with logic and overflowed global route by 17,000
  tracks. Its rows are removed, and the adjustment is 0.10.
* After global route the insertion grows by 73 ps and the skew at the port registers reaches 69 ps (the
  sign-off bound is 30 ps), because routed clock wires detour round the tiles.
* The failing setup paths cross the L in one cycle: the record arbiter's buffer state back to the slices,
  the slices to the arbiter's beats, the sequencer's clock enable to the tile clock gates, and the
  counters. They need a pipeline stage in the RTL.
* About 9,000 hold buffers sit on the tile-to-band-register paths, because the tiles' tree speeds up more
  at FF than the top's, so tile outputs arrive about 50 ps early there. Delaying the tile clock pins was
  not tried.
* Of the 438 router markers, 432 lie between pins on the notch's edges and the notch, which the router
  takes as an obstruction; 5 are real.

Extraction refused the routed layout, so no routed timing, ECO, GDS, views, IR or top sign-off exists.
