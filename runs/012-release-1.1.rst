Release 1.1
===========

Release 1.1 is release 1.0 with the rail-loss ECO on the top (runs/011-rail-loss-eco.rst). It was
built from a clean clone of 4f052f0, with the build folder a new, empty folder, by::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ran from 02:47 to 05:42 UTC (2 h 55 min of wall clock, at most 18.4 GB resident in one process):
release 1.0's tile and top from synthesis to GDS and views, the tile's sign-off (13a), then the
top's (13b) and the ECO's (13c) side by side with four jobs each, all with the release bars; the
patched copy, its synthesis, the ECO stage, its views and picture; the hand-off views of the ECO'd
top and every own check. Make ended with exit 0.

The tile's and the top's final DEF and netlist came out byte for byte those of the working build
(release 1.0, runs 11a and 11b), and the ECO's final DEF, netlist and synthesis byte for byte those
of run 12e. runs/signoff.csv was left as it was, and each run's record check passed against it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS asm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS asm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS asm_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   asm_top_eco  drop/VDD     1.1523 % (at most 1.8), 8.07 mV at u_slice4.g_lane[0].u_ram_lo.u_macro
                drop/VDD_SW  1.2361 % (at most 1.8), 8.65 mV at u_tile1
                drop/VSS     1.5927 % (at most 1.8), 11.1 mV at u_tile3
                cells_added     1468 (at most 1500)
                cells_removed   0 (at most 0)
                cells_resized   17 (at most 100)
                cells_moved     2 (at most 3)
                nets_rerouted   3833 (at most 5000)

In 13c, ``frozen`` passed 7 of 7 items against release 1.0's final DEF (its notes: the except list
allows 2 changes of placement and 241 of the clock tree), ``equiv`` 6 of 6 against the patched
copy's synthesis, and ``crossings`` 9 of 9.

=============================  ====================  ====================  ====================
Figure                         asm_tile (13a)        asm_top (13b)         asm_top_eco (13c)
=============================  ====================  ====================  ====================
setup slack, SS                +36.7 ps              +5.6 ps               +10.7 ps
hold slack, FF                 +14.9 ps              +8.9 ps               +8.9 ps
static drop, worst rail        0.23%                 1.59% (VSS)           1.59% (VSS)
power                          4.4 mW                117.6 mW              118.0 mW
cell area                      3,791 um2             11,097 um2            11,280 um2
logic cells of the synthesis   18,497                50,647                50,578 (at most 51,000)
mutants, control               90%, 75%              93.3%, 95%            93.3%, 95%
die area (goal)                5,692.8 (5,700) um2   129,787 (129,800)     129,787 (129,800)
=============================  ====================  ====================  ====================

The lock check is not applicable in a clone outside the project's shared folder; ``make ci`` runs
it in the working copy. The drc check ran the deck on 271 of the top's 1,353 windows (the ECO'd
top: 210,995 markers in the 14 rules that stock blocks break too, which sign-off does not judge).

Own checks
----------

On the ECO'd top (``CHECK_TOP=build/eco``, the default), with release 1.0's rail-loss runs as bad
inputs:

==================================  ============================================================
Check                               Result
==================================  ============================================================
scan shift                          SCAN SHIFT PASS: 2 chains (tile), 20 chains (top; 16 to 18
                                    at 4,073, 4,074 and 4,074 flops, 19 at 133)
power sequence, netlists            PASS, 30,745 cycles, 18 power-ups, no unknown at a
                                    register, output or scan path
rail loss, four states, netlists    PASS, 34 losses, 16,359 checked cycles, no unknown output,
                                    status or register cycle
rail loss on release 1.0            fails as it must: ``BENCH FAIL test=rail_loss cycle=1693
                                    time=1593.584 ns: fetch_credit_valid is x``
hostile tile outputs, RTL           PASS on the patched RTL; on release 1.0's RTL fails as it
                                    must: ``credit returned twice or unasked: context 14 kind 1``
unknown after reset                 xcheck PASS on the patched RTL and on the ECO's netlists
flat timing                         PASS in every mode: setup +10.3 ps at SS, hold +10.0 ps at FF
SLVT share                          tile 2.0%, top 8.8%, block 4.2% (limit 32%)
utilisation                         tile 71.3% routed, top 29.1% of the rows
channels                            9 channels of 11.928 um (limit 12)
clock at the tile boundary          tile clock pins 252.9 to 295.1 ps, worst pair 105.4 ps
floorplan rules                     0 failed, chain balance spread 1 on ``clk``; the bad input
                                    fails the five rules it breaks
tile idle check                     PASS in 10 runs; the checker fires in all 10 on the mutated
                                    tile
hand-off views                      asm_tile 12 of 12, asm_top 13 of 13 views read back; the bad
                                    input fails its two views
hold buffers                        10,247, as in release 1.0
==================================  ============================================================

Not run
-------

* ``make signoff`` was not repeated from a second clean clone of 4f052f0. The commits after it
  change only documents, run records, the README's picture and its make target.
* The home folder of the build was the machine's, not an empty one.
