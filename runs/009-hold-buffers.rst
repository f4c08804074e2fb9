Hold buffers at the top, and the pin band rule
==============================================

Run 9h signed off the top with 10,247 hold buffers, about twice the plan's budget of 2,300 to
4,600, and with the floorplan rule for hold-buffer room before the macro pins failing once routed
(2.3 um2 against 12.6 um2, 19 bands short). This record covers where both came from, the one
attempt at the hold buffers in the clock tree (runs 10a to 10c, not kept) and the rule change that
was kept.

Where the hold buffers sit
--------------------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) loads the fast corner alone, classes each
hold buffer by the worst hold path through its output (its endpoint and what launches it) and
gives the mean clock arrivals at FF at the launching and capturing clock pins. On the layout of run
9h:

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   macro write data, address and enable   register     4421    283.1    299.1     16.0
   slice band register                    tile         3994    145.2    283.1    137.9
   link, control or AXI register          port          595        -    273.3        -
   other slice register                   register      428    279.1    282.0      2.9
   link, control or AXI register          register      368    255.9    283.2     27.3
   macro read address and enable          register      252    274.5    299.0     24.5
   slice band register                    register      150    277.4    284.2      6.8
   traceback register                     register       38    281.2    278.6     -2.6
   tile input                             port            1        -    150.9        -
   total                                              10247

Two classes hold 82% of them, and both follow from clock arrival:

* Macro write inputs (4,421). The band registers and the macro share one arrival by design
  (doc/plan.rst, hold padding), and at FF a scan flop's clock-to-output falls short of the
  macro's 55 ps of derated hold plus the uncertainty, so every write input takes one or two
  buffers. This is what the plan's budget was for.
* Band registers fed by the tiles (3,994). Only 38 of them were there after the tree stage. The
  global-route stage added 5,036 buffers, 3,880 of them here: its repair buffers the long wires out
  of the tiles and sizes the clamps up, and the top's leaves come about 40 ps later on the global
  routes (mean insertion 499 to 538 ps), while the tiles' clock delay had been set on placement
  estimates before any repair.

The attempt
-----------

Commit 1504f38 made two changes to the tree, judged at global route:

* Each macro's write clock pin got a buffer of its own, tapped up to six tree levels above its
  band registers' leaf (never above a clock gate), with the level and size that bring the worst
  write hold at FF to the margin plus 15 ps while the write setup (over 500 ps) keeps the same
  guard. The read clock stayed on the leaf of the registers behind the read address, so the read
  loop kept one arrival. The macro model has no arc between its two clock pins.
* The tiles' clock delay moved between setup and hold repair, at the tree and again on the global
  routes, with a hold target of 30 ps from each tile.

Earlier versions, with the delay set before repair or to a target of the margin alone, left 7,344
and 6,402 hold buffers at global route: repair still padded band registers whose hold from the
tile read 10 to 20 ps in the same session.

=====  ==================================  =======  ========  =============  ======================
Run    Layout                              Setup    Overflow  Hold buffers   Result
=====  ==================================  =======  ========  =============  ======================
9h     as signed off                       -65.0    35        10,246         (global route)
10a    1504f38, global route               +12.9    49        3,906          kept to sign-off
10a    1504f38, ECO and final              +12.6    n/a       3,908          0 router markers
10b    whole sign-off of 10a               +9.4     n/a       3,908          FAIL ir (VSS), record
10c    write buffers beside the macro      -125.0   87        3,427          tree spread, not run
       pins (ECO)                                                            further
=====  ==================================  =======  ========  =============  ======================

Setup and hold are in ps (sign-off's for 10b, the flow's otherwise). On 10a the classes became:

.. code-block:: text

   endpoint                               launch    buffers   launch  capture  cap-lau
   slice band register                    tile         1183    191.2    325.5    134.3
   link, control or AXI register          port         1068        -    321.2        -
   other slice register                   register      619    319.0    324.0      5.0
   link, control or AXI register          register      442    276.8    327.0     50.2
   macro read address and enable          register      281    313.6    335.3     21.7
   slice band register                    register      226    315.8    326.6     10.8
   macro write data, address and enable   register        1    318.7    282.3    -36.4
   total (with 86 others)                             3906

Run 10b passed every check but two. Its hold was +10.3 ps and its setup +9.4 ps, but the static
drop on VSS read 1.993% against 1.8%, 14.0 mV at ``clkbuf_ramw_6`` (VDD 1.36% at the same cell). The
write clock buffers stood beside their taps, so several BUFx12f cells stood together
(``clkbuf_ramw_12`` to ``_15`` at one spot, 10.2 mV) and ``clkbuf_ramw_6`` at the end of a short
row, which the move of clock cells under the straps could not reach. The record check failed only
because the cell area had moved (10,535 against 11,096 um2). With the buffers beside the macro
pins (10c) the long branches from the tree's upper nets spread the registers (port register skew
83 ps at the tree, 17 before) and the ECO ended 125 ps short.

The change was reverted (222cb28), so the released layout is that of run 9h, with 10,247 hold
buffers. The next attempt would spread the write buffers a few um along their path to the macro
and check the drop at global route with the flow's own analysis before a sign-off run.

The pin band rule
-----------------

The band before each macro's pins was never short of room for hold buffers. On the layout of 9h the
cells in the 32 bands, summed, were taps 116 um2, logic 63, repair buffers 33, hold buffers 297 and,
at the final stage only, filler 1,060 um2. The rule counted every cell but buffers as taken, so
the filler that the final stage places in every empty site ate the room. Counted without filler
the least band holds 43.0 um2 after placement and 42.8 um2 after the tree, global route and the
final stage. Filler now counts as room (``band_free`` in flow/top/floorplan_rules.json, 0e6ccf9),
and doc/plan.rst says so. ``make check-floorplan-bad`` turns the filler into logic and sees the rule
fail::

   FAIL  pin band room: least -21.2 um2 free for hold buffers in a band, at least 12.6 um2, 32 bands short

Not checked
-----------

* The hold-buffer classes count each buffer once, by the worst path through it after repair,
  not by the path that it was added for.
* Run 10c was stopped after its ECO and never signed off.
