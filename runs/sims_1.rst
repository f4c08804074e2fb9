Four-state runs and flat timing on the placed top
================================================

These runs used the top's placed netlist (``build/top/placed.v`` of 06:46, md5 eb45fdb1) and the tile's
routed netlist (``build/tile/final.v`` of 06:20, md5 189d86d4), with ``make power-sim``, ``make
power-sim-open-clamps``, ``make xcheck`` and ``make flat-timing`` on three threads. The simulator ran
four-state with the kit's cell models, three thresholds of each cell, and without specify blocks.

Assertions at reset
-------------------

Every four-state run of the testbench on the RTL failed at its first two clock edges (471 ps and
1,412 ps), before the synchronised resets had settled. ``disable iff (!rst_n)`` is false while the reset
is unknown, so the property was evaluated on unknown state. All five assertions of this form (in
``asm_seq_store``, ``asm_slice``, ``asm_lane`` and ``asm_window_load``) now use ``disable iff (rst_n !==
1'b1)``, which stays disabled until the reset is known to be released. No design logic changed.

==============================================  ==================================  ============
Run                                             Before                              After
==============================================  ==================================  ============
four-state RTL, workload                        160 assertion failures, exit 1      exit 0
four-state RTL, all nine runs                   not run                             all pass
Verilator, ``signoff --only design,bench``      not run                             PASS, 13 of 13
==============================================  ==================================  ============

The failures before the fix were 128 in ``asm_seq_store.sv:148`` (every lane) and 16 each in
``asm_slice.sv:543`` and ``:546``.

Power sequence on the netlists
------------------------------

The main testbench's ``power`` run drives the top netlist, with each ``u_tile*`` replaced by a shell
around the tile's netlist. While ``rail_req`` and ``rail_ack`` are not both high, the shell drives every
tile output to X and clocks the tile with all inputs unknown, so every tile register is X when the rail
returns. The top's registers start from random values (macro contents from 0), so an unknown value in the
top can only come from the tiles. Every top register and output is checked for X at each clock edge from
the fifth cycle after reset.

::

    POWER SIM SUMMARY checked_cycles 30701 off_cycles 22827 power_ups 18 power_downs 17 top_registers 12562
      tile_registers 5934 tile_unknown_at_power_up_least 5934 register_x_cycles 0 output_x_cycles 0
      scan_x_cycles 6475
    jobs 124, windows 496, bases 12280, result beats 1116, beats sent 732, credits 732, cycles 30726
    BENCH PASS

No top register and no functional output was ever unknown, through 18 power-ups with all 5,934
registers of each tile unknown at each one, and every record matched the model. The run still fails,
on ``scan_out``::

    POWER SIM FAIL cycle 1068 time 1005.459 ns, rail good, power-up 1: scan_out 1011x1x1x1x1x1x1x1x1

The odd tile chains end on ``g_lane[1].u_lane.u_dc.levels[333]``, a level register without reset. Its
value passes the opened clamp to ``scan_out[2t+1]`` and stays unknown until that lane runs a window.

Bad input. ``make power-sim-open-clamps`` repeats the run on a copy of the top netlist whose
``u_power_seq.clamp_q`` has its data input tied to 0, so the clamps never close. It fails at the first
checked cycle, as it must::

    POWER SIM FAIL cycle 25 time 23.996 ns, rail off, power-up 0: register u_edit_out.granted$_SDFFE_PP0P_
      is x, 4630 registers unknown

Rail loss. The ``rail_loss`` run, which the requirement leaves unprotected for the cycles before the
clamps close, was run once the same way for information. The unknown values of those cycles reach the
slices' credit registers (cycle 1,690) and from there the receiver's ``read_pending`` and
``ref_pending`` counters, which the array reset does not clear. They stay unknown, and the run stalls
after 20,000 cycles with every context's credits outstanding. On silicon the same cycles can deliver a
spurious credit to the receiver.

Control outputs after reset
---------------------------

``make xcheck`` starts the RTL and the netlists with every register unknown, resets both domains for 16
cycles, reads ID, powers the array up and down, and checks every control output for X from the tenth
cycle of the reset on (1,182 cycles).

=========  ===============================================================================  =======
Run        Result                                                                           Verdict
=========  ===============================================================================  =======
RTL        no control output unknown (outputs were unknown for 5 cycles before the check)   PASS
netlists   functional controls known throughout; ``scan_out[16]`` and ``[18]`` unknown     FAIL
           from the start, odd tile bits of ``scan_out`` from the first power-up
=========  ===============================================================================  =======

The top's chains 16 and 18 end on ``u_slice5.g_lane[1].u_traceback.word_p[67]`` and
``u_slice1.g_lane[1].u_traceback.word_p[117]``, registers without reset that load only when a traceback
reads. Ending each chain on a register with a reset would clear both findings.

Flat timing
-----------

The top's netlist with all eight tiles linked to the tile's netlist (268,501 cells), the tile's
sign-off SPEF read once per instance with ``-path``, and estimated parasitics of the top's placed
database, since the top was not yet routed. Clocks are ideal at this stage.

=========  ======  =====  =========  ===========  ==================
Mode       Corner  Check  Flat (ps)  TNS (ps)     Top's own (ps)
=========  ======  =====  =========  ===========  ==================
func       SS      setup  +16.8      0            +16.8 (placement)
func       FF      hold   -9.2       -672.6       not timed at FF
array_off  SS      setup  +16.8      0
array_off  FF      hold   -9.2       -672.6
shift      SS      setup  +5,390.2   0
shift      FF      hold   -9.2       -672.6
=========  ======  =====  =========  ===========  ==================

The five worst hold paths end at a macro's write data (``u_slice5.g_lane[0].band_data_q[126]`` to
``u_ram_hi.u_macro``, -9.2 ps), which the top pads only from the clock tree on, so ``make flat-timing``
fails at this stage. 2,444 drivers carry no parasitics (tie cells at the macro masks, unused adder outputs and
unloaded inputs). The script was also seen to fail on a missing tile SPEF and on the tile's SPEF given for
the top (3,004 warnings while reading).

Rerun at 07:27 on the next placed top (``placed.v`` of 07:16, md5 f01fd35f) and the tile's netlist of
07:03 (same md5 189d86d4): the power run, both reset runs and the open-clamp run gave the same results as
above. Flat setup was -125.4 ps at SS in func and array_off (TNS -2,696.8 and -2,690.1 ps), equal to the
top's own placement figure of -125.4 ps, shift setup +5,376.4 ps, and hold -10.1 ps at FF in every mode.

Not checked here: the final top netlist and its extracted SPEF, propagated clocks, the power sequence
from other random starts, and scan shift, which has its own check.
