Four-state power sequence on the final netlists
===============================================

This is the power-sequence simulation of the layout that the whole runs 9h (top) and 9g (tile)
signed off. The last run in the build folder is ``build/sims/power/sim.log`` of 2026-12-23
06:27 UTC, made by ``make power-sim`` in the own checks of runs/008-clock-cells-ir.rst. Its
``netlists.txt`` names the netlists it ran on:

.. code-block:: text

   build/top/final.v 2026-12-23 06:20 UTC md5 26441f2a8d722bda7adaa26bb555fccc
   build/tile/final.v 2026-12-22 22:21 UTC md5 189d86d4f6dc4d4f7f5f5629e02f1cd2

The release build of runs/010-release-1.0.rst repeated the run at 12:51 UTC on netlists with the same
checksums and gave the same summary line (30,737 checked cycles, 18 power-ups, no unknown cycle).
The top netlist is that of the final database of e43b663, which run 9h signed off. The tile netlist
is that of runs 8a and 9g. The run is the bench's ``power`` case, four-state and without timing,
with each tile replaced by a shell that drives its outputs unknown and clocks its registers to
unknown values while ``rail_req`` and ``rail_ack`` are not both high (doc/integration.rst,
Power-sequence simulation).

Result
------

.. code-block:: text

   power sim: checking 12113 top registers, 117 output bits and scan_out from cycle 25
   power-down trial 5: header offered 5 cycles after the write, job run before power-down
   power-down trial 6: header offered 6 cycles after the write, job run after power-up
   jobs 124, windows 496, bases 12280, result beats 1116, beats sent 732, credits 732, cycles 30762
   BENCH PASS
   POWER SIM SUMMARY checked_cycles 30737 off_cycles 22828 power_ups 18 power_downs 17 top_registers 12113
     tile_registers 5934 tile_unknown_at_power_up_least 5934 register_x_cycles 0 output_x_cycles 0
     scan_x_cycles 0

No top register, functional output or ``scan_out`` bit was unknown in 30,737 checked cycles, through
18 power-ups with all 5,934 registers of every tile unknown at each. Every record of the 124 jobs
matched the model, and the judge passed. The two reset runs of ``make xcheck`` passed on the RTL
and on the same netlists (``build/sims/xcheck_rtl`` and ``build/sims/xcheck_netlist``):

.. code-block:: text

   XCHECK SUMMARY checked_cycles 1183 unknown_cycles 0 early_unknown_cycles 5 controls 30
   XCHECK PASS

Against the first run on the placed top (runs/sims_1.rst), the scan outputs are now known
throughout. Each ``scan_out`` bit passes an AND with ``scan_mode`` ahead of its port buffer
(73b75dc, 920ff13), so the odd tile chains, which end on a level register without reset, no longer
show at the ports in functional mode.

============================  =======================  ======================
Figure                        Placed top, sims_1       Final top, this run
============================  =======================  ======================
top registers checked         12,562                   12,113
checked cycles                30,701                   30,737
power-ups, power-downs        18, 17                   18, 17
cycles with a register X      0                        0
cycles with an output X       0                        0
cycles with ``scan_out`` X    6,475                    0
verdict                       fail (``scan_out``)      pass
============================  =======================  ======================

Runs made for this record
-------------------------

The own checks do not include ``make power-sim-open-clamps``, so the bad-input run had not been
made on the final netlists. It was run on 2026-12-23 at about 09:19 UTC on the same two netlists,
with the bench and cases of 9c65b3e, ``SIMS_BUILD`` pointing at a scratch folder outside the
repository and two simulator threads.
It stopped at the first checked cycle, as it must, and its judge passed:

.. code-block:: text

   POWER SIM FAIL cycle 25 time 23.996 ns, rail off, power-up 0: register u_link_in.credit_pointer[0]$_SDFFE_PP0P_
     is x, 4646 registers unknown
   power_sim: .../power_open_clamps/sim.log failed as expected

``make power-sim`` was repeated in the same way and gave the summary line above unchanged.

The ``rail_loss`` case was run once the same way for information (``POWER_TEST=rail_loss``). The
specification leaves the cycles before the clamps close unprotected, and the run shows what they
cost on these netlists:

.. code-block:: text

   POWER SIM FAIL cycle 1691 time 1591.702 ns, rail off, power-up 1: register u_slice0.credit_kind[0]$_DFF_P_
     is x, 2735 registers unknown
   POWER SIM FAIL cycle 1693 time 1593.584 ns, rail off, power-up 1: outputs 0xxxxxxxx1000...
   BENCH FAIL test=rail_loss cycle=22747 time=21405.398 ns: jobs across the rail loss stalled for
     20000 cycles: ctx0(jobs 1, beats expected 0, credits out 1/3/3) ...
   POWER SIM SUMMARY checked_cycles 22722 off_cycles 2056 power_ups 2 power_downs 1 ...
     register_x_cycles 21056 output_x_cycles 21054 scan_x_cycles 0

As on the placed top, the unknown tile outputs reach the slices' credit registers and from there
``fetch_credit_valid``, ``fetch_credit_ctx`` and ``fetch_credit_kind`` at the pins. The array reset
does not clear them, the run stalls with every context's credits outstanding, and top registers stay
unknown to the end of the run. On silicon the same cycles can return a credit that was never due.
doc/integration.rst lists this as open, with a reset of the block and the feeder as the recovery.

Not run or unchecked
--------------------

* Only the first random start of the top's registers was run.
* The runs have no timing, so a glitch on the clamp enable or the tile clock as they switch is not
  covered.
* The ``rail_loss`` case fails in four states, as above. It is not part of ``make power-sim``.
* This record is refreshed from the release build.
