Rail-loss ECO on the released top (runs 12a to 12d)
===================================================

Release 1.0 lets the tile outputs of the cycles before a rail loss closes the clamps reach the read
link's credits. This record follows the ECO that closes it, from the failing run to the ECO'd top's
layout, its sign-off runs and the own checks. The specification is in ``doc/interface.rst`` (Rail
loss, Tile outputs across a rail loss), the change in ``eco/rail_loss``, and its two reviews in
``doc/design_review.rst`` (E1 to E8).

Before
------

The bench's ``rail_loss`` case in four states on release 1.0's netlists, tiles unknown from the
fall of ``rail_ack`` (``make power-sim-rail-loss-release``, with the ECO's bench and checker):

.. code-block:: text

   POWER SIM FAIL cycle 1691 time 1591.702 ns, rail off, power-up 1: 64 slice credit or busy registers
     unknown during rail loss 1: u_slice0.credit_kind[0]$_DFF_P_ u_slice0.credit_kind[1]$_DFF_P_ ...
   BENCH FAIL test=rail_loss cycle=1693 time=1593.584 ns: fetch_credit_valid is x

The same run with release 1.0's bench (runs/power_sim_2.rst) went on to stall with every context's
credits out, with registers unknown in 21,056 cycles. A probe of that run listed what stays unknown
after the array reset: ``u_link_in.read_pending`` and ``ref_pending`` (128 bits), the credit pointer
and the ``fetch_credit_*`` registers, and 155 bits of the traceback engines' ``word_p``.

Cause
-----

The clamps closed from the synchronised acknowledge, two or three edges after the fall. The slices
captured unknown credits in those edges and handed them to the job table before ``rail_lost`` and the
array reset, so the held and pending counters took them. The traceback's word register, which has no
reset, loaded from unknown band reads.

Change
------

The first version of the patch put four stages on each tile credit and busy bit, held the array
reset three cycles, reset ``word_p``, and kept the acknowledge expected into DOWN (review findings E1
to E5). Its four-state run, with the tile outputs unknown from a cycle ahead of the fall (the
synchroniser's worst case), still failed:

.. code-block:: text

   POWER SIM FAIL cycle 1697 ...: 128 registers unknown at edge 8 after rail loss 1:
     u_slice1.end_pair_q[0]$_DFF_P_ ... u_slice1.u_record_slice.out_data[0]$_DFFE_PP_ ...
   POWER SIM FAIL cycle 4841 ...: 8 slice credit or busy registers unknown during rail loss 2:
     u_slice0.busy$_DFF_P_ ...

Record data registers without reset and the lanes' idle terms took the unknown captures as well
(E6). The clamp enable now also follows the pin while the acknowledge is expected, so the clamps close
as the outputs are lost. With that, at most one edge can catch a value in transit, and three stages
suffice: four had taken the patched top to 51,034 cells against the 51,000 that sign-off allows
(E4). A second review added the interface rule that keeps the acknowledge free of glitches (E7).

The patch as built: 240 stage registers with an inverter each, a register and two gates for the array
reset, 12 gates for the expected acknowledge, 2 for the clamps, 784 AND gates on the word bits that
synthesis keeps (49 a lane) and 80 reset buffers, 1,361 cells. Synthesis of the patched copy gives
50,643 cells by its own count and 50,603 by sign-off's (release 1.0: 50,724 and 50,684).

ECO stage
---------

``make eco-final`` at 8 threads on ``build/top/final.odb`` (``eco/rail_loss/layout.tcl``): the edits
by query, only the new cells legalised with every start cell locked, the 1,030 touched nets routed
again on incremental guides, detailed routing, the routed repair of the released top's last stage,
and fill. It takes about four minutes.

=====================================  ===================  ===================
Figure                                 release 1.0 final    ECO'd top (12c)
=====================================  ===================  ===================
setup at SS, flow's extraction         +12.6 ps             +2.4 ps after the edits,
                                                            +13.7 ps after repair
hold at FF                             +10.0 ps             +10.0 ps
cells added, resized                                        1,472 (1,361 from the patch), 17
router markers                         0                    0
hold buffers                           10,247               10,247
cell area                              11,006.6 um2         11,189.8 um2
SLVT share                             9.2%                 9.0%
=====================================  ===================  ===================

The worst path after the edits ran from the new ``array_rst_late`` to a window counter (+2.4 ps); the
repair brought it to the general figure.

Sign-off runs of the ECO's configuration
----------------------------------------

``signoff/asm_top_eco.toml`` reads the patched copy, its synthesis and the ECO's layout, freezes
ports, pins, pin order, outline, placement and clock tree against release 1.0's final DEF, and bounds
the change by goals from the patch's size (cells added at most 1,500, none removed, at most 100
resized and 3 moved, at most 5,000 nets rerouted).

* 12b, on the first layout (four stages, clamps from the synchroniser): every check that ran passed
  up to ``grid`` (equivalence, crossings, frozen, gate simulation, mutants, coverage, placement,
  LVS, RTL, slack 54 of 54, electrical, corners), but power and IR stopped at "the parasitics do not
  fit the layout": the new registers' names lacked the escaped brackets of the database's own
  flattened names. The stage now escapes them, and a second run of that layout passed power and IR
  before it was stopped for the next version.
* On the layout of 2b06ef0 (clamps from the pin, four stages) equivalence (6 of 6) and crossings (9
  of 9) passed, with ``rail_ack``'s path to the clamps listed as other, which sign-off does not
  verify. Its synthesis came to 51,034 cells, over the 51,000 allowed, so the stages were cut to three.
* 12d, the whole run of the final layout with ``--record``: 29 checks passed and ``frozen`` failed on
  two cells moved by the repair (``_071267_``, ``rebuffer19654``, one site each), which the
  configuration now lists; ``frozen`` alone was run again on the same layout (below).

=====================================  ===================  =====================================
Sign-off figure                        release 1.0 (11b)    ECO'd top (12d)
=====================================  ===================  =====================================
setup, worst mode and corner           +5.6 ps              +10.7 ps
hold, worst                            +8.9 ps              +8.9 ps
static drop VDD, VDD_SW, VSS           1.15, 1.24, 1.59%    1.15, 1.24, 1.59%
power                                  117.6 mW             118.0 mW
logic cells of the synthesis           50,684               50,578 (at most 51,000)
mutants, control                       93.3%, 95%           93.3%, 95%
cells added, removed, resized, moved                        1,472, 0, 17, 2
nets rerouted                                               3,807 (goal at most 5,000)
=====================================  ===================  =====================================

Scan chain balance (runs 12e, 12f)
----------------------------------

The floorplan rule check on the layout of 12c (``make check-floorplan-top-latest``) failed its
item "chain balance per clock" with a spread of 55 flops on ``clk``, where the rule allows 1. The
stage registers join the chain of the register that they serve, and the slices lie unevenly
over the chains' bands: chains 16, 17 and 18 grew from 3,993, 3,993 and 3,994 flops to 4,053, 4,060
and 4,108. The stage (``eco_balance_chains`` in ``eco/rail_loss/edits.tcl``, 4f052f0) now moves runs
of registers between neighbouring chains, at the cut that adds the least wire: the scan inputs of
three registers exchange nets, so that each chain keeps its ports and its last register.

.. code-block:: text

   eco: chains 16 17 18 before balance: 4053 4060 4108
   eco: chain 17 gives u_slice4.g_lane\[0\].u_traceback.word_p\[10\]$_DFFE_PP_ and the 19 registers after it to
     chain 16 after u_slice4.g_lane\[0\].u_traceback.word_p\[4\]$_DFFE_PP_; the wire between register origins
     changes by -4.6 um
   eco: chain 18 gives u_slice2.g_lane\[0\].u_traceback.word_p\[60\]$_DFFE_PP_ and the 33 registers after it to
     chain 17 after u_slice2.g_lane\[0\].u_traceback.offset\[9\]$_DFFE_PP_; the wire between register origins
     changes by -21.8 um
   eco: chains 16 17 18 after balance: 4073 4074 4074

A first version, tried on 12c's database without routing, swapped two chains' tails and found its
best cut between registers 182 um apart; chains 16 and 18 cover bands that do not meet, so the moves
are now made between neighbours only.

12e is that stage at 8 threads: 1,468 cells added, 17 resized, 1,036 nets routed again, 0 router
markers, setup +2.3 ps after the edits and +13.5 ps after repair, hold +10.0 ps, hold buffers
10,247, cell area 11,189.6 um2. The chain balance passes (spread 1 on ``clk``), ``make
scan-shift-top`` passes through all 20 chains (16 to 18 at 4,073, 4,074 and 4,074 flops, chain 17
now true at the output), and 12f, sign-off's ``frozen``, ``slack`` and ``electrical`` alone on that
layout, passed: setup +10.7 ps, hold +8.9 ps, 54 of 54 slack items, 19 of 19 electrical items,
frozen 7 of 7 with the same two moved cells.

Own checks on the ECO'd top
---------------------------

=======================================  ===========================================================
Check                                    Result on the final ECO layout
=======================================  ===========================================================
``make power-sim``, power case           pass: 30,745 checked cycles, 18 power-ups, no register,
                                         output or ``scan_out`` unknown
``make power-sim``, rail_loss case       pass: 34 losses, 16,359 checked cycles, no output unknown,
                                         no register unknown at the 8th edge after a loss, credit and
                                         busy registers never unknown; BENCH PASS, every credit home
``make power-sim-rail-loss-release``     fails on release 1.0 as it must (lines above)
``make rail-loss-hostile``               pass: the RTL with hostile tile outputs from a cycle ahead of
                                         every fall, 18,076 cycles
``make rail-loss-hostile-release``       fails on release 1.0's RTL as it must: ``credit returned
                                         twice or unasked: context 14 kind 1``
=======================================  ===========================================================

The throughput of the sustained workload on the patched RTL is 12,288 bases in 1,536 cycles, 8.00
bases a cycle.

Release
-------

The layout of 12e, rebuilt byte for byte from a clean clone of 4f052f0, gave SIGNOFF PASS with the
release bars (13c, runs/012-release-1.1.rst): setup +10.7 ps, hold +8.9 ps, drop 1.15, 1.24 and
1.59%, 118.0 mW, 1,468 cells added, 0 removed, 17 resized, 2 moved, 3,833 nets rerouted. Every own
check above passed again in that build, and the release 1.0 runs failed as they must.

Not run or unchecked
--------------------

* The four-state runs have no delays. A value caught in transit at the edge that meets the closing
  clamps is argued in the specification, not simulated.
* The hostile RTL run turns the tiles hostile a cycle ahead of the fall, a stress beyond the
  specification's model; the four-state netlist run starts the unknown values at the fall (``+lead``
  gives the earlier model).
* An acknowledge that bounces is excluded by the interface rule (E7), not tested.
* The bench's part that times a loss against a lane freeing a beat needs the hostile wrapper's probe
  of the tile credits, and runs only there.
