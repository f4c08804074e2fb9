Release 1.0
===========

Release 1.0 was built from a clean clone of 403e6ff with an empty home folder::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ran from 12:11 to 12:57, both levels from synthesis to GDS, views and hand-off views, the two
sign-off runs with the release bars (11a tile, 11b top), and every own check. Make ended with exit 0.
The tile's final DEF and LEF and the top's final DEF came out byte for byte those of runs 9g and 9h,
so the figures of those runs stand unchanged. The first attempt also asked for ``--record``, which
sign-off refuses beside ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); it stopped before any check, and the build went on
without it. runs/signoff.csv was left as it was, and the record check passed against it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS asm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS asm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   asm_top  drop/VDD     1.1504 % (at most 1.8), 8.05 mV at u_slice4.g_lane[0].u_ram_lo.u_macro
            drop/VDD_SW  1.2361 % (at most 1.8), 8.65 mV at u_tile1
            drop/VSS     1.5881 % (at most 1.8), 11.1 mV at u_tile3
            mutants      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            control      95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            goals        die_area_um2 1.2979e+05 (at most 1.298e+05)

==========================  ======================  ======================
Figure                      asm_tile (11a)          asm_top (11b)
==========================  ======================  ======================
setup slack, SS             +36.7 ps                +5.6 ps
hold slack, FF              +14.9 ps                +8.9 ps
static drop, worst rail     0.23%                   1.59% (VSS)
power                       4.4 mW                  117.6 mW
cell area                   3,791 um2               11,097 um2
die                         103.356 x 55.08 um      321.74 x 403.392 um (L)
die area (goal)             5,692.8 (5,700) um2     129,787 (129,800) um2
==========================  ======================  ======================

The lock check is not applicable in a clone outside the project's shared folder; ``make ci`` runs
it in the working copy.

Own checks
----------

==============================  ============================================================
Check                           Result
==============================  ============================================================
scan shift                      SCAN SHIFT PASS: 2 chains (tile), 20 chains (top)
power sequence, netlists        PASS, 30,737 cycles, 18 power-ups, no unknown at a register,
                                output or scan path
unknown after reset             xcheck PASS on the RTL and on the netlists
flat timing                     PASS in every mode: setup +5.2 ps at SS, hold +10.0 ps at FF
SLVT share                      tile 2.0%, top 8.9%, block 4.3% (limit 32%)
utilisation                     tile 71.3% routed (56% at the start), top 28.6% of the rows
channels                        9 channels of 11.928 um (limit 12)
clock at the tile boundary      tile clock pins 252.8 to 295.0 ps, worst pair 105.9 ps
floorplan rules                 0 failed; the bad input fails the five rules it breaks
tile idle check                 PASS in 10 runs; the checker fires in all 10 on mutant 92
hand-off views                  asm_tile 12 of 12, asm_top 13 of 13 views read back; the
                                bad input fails its two views
hold buffers                    5,210 after the tree, 10,246 after global route, 10,247 final
==============================  ============================================================

Not run
-------

* ``make signoff`` was not repeated from a second clean clone of the release commit. The
  commits after 403e6ff change only documents and run records.
* No layout change was made for the hold buffers (runs/009-hold-buffers.rst).
