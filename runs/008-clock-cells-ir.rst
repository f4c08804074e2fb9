Static drop at the clock cells, flat timing references
======================================================

Run 8d left the top SIGNOFF OPEN on one item, the static drop on VDD (1.87% against 1.8%, 13.1 mV
at ``clkbuf_ram_18``), and the project's flat timing failed on the read link's input paths. This
record covers what was run to find the cause of both, the two changes that followed, and the whole
sign-off run of the new layout.

Flat timing references
----------------------

The port budgets of ``constraints/asm_top.sdc`` count from the register nearest the mean clock
arrival of the session's registers (sign-off's helper). The top's own run leaves the tiles out of
that mean, since they are blocks there; in the flat netlist the mean counts the tiles' registers,
which sit later on the tree, so its reference was a tile register at 545 ps and every input path of
the read link lost about 110 ps against the top's own run. The flat sessions now take each
clock's reference register from the constraints that the top's sign-off run resolved for the same
mode and corner (``timing/MODE/CORNER/effective.sdc``), which the flat netlist holds under the same
name (17e40c4). On the layout of run 8d:

.. code-block:: text

   flat timing: port budgets against clk_axi {u_axi.wr_data[14]$_DFFE_PP_/CLK} clk {u_slice2.g_lane[1].band_data_q[1]$_DFF_P_/CLK}
   func       ss     setup        4.1       0.0       4.1      12.1  267061        1339
   func       ff     hold        10.1       0.0      10.1         -  267061        1339
   flat timing: PASS

Two bad inputs were seen to fail the session: a missing file (``cannot read '/tmp/none.sdc'``) and
a reference register that the netlist lacks (``no pin no_such_reg/CLK in the flat netlist``).

Where the drop on VDD sits
--------------------------

Three runs of the ir check on the layout of de9528b (8c, 8d and 8e of runs/007) had judged three
maps. Taken as references, with the mesh model of ``scripts/bump_map.py`` giving only the change
between a reference's map and a new one, two of them foretold the third's worst drop within 0.7 mV
on each net (gain 0.7 on the model's change), where the model alone, scaled, had been 2.5 to 3.8 mV
off on VDD and VSS. A search
of 24 offsets of the site grid with that prediction gave a map (offset 12, 39 um) at 11.9, 11.0 and
11.9 mV. Sign-off's ir check was run on it twice, from scratch copies of the configuration outside
the repository, on the layout of run 8d:

=====  ==========================================  ======  ======  ======
Run    Map                                         VDD     VDD_SW  VSS
=====  ==========================================  ======  ======  ======
9a     offset 12, 39 um; three points a strap      1.77%   1.90%   1.59%
9b     the same; nine points a strap under the     1.74%   1.81%   1.57%
       16 um pad
=====  ==========================================  ======  ======  ======

VDD_SW came out 2.3 mV above its prediction (five bumps where every reference had six), and nine
feed points a strap instead of three gained 0.2 mV. Neither map was kept.

The worst points of both runs, and of 8d, were all clock cells: ``clkbuf_ram_51`` (12.40 mV in 9a)
sits at the end of a 12.9 um row between two macros in the left strip, where the last M5 strap that
crosses the row lies 4.2 um away (the next one, at 21.9 um, starts 84 nm past the row's end at
21.816 um). The fillers beside it read the same 12.4 mV; the median pin within 4 um along the row and 2 um
across it read 7.5 mV.
The row's M1 and M2 rails are 18 nm wide and reach the grid only at the M5 straps, every 5.4 um, so
a cell of the tree, which switches on every edge, drops several mV along the rail when it sits at a
row's end. Leaving out the rows of the 32 macro clock buffers, the worst point of VDD was 9.6 mV in
9a and 9.8 mV in 8d (``clkbuf_14_8_0_clk``, again a tree buffer at a row's end, at 271.5 um); in
8d the worst point of VSS was ``clkbuf_leaf_403_clk`` at the end of the row beside a tile.

Clock cells under the straps
----------------------------

``flow/top/cts.tcl`` now moves each cell of the clock tree and each clock gate that the M5 straps of
either supply, among those that cross its row, pass by more than 1.0 um (``TOP_CLOCK_STRAP_GAP``)
along its row to the nearest place where a strap of both nets crosses it, and marks it FIRM before
the last legalisation. The bump map, the mesh and the rest of the flow are unchanged.

===  =====================================================  =======  ======  ======  ======
Run  Layout                                                 ECO ps   VDD     VDD_SW  VSS
===  =====================================================  =======  ======  ======  ======
9c   moved before repair, with an extra legalisation        -54.4    n/a     n/a     n/a
9d   moved after repair and legalisation; straps beyond     +11.7    1.71%   1.24%   1.59%
     a row's end counted as near
9e   only straps that cross the row counted (462 cells)     +12.6    1.15%   1.24%   1.59%
===  =====================================================  =======  ======  ======  ======

In 9c the repair started from a layout that had been legalised before it, ran another course, and
left the arbiter of the edit link (``u_edit_out.source``) 54 ps short after the ECO; moving the cells
after repair keeps its course. In 9d the buffers beside the far macros of both strips stayed where
they were, because the strap over the macro next to them, beyond the row's end, counted as near:
``clkbuf_ram_84`` was the worst point of VDD at 11.95 mV. Run 9e counts only the straps that cross
the row.

Run 9e by stage (e43b663, 8 threads), against run 8b of the same design files without the move:

======================  ========  =======  =======  ========  ============  =======  ==========
Stage                   WNS ps    TNS ps   Hold ps  Overflow  Hold buffers  Markers  Area um2
======================  ========  =======  =======  ========  ============  =======  ==========
clock tree              +8.6      0        +7.4     n/a       5,210         n/a      10,207
global route            -65.0     -469     +10.1    35        10,246        n/a      11,004
detailed route          -24.1     -55      +6.5     n/a       10,246        0        11,004
ECO                     +12.6     0        +10.0    n/a       10,247        0        11,007
8b, ECO                 +12.1     0        +10.6    n/a       11,308        0        11,097
======================  ========  =======  =======  ========  ============  =======  ==========

The bump map is that of runs/007 (flow/top/bumps.csv, unchanged). Sign-off's ir check of the new
layout, as the items of run 9f's report.json (9h gave the same):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 1666 s
           pass drop/VDD: 1.1504 % (at most 1.8), 8.05 mV at u_slice4.g_lane[0].u_ram_lo.u_macro (26.526, 218.736)
           pass drop/VDD_SW: 1.2361 % (at most 1.8), 8.65 mV at u_tile1 (218.512, 376.752)
           pass drop/VSS: 1.588 % (at most 1.8), 11.1 mV at u_tile3 (218.512, 309.36)

The worst point of VDD is now a macro's supply pin in the left strip; ``clkbuf_ram_18``, 13.1 mV in
8d, reads 7.9 mV. The worst of VSS lies at the tiles' pins in the right tile column. With the
tile's own drop (0.23%) added, VDD_SW comes to 1.47% and VSS to 1.82% of the 2.4% that the
specification allows at the peak workload.

Whole runs
----------

The first whole run of the new layout (9f, 258f2cb) passed every check but ``levels``: the tile's
whole run in the build folder dated from before the top's RTL changes of runs/007, whose files it
also hashes. The tile's whole run was made again on the same tile layout (identical DEF, GDS and
views to run 8a) and passed, and then the top's:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS asm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(run 9h, 7ca9a9c, ``make top-signoff THREADS=8``, about 30 minutes; the tile's run 9g before it:
``SIGNOFF PASS asm_tile: 27 passed``).

Figures of run 9h (layout of e43b663, 8 threads):

======================  =========================================================================
Figure                  Value
======================  =========================================================================
setup, hold             +5.6 ps (func and array_off, SS), +8.9 ps (FF); shift +5,413 ps setup
clock                   latency 473.9 ps, skew 25.5 ps, port registers 11.0 ps apart
placed cells, area      87,353 instances, 11,097 um2 of cells, 52.3% of the core by sign-off's count
power                   117.6 mW (workload run)
static drop             VDD 1.15%, VDD_SW 1.24%, VSS 1.59% (limit 1.8%)
coverage, mutants       100% lines, 99.5% branches; 90% all, 95% control
======================  =========================================================================

Own checks
----------

On the layout of e43b663 (``make -k`` of the own targets, then ``make flat-timing`` after the top's
whole run 9f):

=================================  ==========================================================  ======
Check                              Result                                                      Pass
=================================  ==========================================================  ======
scan shift, tile                   2 chains, every bit through in order                        yes
scan shift, top                    20 chains (16 through the tiles), scan_mode high            yes
power sequence, four states        18 power-ups, 17 power-downs, nothing unknown at a top      yes
                                   flop or output in 30,737 cycles; jobs match the model
unknown values after reset         RTL and netlist, no control output unknown                  yes
flat timing                        func and array_off setup at SS +5.2 ps (sign-off +5.6 ps),  yes
                                   hold at FF +10.0 ps (sign-off +8.9 ps)
SLVT share                         tile 2.0%, top 8.9%                                         yes
utilisation                        tile 71.3% of the core, top 28.6% of its rows
channels between tiles             9, each 11.928 um (limit 12)                                yes
clock at the tile boundary         tile clock pins 252.8 to 295.0 ps; tile port register to
                                   slice register 105.9 ps apart at most (u_tile5)
floorplan rules                    pin band room after routing 2.3 um2 (12.6 wanted),          no
                                   19 bands short
=================================  ==========================================================  ======

Not run or left open
--------------------

* The pin band rule misses once routed (pending), as in runs/007: repair places cells in the
  bands after placement.
* The reference-based prediction of the bump map (runs 9a and 9b) lives only in scratch scripts
  outside the repository; ``scripts/bump_map.py`` and the map are those of runs/007.
* ``make signoff`` from a clean clone was not run on this commit. ``make top-final THREADS=8`` in a
  clean clone (with the tile's views and GDS now made first, 3c25634) built both levels and gave the
  top's final DEF and GDS byte for byte as in the working build, where the whole runs were made.
* Mutant survivors 14, 19, 22 and 92 are those of runs/007.
