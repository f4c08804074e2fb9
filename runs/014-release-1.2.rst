Release 1.2: the port budgets of the flow, the tiles' clock delay, and the release build
=======================================================================================

Run 14k's layout (8d94a34) missed setup at sign-off by 0.8 ps on ``edit_ready`` to
``u_edit_out.edit_last`` (run 14m) where the flow had read +20.6 ps after its routed repair
(runs/013-release-1.2-layout.rst). Runs 15a to 15h find the cause and close it; runs 15i and 15j are
the release build. All layouts used 8 threads; the slacks of 15a to 15c and 15e to 15g are the
flow's, those of 15d and 15h sign-off's.

Runs
----

===  =========================================  ======  ======  ========  ============  =========
Run  Layout                                     Setup   Hold    Overflow  Hold buffers  Area um2
===  =========================================  ======  ======  ========  ============  =========
14k  release 1.1's outline (8d94a34)            +20.6   +10.4   401       3,919         10,572
15a  budgets from the SS register only          +20.7   +10.3   368       4,694         10,608
15b  late budgets from SS, early from FF        -99.5   +10.1   398       3,213         10,638
     (1491857)
15c  15b with the tiles' delay counted by pins  +24.6   +10.1   455       2,912         10,441
     (cba4203)
15d  sign-off's slack on 15c                    +7.6    +7.8    n/a       n/a           n/a
15e  15c with clock cells kept apart by the     -68.9   -8.3    427       3,374         n/a
     straps, stopped after routing
15f  15c with the constraints read again on     +20.8   +10.2   455       2,914         10,441
     the routed wires (0a91788)
15h  sign-off record on 15f                     +24.6   +10.3   n/a       n/a           10,531
15g  15f with them read again at global         -63.9   +10.1   390       3,081         10,620
     routing too
===  =========================================  ======  ======  ========  ============  =========

Setup and hold are in ps at the final stage except where named (15d and 15h: sign-off, worst of all modes;
15e: after detailed routing, before the routed repair, with its hold buffers at global routing), the overflow is at global routing, and area
is the flow's placed cell area. 15b, 15e and 15g failed in the global-routing repair (below) and
were not kept.

The reference register
----------------------

Sign-off counts each port budget from the register nearest the mean clock arrival, which the
arrival helper of the constraints picks in each timing session. Sign-off loads one corner a
session. The flow loads SS and FF in one session, where the helper takes the register nearest both
means at once. A session of the layout tool on 14k's final database, with the flow's own SPEF:

.. code-block:: text

   session                               reference register at SS           edit_ready to edit_last
   both corners (the flow, 14k)           nearest both means                 +20.6 ps
   SS alone, flow SPEF                    u_slice0.g_lane[0].band_data_q[11]  +6.3 ps (launch 562.0 ps)
   SS alone, sign-off's SPEF              the same                           -0.2 ps
   sign-off (14m)                         u_slice7.g_lane[0].band_data_q[35]  -0.8 ps (launch 568.7 ps)

The capture register ``edit_last`` has its clock at 478 ps (early) at SS, 84 ps before the
reference's late arrival, which is the derates' spread on a 560 ps tree, so the 375 ps budget of
the result link leaves about 6 ps; the flow's register launched 14 ps earlier. The flow's
constraints (1491857) now count the late budgets from the register nearest the SS mean and the
early ones from the one nearest the FF mean; a session with one corner keeps the helper's own
choice, and the sign-off modes are unchanged.

15a took the SS register for both budgets. Setup moved to the new reference, but the hold buffers
rose to 4,694 (over the budget of 4,600), 1,334 of them on band registers fed by the tiles, against
498 in 14k. At FF the SS register is not the one nearest the mean, so 15b takes the early budgets
from the FF register, as sign-off does at FF.

The tiles' clock delay
----------------------

In 14k and 15a tiles 0 and 1 had no delay cell: one cell took hold into the tile below the 10 ps
margin and the rule took it out. On 15a's tree, one BUFx2 on each did this (placement parasitics):

.. code-block:: text

   tile      cells  inputs below 10 ps          registers fed below 30 ps at FF
   u_tile0   0      none                        171
   u_tile0   1      scan_in[0] (8.2 ps at FF)   5
   u_tile0   2      scan_in[0], scan_in[1]      0
   u_tile1   0      none                        133
   u_tile1   1      scan_in[0], scan_in[1]      0

A cell that takes hold into the tile below its margin now stays when the tile's inputs below the
margin and the registers it feeds below the target are fewer with it (cba4203). In 15c tiles 0 and
1 take two cells each at the tree stage, no band register fed by a tile takes a hold buffer, and
the classes at the final stage are:

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   other slice register                   register     1292    263.5    268.6      5.1
   link, control or AXI register          port          611        -    258.7        -
   link, control or AXI register          register      334    260.9    266.5      5.6
   slice band register                    register      244    266.2    270.7      4.5
   traceback register                     register      230    268.0    268.6      0.6
   macro read address and enable          register      181    263.9    274.0     10.1
   tile input                             port           13        -    168.5        -
   output port                            register        3    256.9        -        -
   other slice register                   port            2        -    265.4        -
   tile input                             register        1    255.5    157.0    -98.5
   traceback register                     port            1        -    263.3        -
   total                                               2912

against 14k's 3,919 (498 from the tiles, 858 from the ports) and release 1.1's 10,247. Arrivals
are mean clock arrivals at FF in ps (``make hold-buffers``).

The constraints read on the routed wires
----------------------------------------

Sign-off's slack on 15c (15d) read +7.6 ps at SS on ``fetch_valid`` to ``u_link_in.rx_data[22]``,
where the flow had read +28.7 ps, and +7.8 ps of hold in ``shift`` at FF on ``scan_in[13]`` into
``u_tile6``. Both miss the goals (+10.7 and +8.9 ps). The helper picks its register when the
constraints are read, and each stage read them before any parasitics: on the routed wires that
register launched 21 ps earlier than sign-off's (``u_slice2.g_lane[0].u_traceback.below[7]``). The
routed repair and the final reports now read the constraints again after extraction (0a91788).
In 15f the repair started from +1.4 ps of setup and +0.8 ps of hold and ended at +22.5 and
+10.2 ps with two more hold buffers and no router marker.

Runs that failed in the global-routing repair
---------------------------------------------

In 15b, 15e and 15g the global-routing stage's setup repair left -107 to -143 ps, where 14k, 15a,
15c and 15f left -6 to -46 ps. In 15e and 15g the repair's first buffering step was taken back after
sizing had left -171 and -140 ps, and the repair then only sized cells; in 15c the same step was
kept from -150 ps, and in 14k it was taken back from -63 ps. 15b's log was overwritten by a later
run in the same build folder.
The worst paths run from ``scan_mode`` and ``scan_en``, which the flow leaves free, to the tiles'
``scan_en`` and the scan outputs, and through ``u_record_slice`` and ``u_link_in``. The routed
repair did not recover them. 15b is 15c without the tiles' new rule, 15e moved clock cells by
the straps (below), and 15g read the constraints again at global routing too; none of the three
changes touches these paths, so the cause lies in the repair's response to a changed start and was
not found. The release keeps 15f's flow, which reads the constraints again only on the routed wires.

The drop
--------

The flow's solve at the final stage of 15f: VDD 1.245% at ``u_slice4.g_lane[0].u_ram_lo.u_macro``,
VDD_SW 1.234% at ``u_tile1``, VSS 1.412% at ``clkbuf_10_7_0_clk`` (BUFx16f, 9.88 mV). The next
cell on VSS is ``clkbuf_9_3_0_clk`` (BUFx6f, 9.68 mV), which drives it from 0.54 um away in the
next row, and the first place that is not one of the two reads 9.66 mV. The pair stands as the
tree builder placed it, within 1 um of the straps, so the move under the straps left both where
they were; the same pair was VSS's worst in 14k. In the flow's solve the job's rule that no group of clock cells
sets a rail's worst drop is therefore missed on VSS by 0.2 mV, within the 1.8% limit; sign-off's
solve (15h) puts VSS's worst place at ``u_tile3``. 15e moved a cell
that stands by the straps when another clock cell was kept close before it; its global-routing
repair failed as above, and the change was not kept.

Sign-off on 15f
---------------

Sign-off with ``--record`` and ``--only placement,routing,power,electrical,slack,ir`` on 15f (run
15h) passed every item of the six checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed        113.4 mW (workload, func, TT)
   PASS  electrical   19 of 19 items passed      worst slew clkbuf_ramw_0/Y 0.2734 ns (at most 0.32)
   PASS  slack        54 of 54 items passed      setup +24.6 ps (func SS), hold +10.3 ps (shift FF)
   PASS  routing      6 of 6 items passed        0 opens, 0 shorts, 0 violations, 0 nets above M7
   PASS  ir           drop/VDD     1.2147 % (at most 1.8), 8.5 mV at u_slice4.g_lane[0].u_ram_lo.u_macro
                      drop/VDD_SW  1.2361 % (at most 1.8), 8.65 mV at u_tile1
                      drop/VSS     1.5491 % (at most 1.8), 10.8 mV at u_tile3
   figures: cell_area_um2=10531 wire_length_um=7.7267e+05 power_mw=113.42 setup_slack_ns=0.024554
            hold_slack_ns=0.010349

Setup by mode: func and array_off +24.6 ps at SS, shift +5,444 ps; hold: func and array_off
+10.6 ps at FF, shift +10.3 ps. The worst setup path is now between registers
(``u_regs.bases_inc_q[2]`` to ``u_regs.bases_step[9]``); the port paths read +29.2 ps and more.
Sign-off's solve puts the worst place of VSS at ``u_tile3``, not at the clock pair of the flow's
solve. Against release 1.1 (13c): setup +24.6 against +10.7 ps, hold +10.3 against +8.9 ps, cell
area 10,531 against 11,280 um2, power 113.4 against 118.0 mW, hold buffers 2,914 against 10,247.

Release 1.2 (runs 15i and 15j)
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of 64b930b with HOME set to
an empty folder, from 16:36 to 18:18 UTC on 2026-12-24. The top's final DEF equals 15f's byte for
byte, and its LEF pins and outline equal release 1.1's.

.. code-block:: text

   SIGNOFF PASS asm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS asm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 271 of the die's 1353 windows; --seed draws others
           note: 208160 markers lie in 14 rules that stock blocks break too, and are not judged
   top figures: setup_slack_ns=0.024554 hold_slack_ns=0.010349 cell_area_um2=10531 power_mw=113.35
   top ir: VDD 1.2147 %, VDD_SW 1.2337 %, VSS 1.5469 % (at most 1.8)
   tile figures: setup_slack_ns=0.036733 hold_slack_ns=0.014924 power_mw=4.427; ir 0.226 % (at most 0.6)

The project's own checks in the same build all passed: scan shift through the tile's 2 chains and
the top's 20 (16 to 19: 4,073 inverting, 4,074 true, 4,074 true, 133 inverting, as in release 1.1),
the four-state power-sequence and rail-loss runs on the final netlists, release 1.0's RTL failing
the rail-loss run (``fetch_credit_valid`` unknown) and the hostile run, the hostile run passing, the
unknown-after-reset runs on RTL and netlists, flat timing, the SLVT share, the channels, the
floorplan rules and their bad input, the tile idle check and its bad input, the hand-off read-back
and its bad input, and the hold-buffer budget (2,914) with release 1.1's report failing it. Flat
timing:

.. code-block:: text

   mode       corner check    flat ps    tns ps    reg ps    own ps
   func       ss     setup       15.4       0.0      24.4      24.6
   func       ff     hold        10.5       0.0      10.8      10.6
   shift      ss     setup     5432.9       0.0    9083.6    5444.4
   shift      ff     hold         9.3       0.0      10.8      10.3

Against release 1.1's ECO'd top (13c): setup +24.6 against +10.7 ps, hold +10.3 against +8.9 ps,
cell area 10,531 against 11,280 um2, power 113.4 against 118.0 mW, hold buffers 2,914 against
10,247, drop VDD 1.21 against 1.15%, VDD_SW 1.23 against 1.24%, VSS 1.55 against 1.59%.
