Tile sign-off
=============

Three whole sign-off runs were made on the tile layout of ``runs/tile_route_2.rst`` (final.def and
final.gds), with the top's bench driving all eight tile copies. The layout is the same in all three. The
DEF was rebuilt in between with the same content, and the GDS is now written without time stamps, so that
its checksum follows the DEF.

First run
---------

``SIGNOFF FAIL`` with 23 checks passed and four failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": tb_read_adv[0], ...
    FAIL  gatesim      0 of 2 items passed
            fail synth/test=workload: fails from seed3, ones: %Error: asm_slice.sv:540: Assertion failed in asm_tb.dut.u_slice2.g_lane[0]
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for asm_tile: run once with --record, and commit it

None of them is a layout fault.

- ``tb_read_adv`` reaches only an assertion in the lane, because an ordinary window always advances the read
  by the commit length and a last window ends its job. It is now listed under ``[[allow]]`` with that reason.
- The slice's assertions fire at 0 ns from the seed3 and all-ones starts, before reset has acted. The random
  start sets the slice's own reset to 1, so ``disable iff`` does not hold them off. The synthesized and the
  routed netlist fail alike, and seeds 1 and 2 pass.
- The bench catches 80% of the mutants against 85%. The survivors lie in asm_dc, asm_lane, asm_pattern,
  asm_seq_store and asm_tile.
- The record needs a run with ``--record``.

Second and third runs
---------------------

The second run, with ``--record``, wrote the tile's row of ``runs/signoff.csv``. It ended in
``SIGNOFF OPEN`` with 24 checks passed, structure among them, and gatesim and mutants open in
``signoff/pending``. The slice's assertions had by then been changed to ``disable iff (reset_n !== 1'b1)``,
and gatesim still failed at 0 ns, now at asm_slice.sv:546.

The third run is the one that the top's check of its hardened blocks reads (build/tile/signoff_run). It ran
on the GDS written without time stamps and ended as before, with the record now compared:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN asm_tile (not signed off): 25 passed; open: mutants, gatesim; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

The figures were the same in all three runs.

=========================  ============  ===============================================
Figure                     Value         Note
=========================  ============  ===============================================
setup slack                +36.7 ps      func, SS (flow: +30.2 ps)
hold slack                 +14.9 ps      func and shift, FF (flow: +15.2 ps)
clock arrival (mean)       272 ps        SS; 193 ps at TT, 148 ps at FF
port register skew         5.1 ps        at every corner
clock slew                 27.5 ps       at TT
router violations          0
drc                        0             36 of 66 windows; 15,479 stock markers in 11 rules
IR drop                    0.23%         1.6 mV, fed over the ten M6 pin straps of each net
power                      4.42 mW       the workload at TT
utilisation                71.3%         cells and taps over the core
=========================  ============  ===============================================

The DRC deck ran on a sample of the die's windows, so the other 30 were not checked. LVS traced metal and
vias to the cell pins and extracted no devices.
