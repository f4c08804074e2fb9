Cell count, AXI reset fix, mesh and bump map
============================================

The whole runs of runs/006 left the top with two failing checks, the cell count (size) and the static
drop on VDD and VSS (ir), and one bench case missing (an AXI access taken before a core reset and
issued after it). This record covers the RTL changes that these called for, the new top layout, the
bump map, and ``make signoff THREADS=8`` run from a clean clone of a2fde4f.

AXI access across a core reset
------------------------------

The new case in the ``reset_core`` bench run holds ``bready`` (then ``rready``), posts two accesses so
that the second is taken behind the held response, resets the core alone and then lets the access
issue. The interface specifies SLVERR for it and no effect on the core. On the frozen RTL the first
run failed:

.. code-block:: text

   BENCH FAIL test=reset_core cycle=5918 time=5569.309 ns: register 020 reads 0000001e, expected 00000010 (mask ffffffff)

The engine answered SLVERR but still flipped its request toggle, so the core replayed the previous
write (POWER_CYCLES took 30, the data of the write answered before the reset), and for a read the next
read was never answered. The toggles now move only for an access that issues (7bbe75c). The checks were
seen to fail on a scratch copy of the bench that expected OKAY for the queued accesses. All ten bench
runs pass.

Cell count
----------

Sign-off counted 58,869 cells in the top against at most 51,000. A synthesis with the hierarchy kept
put 46,100 of them in the eight slices (5,760 each, 1,530 of those in the two traceback engines) and
6,850 in the read link receiver. Five changes keep every port cycle for cycle (all ten bench runs
matched the earlier RTL beat for beat) and were measured one by one at 941 ps:

==================================================================  =========
Change (6ca48dc)                                                    Cells
==================================================================  =========
traceback selects only band bits a walk can reach                   -5,700
window record reads the engine's result registers                   -900
pending window information loads a cycle early                      -840
event contexts register only the pair bit                           -340
broadcast stages store the complement of what they receive          -530
==================================================================  =========

The count is 50,684, and ``size`` passes. Each edit of a walk lowers the level d by one and moves the
band offset by at most one, so the offset stays within 7 - d of the diagonal. An assertion in
``asm_traceback`` checks that bound on every step of every bench run. The mutants check gives 90% and 95% (control);
survivor 22 (``rec_last`` inverted in ``win_inc``) is equivalent, because every window record has
exactly two beats, so counting its first beat counts the same windows.

Top layout
----------

The smaller slices narrow the derived logic columns, and the die went from 332.0 to 321.74 um wide
(aspect 1.254, which the floorplan rule now passes). Three layouts were run from the floorplan on:

==========================================  ======================  ================================
Layout                                      Result                  Fix for the next
==========================================  ======================  ================================
new RTL, new mesh, 13.82 um traceback       2,818 router markers,   the column steps until the
column                                      2,165 in one line at    near macros' pin edge lies 26 nm
                                            x = 313 um on M4        past the 0.144 um track period
pin phase restored                          ECO +14.0 ps, two       0.3 um halo on the tiles' grid
                                            markers: M6 strap ends
                                            50 nm beside a tile
                                            corner
tile halo (de9528b)                         no marker               none
==========================================  ======================  ================================

The line of markers was the old fault of runs/005: an M5 track crossing the far macros' pins, whose
phase the right strips copy from the left strips' near macros. The 13.82 um column moved that phase.

======================  ========  =======  =======  ========  ============  =======  ==========
Stage (de9528b)         WNS ps    TNS ps   Hold ps  Overflow  Hold buffers  Markers  Area um2
======================  ========  =======  =======  ========  ============  =======  ==========
global route            -45.1     -382     +10.1    50        11,308        n/a      11,096
detailed route          -61.2     -732     +9.6     n/a       11,308        0        11,096
ECO                     +12.1     0        +10.6    n/a       11,308        0        11,097
======================  ========  =======  =======  ========  ============  =======  ==========

The clean clone rebuilt the same final DEF, byte for byte, at 8 threads.

Mesh and bumps
--------------

VDD_SW straps on M8 and M9 now run only where tiles lie below, and VDD and VSS take their tracks
elsewhere (a strap of each every 6 um instead of 9 um). pdngen drops a strap that falls inside the span
of the previous run of straps on a layer, which first cost the first VDD strap of two runs, so each run
starts past that span.

``scripts/bump_map.py`` now places the sites with a resistive model of the M8 and M9 straps read from
the placed DEF (see the script). Its first version, scaled to runs/006, put the new layout at 11.5 mV
on VDD. Each map was judged by a whole sign-off run of the top on the same layout (runs/006 had
measured VDD 2.50%, VSS 2.00% and VDD_SW 1.26% on the old layout and mesh):

==========================  ====================  ======  ======  ======  ================
Map                         Model, scaled (mV)    VDD     VDD_SW  VSS     Run
==========================  ====================  ======  ======  ======  ================
first model map (a2fde4f)   11.5, 11.4, 9.4       2.19%   1.37%   1.67%   8c, make signoff
offsets searched (1b55c4d)  12.4, 9.4, 12.4       1.87%   1.24%   1.72%   8d
scaled to 8d (ce36577)      12.0, 12.4, 12.5      1.87%   1.74%   1.72%   8e
==========================  ====================  ======  ======  ======  ================

The first model map missed because the top's VDD power was 82.2 mW, not the 73 mW that runs/006
gave, and because its rows of sites stood 43 um below the top edge, where the strips' upper macros
draw most: the worst point was the right strip's upper corner (15.4 mV at ``clkbuf_ram_18``). The
script now takes the power of that run, searches twelve offsets of the grid, and keeps each net's
share of sites within two of its current's share. Run 8d then passed every check but the drop on VDD:

.. code-block:: text

   OPEN  ir           2 of 3 items passed, 1563 s
           fail drop/VDD: 1.8677 % (at most 1.8), 13.1 mV at clkbuf_ram_18 (311.796, 402.03)
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN asm_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna,
   rebuilt, faults

Only the corner cell of the right strip (x 300 to 322 um, y 400 to 403 um) was over 12.6 mV; the
next worst was the left strip's corner column at 12.4 mV. The model, scaled to 8d, moved four sites
from VDD to VSS for the last map.

The last map moved the worst VDD point to the left strip's upper corner (13.1 mV at
``clkbuf_ram_9``, 20.8/402.0 um) and raised VDD_SW to 1.74%, so the map of 1b55c4d was restored
(819c222). The layout, constraints and map of the final commit are those of run 8d.

Figures of run 8d (layout of de9528b, 8 threads):

======================  =========================================================================
Figure                  Value
======================  =========================================================================
setup, hold             +4.3 ps (func and array_off, SS), +10.0 ps (FF); shift +5,437 and +10.0 ps
clock                   latency 475.1 ps, skew 26.2 ps, port registers 8.8 ps apart
placed cells, area      88,261 instances, 11,187 um2 of cells, 52.3% of the core by sign-off's count
power                   117.7 mW (workload run)
coverage, mutants       100% lines, 99.5% branches; 90% all, 95% control
======================  =========================================================================

Own checks
----------

On the final netlists and layouts of the clean rebuild (``make -k signoff-own``, a2fde4f; the
make run itself stops at the top's FAIL and was continued by hand):

=================================  ==========================================================  ======
Check                              Result                                                      Pass
=================================  ==========================================================  ======
scan shift, tile                   2 chains, every bit through in order                        yes
scan shift, top                    20 chains (16 through the tiles), scan_mode high            yes
power sequence, four states        18 power-ups, 17 power-downs, nothing unknown at a top      yes
                                   flop or output in 30,737 cycles; jobs match the model
unknown values after reset         RTL and netlist, no control output unknown                  yes
flat timing                        func and array_off setup at SS -28.5 ps on read link        no
                                   inputs; between registers +4.1 ps; hold +10.1 ps
SLVT share                         tile 2.0%, top 8.9%, every copy counted 4.3%                yes
utilisation                        tile 71.3% of the core, top 28.8% of its rows
channels between tiles             9, each 11.928 um (limit 12)                                yes
clock at the tile boundary         tile clock pins 250.1 to 284.4 ps; tile port register to
                                   slice register 94.2 ps apart at most (u_tile5)
floorplan rules                    aspect 1.254 passes; pin band room after routing 2.6 um2    no
                                   (12.6 wanted)
=================================  ==========================================================  ======

The flat run's worst paths start at ``fetch_valid``: in the flat netlist the input delay counts from
the clock arrival at a tile register (545 ps, ``u_tile2`` level registers), 110 ps later than the
top's own registers, so the read link's input paths lose that much against the top's own run
(+4.3 ps). Paths between registers agree with sign-off within 0.2 ps. The layout before had passed
the same comparison by +4.5 ps.

Not run or left open
--------------------

* The drop on VDD is 1.87% against 1.8% (pending). Three model-placed maps missed; the grid of sites
  and the mesh are at the limits described above, and the model's error (5 to 30% before scaling)
  is larger than the margin that is missing.
* Flat timing misses on the read link's input paths (above, pending); the paths between registers
  agree with sign-off.
* The hold-buffer room before the macro pins is below the floorplan rule once routed (2.6 um2 against
  12.6 um2, pending). The top carries 11,308 hold buffers, about twice the plan's budget.
* Mutant survivor 22 is equivalent (above) and has no test; survivors 14, 19 and 92 are those of
  runs/006.
* Run 8e was stopped after its ir check, so its routing, drc and level checks were not run; its
  layout is the one that 8d judged in full.
* ``make signoff`` stops at the top's failing run; the own checks were run after it with
  ``make -k signoff-own`` on the same build.
