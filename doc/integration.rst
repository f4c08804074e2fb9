Enkianthus-ASM integration notes
================================

``asm_top`` is the approximate-match array of the read-mapping chip, which places 16 of them. Each
block takes jobs from the candidate-fetch block on a 128-bit read link, aligns them in 16 lanes and
returns edit operations on a 64-bit result link. Configuration sits behind AXI4-Lite. The eight
tiles of the block (``asm_tile``, two lanes each) sit on the switched array rail ``VDD_SW``, which
the chip's power manager turns on and off through a four-phase handshake. Everything else is on the
always-on rail ``VDD``.

These notes give what the chip team needs to place, connect, supply, time and test the block. The
ports, records, registers and sequences are specified in ``doc/interface.rst`` and are not repeated
here. Figures come from release 1.0, the whole sign-off runs 11a (tile) and 11b (top) with the
release bars, made from a clean clone of 403e6ff (runs/010-release-1.0.rst). Their layouts are byte
for byte those of runs 9g and 9h, and where these notes name 9g or 9h the figure is the same in 11a
or 11b. The figures under Clocks and Port timing come from the sign-off run of release 1.3's top
(run 18l). In the source of this file each figure carries a ``figure-source`` comment naming the
report key or file it came from.

Release 1.1 is release 1.0 with the rail-loss ECO on the top (``eco/rail_loss``, runs/011-rail-loss-eco.rst),
built from a clean clone of 4f052f0 and signed off with the release bars at the tile, the top and
the ECO'd top (runs 13a to 13c, runs/012-release-1.1.rst). The tile and its views are unchanged.
The top keeps its outline, pins, pin order and placement; it gains 1,468 cells beside the slices and
the power sequencer (17 resized, 2 moved by a site, 3,833 nets routed again). These views of the top
are new in release 1.1: GDS, netlists, SPEF, the Liberty models at SS, TT and FF, and the LEF, which
is written again with the same outline and pins. The SDC of each mode and the UPF are unchanged. The
scan chains 16 to 18 are longer and chain 17 changes polarity (Scan). The power manager must keep
the acknowledge rules under Rail handshake. The top's figures below are release 1.0's; release 1.1's
differ in setup (+10.7 ps at sign-off, against +5.6), power (118.0 mW, against 117.6), cell area
(11,280 um2, against 11,097) and the scan chains, and keep hold (+8.9 ps), the drop on each rail
within 0.01 points, and the hold buffers (10,247).

Release 1.2 lays the top out again from the RTL with the rail-loss fix folded in (c9a0a29), by the
mainline flow with a new clock structure (doc/plan.rst, Clock structure of the top;
runs/013-release-1.2-layout.rst, runs/014-release-1.2.rst), built from a clean clone of 64b930b and
signed off with the release bars at the tile and the top (runs 15i and 15j). For the chip team it
keeps release 1.1's outline, all 371 pins with their layers and boxes, the pin order, the bump map
(``flow/top/bumps.csv``), the UPF, the L abstract's pins, and the tile with all its views, byte for
byte. These views of the top are new in release 1.2:

* GDS, the netlists and the SPEF of each corner: the top's cells, tree and wires are laid out again
  (2,914 hold buffers against 10,247);
* the Liberty models at SS, TT and FF: the clock arrivals and port timing change with the new tree;
* the LEF, written again with the same outline and pins;
* the SDC of each mode, whose macro hold checks now carry the 10% derate of the macro's arcs; the
  port budgets and clock definitions are those of release 1.1.

The scan chains keep release 1.1's lengths (4,073, 4,074, 4,074 and 133 on the core and AXI chains)
and polarities (16 inverting, 17 and 18 true, 19 inverting). Chain 19 starts, passes its middle and
ends at the same registers as in release 1.1; the registers of the core chains 16 to 18 and their
order differ, so a tester program must be generated again from release 1.2's netlist. The
top's figures below are release 1.0's where not named; release 1.2's differ in setup (+24.6 ps at
sign-off), hold (+10.3 ps), power (113.4 mW), cell area (10,531 um2) and the drop (VDD 1.21%,
VDD_SW 1.23%, VSS 1.55% at the top, run 15j).

Release 1.3 lays out both levels again from release 1.2's RTL, with spare cells in the tile and
the top for later metal-only changes (Spare cells below), a layout flow that times the sign-off modes
alone, the macro's setup checks derated by 10%, and soft blockages over the channels between tiles
(runs/015-release-1.3.rst). Both outlines, all pins with their layers and boxes, the pin order, the
bump map, the UPF and the abstracts' pins are those of release 1.2. These views are new:

* the tile's GDS, netlists, SPEF, LEF (written again, with the same outline and pins) and Liberty
  models, since the tile is laid out again with 224 spare cells;
* the top's GDS, netlists, SPEF, LEF (same outline and pins) and Liberty models, with 800 spare cells;
* the SDC of each mode of the top, whose macro setup checks now carry the 10% derate (55 ps of setup
  on the address and data pins, as the plan states); the tile's SDC is unchanged.

The registers of the scan chains and their order differ from release 1.2 at both levels, so a tester
program must be generated again from release 1.3's netlists. Spare flops are on no chain.

The window width W is set once, as ``WINDOW`` in the package ``asm_config_pkg``
(``rtl/common/asm_config_pkg.sv``), which ``asm_top`` and ``asm_tile`` both read; no tile instance
takes a parameter. The package is compiled ahead of the modules that read it, as ``design.json``
lists it. A chip-level simulation can therefore put the tile's netlist under the top's RTL as it
is. The tile is hardened at W = 48, so a chip built with another W hardens the tile again.

The tile and all its views are those of the first build of release 1.3 (e30806e), byte for byte.
The top is laid out from the same netlist as that build, and its routed stage gives 455 of its x4
hold buffers the x2 size (runs/017-window-package.rst). It keeps the outline, pins, pin order, bump
map, UPF and abstract pins; its GDS, netlists, SPEF, LEF and Liberty models are new, with 2,251 hold
buffers.

Release 1.3's figures come from the clean-clone build of 5f9b298 (runs 18k and 18l), which gave
SIGNOFF PASS at both levels with the release bars: top setup +24.0 ps, hold +10.0 ps, power 113.37 mW
with 4.44 mW for each tile, cell area 10,621 um2, drop VDD 1.18%, VDD_SW 1.24%, VSS 1.43%; tile
setup +30.6 ps, hold +12.1 ps, power 4.44 mW, drop 0.22%.

Outline
-------

.. figure-source: build/top/signoff_run/report.json:figures.die_width_um, figures.die_height_um, figures.die_area_um2; build/top/final.def DIEAREA

The block is an L inside a bounding box of 321.74 by 403.392 um. The notch, 160.87 by 201.6 um at
the lower left, is a quarter of the box and holds the candidate-fetch block. The die area in the
layout is the polygon through these corners (um, origin at the lower left of the box):

   (160.87, 0), (160.87, 201.6), (0, 201.6), (0, 403.392), (321.74, 403.392), (321.74, 0)

The L covers 97,356 um2. Sign-off reports the box, 129,787 um2, as the die area.

.. figure-source: build/tile/signoff_run/report.json:figures.die_width_um, figures.die_height_um; build/checks/measure/channels.txt

The tile is a rectangle of 103.356 by 55.08 um. It is placed eight times in two columns with
11.928 um channels, three tiles above the notch and five to the right of it. ``u_tile0``,
``u_tile2`` and ``u_tile4`` are mirrored so that each tile's pins face its strip of macros. The chip
does not place the tile itself, but its views are handed off with the top's (see Hand-off views).

The block's signal wires run on M2 to M7 and its supply mesh covers the whole L on M8 and M9, so
chip-level signal wires do not cross it. The notch holds no cells, wires or grid of the
block and is free on all layers.

Pins
----

Each interface sits on one edge, next to the logic that serves it.

* The read link is on the notch's top edge, below the left strips where the beat broadcast starts.
* The result link is on the notch's right edge, beside the shared region with the record arbiter.
* ``clk``, ``rst_n``, ``scan_en`` and ``scan_mode`` are at the notch's inner corner, the centre of
  the bounding box.
* AXI4-Lite, ``clk_axi``, ``rst_axi_n`` and the rail handshake are low on the east edge.
* The pin placer put ``scan_in`` and ``scan_out`` on the north and east edges where their wires are
  shortest, clear of the supply straps of their layer.

The pins of a bus alternate between two layers that run across their edge (M5 and M7 on the
horizontal notch edge, M4 and M6 on the vertical edges), at a step of about 0.384 um. Each is
centred on a routing track and moves on by a step where a supply strap of its layer would lie over
it. These pins are 0.25 um deep and as wide as the layer's minimum wire. The placer's scan pins are
0.084 um deep.

Pins on the two notch edges stand 0.1 um inside the edge. With their outer ends on the edge, the
router reached them from outside the die and left vias past the notch edge, which it takes for an
obstruction, and it counted each pin end as a short and an end-of-line fault against the area
outside the die (runs/005-top-back-end-2.rst). A chip-level wire to these pins must therefore reach
0.1 um into the block's outline. Pins on the outer edges end on the edge.

.. figure-source: build/top/final.def PINS (scripts/pin_map.py)

.. include:: integration_pin_groups.rst

"From" and "To" give the span of the pin centres along the edge (x on the notch top and north
edges, y on the others). "Inset" is the gap between a pin's outer end and its edge. The table of
each bus is at the end of these notes. Both tables are written by
``python3 scripts/pin_map.py build/top/final.def --groups doc/integration_pin_groups.rst --buses
doc/integration_pins.rst --supplies doc/integration_supply_pins.rst`` and are regenerated from
the release layout.

.. figure-source: build/tile/final.def PINS (scripts/pin_map.py)

All 491 signal pins of the tile lie on its east edge, its bus edge, on M4 and M6. Its supply pins
are ten horizontal M6 straps of each of ``VDD_SW`` and ``VSS``.

Supplies and bumps
------------------

==========  =========================================================================
Net         Supplies
==========  =========================================================================
``VDD``     always-on: the top's logic, the 32 band macros, the clamps, the channels
            and the control port
``VDD_SW``  array rail: the eight tiles and nothing else, switched by the board
            regulator (the block holds no power switch)
``VSS``     ground of both domains
==========  =========================================================================

``upf/asm_top.upf`` describes the domains (``PD_TOP`` on ``VDD``, ``PD_TILES`` with ``u_tile0`` to
``u_tile7`` on ``VDD_SW``), the two supply states ``ARRAY_ON`` and ``ARRAY_OFF``, and the clamps as
isolation with clamp value 0 on the parent side. The library has no isolation cell, so the clamps
are AND gates written in the RTL (``asm_clamp``) and no cell is inserted from the UPF. While the
rail is down, the tile outputs are clamped to 0, their idle value, and the top drives the tile
inputs to 0. ``upf/asm_tile.upf`` gives the tile as one domain on ``VDD_SW``.

.. figure-source: build/top/final.def PINS (scripts/pin_map.py)

.. include:: integration_supply_pins.rst

The supply pins are the M9 straps of the mesh. Straps right of the notch run the full height of the
box, and those above it start 1 um above the notch's top edge. ``VDD_SW`` straps lie over the two
tile columns only.

Bump map
~~~~~~~~

.. figure-source: flow/top/bumps.csv

The bumps sit on the package's 50 um grid over the L, 40 sites in all, with 16 um pads.
``flow/top/bumps.csv`` is the map: bump name, net, pad centre in the block's coordinates, whether
the site lies over a tile or over the always-on area, and the number of feed points on the M9 straps
of its net under the pad. ``VDD`` has 16 bumps, ``VDD_SW`` 6 and ``VSS`` 18. Sign-off fed the mesh
at three points along each strap of the bump's net under its pad, so the package must connect each
bump across its whole pad.

.. figure:: images/asm_bumps.png
   :width: 90%

   The 40 bump sites of ``flow/top/bumps.csv`` over the L, drawn by ``scripts/bump_picture.py``.

``scripts/bump_map.py`` placed the sites with a model of the M8 and M9 mesh (doc/plan.rst, IR drop
and bumps), and the sign-off run's static drop decides. ``python3 scripts/bump_picture.py`` redraws
the picture from the map and the outline of ``build/top/final.def``.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. figure-source: build/top/signoff_run/report.json:figures.power_mw, figures.macro_power_mw; build/tile/signoff_run/report.json:figures.power_mw; flow/top/bumps.csv header

The bench's workload run (all 16 lanes on unrelated read and reference pairs) takes 117.6 mW at
TT. Of that, 35.5 mW is on ``VDD_SW`` (eight tiles at 4.44 mW) and 82.1 mW on ``VDD``, which
includes the 32 macros at 1.63 mW each (the 1.5 mW that the specification takes for a macro and the
view's leakage). ``VSS`` carries the sum. The macro figures are estimates (see Open and estimated).

The specification allows 3% of static drop on each rail at 1.25 times the peak power, which is 2.4%
at the peak workload, since the static drop grows with the current. We give 0.6% to the tile's
grid and 1.8% to the top, from the bumps to the tile's pins. Both levels count their drop in
percent of 0.7 V, the TT supply at which the power is taken.

.. figure-source: build/tile/signoff_run/report.json:checks.ir.items drop/VDD_SW, drop/VSS; build/top/signoff_run/report.json:checks.ir.items drop/VDD, drop/VDD_SW, drop/VSS

==========  ===========  ===========  ===========  ===============  =====
Rail        Tile (9g)    Top (9h)     Sum at peak  Sum at 1.25 x    Limit
                                                   peak
==========  ===========  ===========  ===========  ===============  =====
``VDD``     none         1.15%        1.15%        1.44%            3%
``VDD_SW``  0.22%        1.24%        1.45%        1.82%            3%
``VSS``     0.23%        1.59%        1.81%        2.27%            3%
Budget      0.6%         1.8%         2.4%         3%
==========  ===========  ===========  ===========  ===============  =====

The worst points of run 9h are a macro's supply pin in the left strip on ``VDD`` (8.05 mV), ``u_tile1``
on ``VDD_SW`` (8.65 mV) and ``u_tile3`` on ``VSS`` (11.1 mV). The drop from the package to the bumps
is the chip's and is not in these figures.

Rail handshake
--------------

========  ====  ==================================================================================
Port      Dir   Function
========  ====  ==================================================================================
rail_req  out   array rail request, from a ``clk`` register
rail_ack  in    array rail good, asynchronous, through a two-flop synchroniser on ``clk``
========  ====  ==================================================================================

The handshake is four-phase. The block raises ``rail_req``, the power manager raises ``rail_ack``
once ``VDD_SW`` is good, the block drops ``rail_req``, and the power manager drops ``rail_ack`` once
the rail is off. The power manager must answer each change of ``rail_req`` within 900 ns.

``rail_req`` stays low for at least RAIL_HOLDOFF cycles after ``rst_n`` and after every fall of
``rail_req`` (a withdrawn request, a power-down or a rail loss), counted from the fall, and then
until the synchronised ``rail_ack`` is low. RAIL_HOLDOFF resets to 1024 cycles (963 ns at 941 ps),
which covers the 900 ns response, so a late acknowledge of a withdrawn request is never taken as
power-good. A power manager that needs longer must have RAIL_HOLDOFF (16 bits, at most 65,535
cycles) written to the larger value before ARRAY_ON is set. An acknowledge that rises while
``rail_req`` is low is ignored.

In normal operation software drives the rail through the registers of ``doc/interface.rst``.

* Software powers the array up by writing 1 to CTRL.ARRAY_ON. Once ``rail_ack`` is seen high, the
  tiles are clocked in reset with the clamps closed for POWER_CYCLES cycles (16 after reset), then
  the clamps open, the tile reset is released and the read link opens. ``fetch_ready`` rises no
  earlier than POWER_CYCLES + 2 cycles after ``rail_ack`` rises at the pin.
* Writing 0 to CTRL.ARRAY_ON powers it down. The read link closes, and once the array is idle the
  clamps close, the tiles are held in reset with their clock stopped, and ``rail_req`` falls. A job
  that arrives while the link closes runs first, and power-down is tried again when the array is
  idle.

An acknowledge that falls while ``rail_req`` is high (in TILE_RST, ON, DRAIN, or DOWN before it lowers
``rail_req``) is a rail loss.

* The clamps close at the fall, through gates from the pin. The input forcing and the link close
  within 3 cycles.
* RAIL_ERROR sets and ARRAY_ON clears.
* The tiles and the always-on side of the array are reset, and each open job that has no summary
  yet ends with an ABORTED summary, with the credits of the beats held in the array returned.
* Records already whole in the output buffer are still sent.
* The array powers up again only after RAIL_ERROR is cleared (STATUS_CLEAR[4]) and ARRAY_ON is
  written 1.

Since release 1.1 no unknown value from the falling tiles reaches a block output or outlives the
array reset, and every context's credits come back without a reset of the block or the feeder. The
clamps close from the pin, and the slices delay the tiles' credits and busy flags by three register
stages, so that a value caught in transit at the closing edge never reaches the read link's credits
(``doc/interface.rst``, Tile outputs across a rail loss). This handling takes the tile outputs as
good until ``rail_ack`` falls at the pin, and it asks the following of the power manager.

* ``rail_ack`` comes from a register and does not glitch.
* Each level of ``rail_ack`` lasts at least three ``clk`` cycles.
* Once ``rail_ack`` falls while ``rail_req`` is high, it stays low until ``rail_req`` falls.
* ``rail_ack`` falls before ``VDD_SW`` leaves its operating range.

Release 1.0 lacks this ECO. Its four-state rail-loss run shows unknown credits at
``fetch_credit_valid`` (runs/011-rail-loss-eco.rst), and a chip built with it must recover from a rail
loss with ``rst_n`` of the block and the feeder together.

``scan_mode`` forces ``rail_req`` high and the clamps open, so the rail must be up before
``scan_mode`` is set.

Clocks
------

.. figure-source: build/top/signoff_run/report.json:figures.clock_arrival_clk_func_SS_ns, clock_arrival_clk_axi_func_SS_ns, clock_arrival_clk_func_TT_ns, clock_arrival_clk_axi_func_TT_ns, clock_arrival_clk_func_FF_ns, clock_arrival_clk_axi_func_FF_ns; checks.clocks.items port_skew/func/SS/clk, port_skew/func/SS/clk_axi

=========  ==========  ====================================  =======  =======  =======  ==========
Clock      Period      Source                                SS ps    TT ps    FF ps    Port skew
=========  ==========  ====================================  =======  =======  =======  ==========
clk        941 ps      chip clock                            624.6    449.4    348.7    25.0 ps
clk_axi    1,882 ps    ``clk`` divided by two outside the    624.2    426.8    312.8    1.0 ps
                       block, rising edges aligned
=========  ==========  ====================================  =======  =======  =======  ==========

The SS, TT and FF columns give the mean clock arrival at the port registers, measured from the clock
pin, in the sign-off run of release 1.3's top (run 18l). "Port skew" is the largest distance of one
of those registers from the mean, at SS. The sign-off constraints define both clocks at their pins
with no source latency, and the Liberty models of the top carry the insertion delay in their arcs.

The paths between ``clk`` and ``clk_axi`` are timed as synchronous, with rising edges aligned at the
two pins. No report of the block shows a skew between the two pins, so the chip's clock tree must
hold it within the margin of these paths.

.. figure-source: build/top/signoff_run/timing/func/{SS,TT,FF}/sta.tsv (slack rows whose start and end registers are clocked by different clocks, by the sink rows)

=========================  ========  ==========  ==========  ==========================================
Crossing                   Check     Worst       Corner      Path
=========================  ========  ==========  ==========  ==========================================
``clk_axi`` to ``clk``     setup     +41.9 ps    SS          ``u_axi.wr_addr[6]`` to ``u_regs.cycles_q[5]``
``clk`` to ``clk_axi``     hold      +47.9 ps    SS          ``u_regs.wr_done_toggle`` to
                                                             ``u_axi.wr_done_seen``
``clk_axi`` to ``clk``     hold      +53.6 ps    FF          ``u_axi.wr_data[2]`` to ``u_regs.holdoff_q[2]``
``clk`` to ``clk_axi``     setup     +296.5 ps   SS          ``u_regs.rd_done_toggle`` to ``u_axi.r_valid``
=========================  ========  ==========  ==========  ==========================================

A ``clk_axi`` that arrives late at its pin takes its delay from the first two rows, an early one from
the last two, each at its worst corner. ``clk_axi`` may therefore arrive at its pin at most 41 ps
after ``clk`` and at most 53 ps before it.

Each tile's clock passes a clock gate in its slice, which the power sequencer closes while the array
is down.

Resets and the first access
---------------------------

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are active low, asserted
asynchronously at the pin, and synchronised in their own domain by two flops. All logic resets
synchronously, so a reset acts from the second clock edge after the pin falls and ends on the second
edge after it rises. A reset must be held for at least 4 cycles of its clock with that clock
running. Valid and ready outputs and ``rail_req`` reach their reset values within 3 cycles of the
pin falling. No port takes a transfer while the logic behind it is in reset.

===================  ==========================================================================
Reset                First access after it
===================  ==========================================================================
``rst_n`` alone      An AXI access offered in the first cycle after the reset is taken once the
                     AXI side sees the core out of reset, and completes normally. An access
                     taken before the AXI side saw the reset and not yet answered gets SLVERR.
                     The read link stays closed (``fetch_ready`` low) until software has set
                     ARRAY_ON and the rail is up, at least RAIL_HOLDOFF cycles later, and the
                     feeder, reset by the same ``rst_n``, starts with full credits. The result
                     link is idle.
``rst_axi_n`` alone  An access offered in the first cycle after the reset waits until the engine
                     is out of reset and completes normally. An access in flight during the
                     reset gets no response. The core, the links, the jobs and the rail are not
                     disturbed.
both                 Both of the above.
===================  ==========================================================================

The bench checks each reset alone in mid-traffic with an access in the first cycle after it
(``reset_core`` and ``reset_axi`` in ``tb/README.rst``).

Port timing
-----------

All budgets count from the mean clock arrival at the block's port registers, as above, with
30 ps of setup and 8 ps of hold uncertainty and 5% OCV (10% on the macros' arcs). Each input is
driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 10 fF.

==========================  =========  =====================  ===================  ===============
Ports                       Clock      func, array_off        shift                Source
==========================  =========  =====================  ===================  ===============
``fetch_*``                 clk        425 ps in and out      4,000 ps in and out  specification
``edit_*``                  clk        375 ps in and out      4,000 ps in and out  specification
``axi_*``                   clk_axi    940 ps in and out      4,000 ps in and out  specification
``rail_req``                clk        470.5 ps out           4,000 ps out         half a period
``rail_ack``                none       941 ps from the pin    10,000 ps from the   synchroniser
                                       to the first           pin
                                       synchroniser stage
``rst_n``                   none       941 ps from the pin    10,000 ps            synchroniser
``rst_axi_n``               none       1,882 ps from the pin  10,000 ps            synchroniser
``scan_in``, ``scan_out``   clk, and   376.4 ps (no data)     4,000 ps in and out  40% of the
                            clk_axi                                                period
                            (bit 19)
==========================  =========  =====================  ===================  ===============

Minimum delays are 0 on all ports. The three asynchronous inputs carry no hold check. In the
functional modes the scan inputs carry no data and their paths are cut, and each ``scan_out`` bit
passes an AND with ``scan_mode``, which holds it at 0. ``constraints/asm_top.sdc`` gives these
budgets, and the ``[[timing.port]]`` entries of ``signoff/asm_top.toml`` and its limits hold
sign-off to them.

.. figure-source: build/top/signoff_run/timing/func/SS/sta.tsv, timing/func/FF/sta.tsv (slack rows whose start or end is a port)

Worst slack at the ports in run 18l, mode func (array_off gives the same figures but for ``rail_ack``,
whose path through the clamps array_off does not time: +689.1 ps there, to its synchroniser):

===================  =============  ===========  ====================================================
Ports                Setup, SS      Hold, FF     Worst setup path
===================  =============  ===========  ====================================================
read link inputs     +24.0 ps       +22.1 ps     ``fetch_valid`` to ``u_link_in.rx_data[31]``
read link outputs    +118.5 ps      +88.8 ps     ``u_link_in.fetch_credit_ctx[4]`` to its pin
result link inputs   +40.2 ps       +46.1 ps     ``edit_ready`` to ``u_edit_out.edit_data[5]``
result link outputs  +217.5 ps      +89.8 ps     ``u_edit_out.edit_data[6]`` to its pin
AXI inputs           +469.1 ps      +10.2 ps     ``axi_arvalid`` to ``u_axi.ar_addr[6]``
AXI outputs          +583.2 ps      +54.5 ps     ``u_axi_reset_sync.out`` to ``axi_awready``
``rail_req``         +213.8 ps      +82.8 ps     ``u_power_seq.rail_req_q`` to its pin
``rail_ack``         +158.9 ps      none         to ``u_slice0.g_lane[0].pend_info[24]``, through the
                                                 clamps
===================  =============  ===========  ====================================================

The read link's inputs have the least margin, so a chip-level path that overruns its 425 ps by more
than about 24 ps, or a result-link path that overruns its 375 ps by more than about 40 ps, will fail
in the block.

Scan
----

.. figure-source: build/checks/scan_top/chains.json

=========  ============  =======================  ==========  ====================================
Chains     Port bits     Flops (1.0, 1.1)         Inverting   Domain
                                                  (1.0, 1.1)
=========  ============  =======================  ==========  ====================================
0 to 15    bits 0-15     2,967, 2,967             yes, yes    tile t holds chains 2t and 2t+1, on
                                                              ``VDD_SW``, through the clamps
16         bit 16        3,993, 4,073             yes, yes    core (``clk``)
17         bit 17        3,993, 4,074             yes, no     core (``clk``)
18         bit 18        3,994, 4,074             no, no      core (``clk``)
19         bit 19        133, 133                 yes, yes    AXI engine (``clk_axi``)
=========  ============  =======================  ==========  ====================================

An inverting chain delivers the complement of the bit shifted in. The longest chain takes 3,994
shift cycles in release 1.0 and 4,074 in release 1.1, about 41 us at 100 MHz. The ECO's 241 new
registers join the core chains, and its stage moves runs of registers between neighbouring core
chains to keep them within one flop of each other; chain 17 changes its polarity, so a tester
program of release 1.0 does not fit release 1.1. No chain crosses a power or clock domain, or ends on
the first stage of a synchroniser.

* ``scan_en`` high selects the scan input of the flops and opens the clock gates. It is 0 in
  functional mode.
* ``scan_mode`` high enables the ``scan_out`` ports, forces ``rail_req`` high and opens the clamps and
  the input forcing. It is 0 in functional mode, and the rail must be up before it is set.
* In shift both clocks run at 100 MHz, and the tester drives and samples the ports at 40% of the
  10 ns period.

.. figure-source: build/checks/scan_top/sim.log

``make scan-shift-top`` shifts a pattern through each chain of the final netlists with ``scan_en``,
``scan_mode``, both resets and ``rail_ack`` held high. On the netlists of run 9h (release 1.0) and
on the ECO'd top's (release 1.1) all 20 chains passed, with no mismatch and no unknown bit, and on
the top of release 1.2 (``CHECK_TOP=build/top``, the default) too (run 15j's build).

Power-sequence simulation
-------------------------

The block shows two results on its final netlist in a four-state simulation, with the tile outputs
unknown while the rail is down. Nothing unknown reaches a top register or output, and a job run after
power-up matches the reference model. A third run checks that no control output is unknown after
reset.

================================  ==============================================================
Target                            Run
================================  ==============================================================
``make power-sim``                The bench's ``power`` case on the top netlist, with each
                                  ``u_tile*`` replaced by a shell around the tile netlist.
                                  Passes on ``BENCH PASS`` with no finding.
``make power-sim-open-clamps``    The same run on a copy of the top netlist whose clamp register
                                  (``u_power_seq.clamp_q``) never closes. Passes only if that
                                  run fails, which shows that the check sees an open clamp.
``make xcheck``                   ``xcheck-rtl`` and ``xcheck-netlist``. The RTL and the
                                  netlists start with all registers unknown, both domains are
                                  reset for 16 cycles, ID is read and the array is powered up
                                  and down. Passes when none of the 30 control outputs is
                                  unknown from the tenth cycle of the reset on.
================================  ==============================================================

The power runs take these conditions.

* The netlists are ``build/top/final.v`` and ``build/tile/final.v``, or those that
  ``SIM_TOP_NETLIST`` and ``SIM_TILE_NETLIST`` name. Each run records the path, date and checksum of
  both in ``netlists.txt``.
* The simulator runs the kit's cell models in four states, without timing, at a 941 ps clock.
* The top's registers start from random values and the macro contents from 0, so an unknown value
  in the top can only come from the tiles.
* While ``rail_req`` and ``rail_ack`` are not both high, the shell drives the tile outputs unknown
  and clocks the tile netlist with unknown inputs, so that all 5,934 tile registers are unknown
  when the rail returns.
* The power manager model answers each edge after a few ns, or after 500 to 600 ns in its slow
  setting, and also acknowledges a withdrawn request late.

The runs assert the following.

* From the fifth cycle after both resets, at each ``clk`` edge, no top register (12,113), no
  functional output (117 bits) and no ``scan_out`` bit is unknown, through later resets,
  power-downs and power-ups.
* Each record on the result link matches the model (``tests/cases/power.expect.hex``), the jobs
  run after each power-up included.
* The run had at least 2 power-ups, 1 power-down, 100 cycles with the rail off and 1,000 checked
  cycles, and at least one tile register was unknown at each power-up (``scripts/power_sim.py
  judge``).
* In ``xcheck``, no control output is unknown after reset.

The ``power`` case covers power-down in mid-traffic and withdrawn, a request withdrawn before its
acknowledge, power-down asked for during power-up, core resets while on, during power-up and during
power-down with the slow power manager, and power-down requested at 12 offsets around a job's
arrival. Its results are in ``build/sims/power/sim.log``, and ``runs/power_sim_2.rst`` records the
last run.

.. figure-source: build/sims/power/sim.log (POWER SIM SUMMARY), build/sims/power/netlists.txt

On the final netlists of run 9h (top ``final.v`` of 2026-12-23 06:20 UTC) the run passed: 30,737
checked cycles, 18 power-ups and 17 power-downs, no unknown register, output or scan bit, and all
records matched the model. ``xcheck`` passed on the RTL and on the netlists.

Spare cells
-----------

Each level carries groups of 16 spare cells of the LVT threshold, for fixes in the metal layers
alone: two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an
``AOI22x1``, an ``OAI22x1``, an ``AO22x1`` as a multiplexer, an ``SDFHx1``, a ``DFFASRHQNx1`` and one
``TIEHIx1`` and ``TIELOx1``. Every input is tied low through the group's ``TIELOx1`` (the flop's clock
too), except the set and reset of the ``DFFASRHQNx1``, which the ``TIEHIx1`` holds inactive. Outputs
are open, and every spare and tie net is dont-touch. A tile's spares are on ``VDD_SW`` and lose their
state with the array rail, the top's are on ``VDD``.

A tile has 14 groups: one at each lane's level logic (``level0``, ``level1``) and 12 over the logic.
The top has 50: one at the power sequencer (``sequencer``), one at the register that drives the
clamps' enable (``clamp``), one at the control port (``control``) and 47 over its own logic. To use a
spare, its inputs are taken off the tie net in metal and wired to the fix. A register made from the
``SDFHx1`` can join a chain through its scan input and enable; one made from the ``DFFASRHQNx1``
cannot, since the kit has no scan flop with set and reset. The tables below give each level's
spares by kind and region and each group's extent.

.. include:: integration_spares.rst

Band macro
----------

The 32 band macros are ``fakeregfile_128x64``, 128 words of 64 bits with one read and one write
port, both clocked from ``clk``. The traceback engine relies on one behaviour that the macro's
timing view does not state. After an insertion the engine keeps its position, holds the read
enable low and decides the next step from the word that the previous read left on the outputs, so
``rdata_out`` must hold while ``ren_in`` is low. A macro that replaces this one must keep that
behaviour.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/asm_top`` and
``build/handoff/asm_tile``:

==========================  ==================================================================
View                        Contents
==========================  ==================================================================
GDS                         the routed layout merged with the kit's cells and, at the top, the
                            tile's GDS. The band macro ships no layout and stays an empty cell.
LEF                         the top as an L-shaped abstract with the notch free, pins as in the
                            tables here, supply pins on M9. The tile's abstract blocks the
                            layers it uses over the whole tile, with pins on M4 and M6 and supply
                            straps on M6.
Liberty                     timing models at SS, TT and FF, each written in a separate session
                            in the functional mode, from constraints without the driving cell
Netlist                     Verilog with the physical cells (fill and tap cells) and without
                            them, for simulation and timing
SPEF                        parasitics for each RC corner
SDC                         constraints for each sign-off mode: func, array_off and shift at
                            the top, func and shift at the tile
UPF                         ``upf/asm_top.upf`` and ``upf/asm_tile.upf``
==========================  ==================================================================

The release build made both folders, and ``make handoff-check`` opened each view once with its
reader: KLayout for the GDS, OpenROAD for LEF, Liberty, netlists, SPEF and SDC, and the layout tool
that reads the power intent at every stage for the UPF (OpenROAD's own reader refuses its supply
states). The check also reads the top's abstract into a small floorplan with stand-ins of the
candidate-fetch block in the notch and of neighbours beside the east and north edges, finds the
stand-ins clear of the outline and of the obstructions on every layer, and routes a stub from each
of the 366 signal pins to the stand-in it faces with no violation. The tile's abstract is checked
the same way against a stand-in beside its bus edge (491 pins). Each folder's README.rst lists its
files and what made them.

The L is given on the ``OVERLAP`` layer, which the kit's technology LEF leaves commented out: a
reader must define that layer, or it drops the outline boxes (with one warning) and keeps the
obstructions. Each pin has a slot in the obstructions from the pin to its edge, 0.072 um wider
than the pin on each side, since the router treats obstructions as wide metal.

Open and estimated
------------------

.. figure-source: build/top/signoff_run/report.json:figures.wire_capacitance_SS_pf, figures.wire_capacitance_FF_pf

Estimates:

* The band macro (``fakeregfile_128x64``) has a typical Liberty view only. Its arcs carry a 10%
  derate at all corners, and each timing figure of a path through a macro, the Liberty models of
  the top included, is an estimate.
* The macro's power is the 1.5 mW that the specification takes plus the view's leakage, so the
  power and IR figures are estimates. The activity comes from a run without cell delays, so glitch
  power is left out.
* ASAP7 gives one set of RC rules, so the slow and fast SPEF carry the same parasitics (133.3 pF of
  wire capacitance at the top).

.. figure-source: build/top/signoff_run/report.json:checks.drc.notes, figures.drc_stock_markers

Open:

* DRC and LVS are those of sign-off on ASAP7. Its deck ran on 271 of the top's 1,353 windows, and
  209,141 markers lie in 14 rules that stock blocks also break. LVS traced the metal to the cells'
  pins and extracted no device. The macros are black boxes, and the kit has no antenna rules.
* The top of releases 1.0 and 1.1 carries 10,247 hold buffers, about twice the plan's budget
  (runs/009-hold-buffers.rst); release 1.2's carries 2,914, within it (runs/014-release-1.2.rst).

Pin map by bus
--------------

.. figure-source: build/top/final.def PINS (scripts/pin_map.py)

.. include:: integration_pins.rst
