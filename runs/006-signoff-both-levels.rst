Whole sign-off at both levels
=============================

Both levels were rebuilt from their RTL to GDS and hand-off views, and ``signoff run`` ran whole on
each, tile first. The tile is signed off. The top is routed with no router marker and its whole run
ends FAIL on two checks: the synthesised cell count (size) and the static drop on VDD and VSS (ir).
Every other check of the top passes, slack included, in func, array_off and shift at SS, TT and FF.

The layout flow runs in minutes here at 8 threads: the tile to GDS and views in about 2, the top
from floorplan to GDS, views and picture in about 6. A whole sign-off run took 10 minutes for the tile
and 40 for the top (``-j 6`` to ``-j 10``, 17 to 19 GB).

Tile
----

The tile's layout is the one of runs 4a and 4b, rebuilt unchanged (setup +30.2 ps and hold +15.2 ps at
the flow's own extraction, no router marker). Its whole run on the RTL of ddfa836:

.. code-block:: text

   SIGNOFF PASS asm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

==============================  =============================  ===================================
Figure                          Value                          Note
==============================  =============================  ===================================
die                             103.356 x 55.08 um (5,692.8)   56% starting utilisation
placed cells, utilisation       22,346, 71.3% of the core
setup, hold                     +36.7 ps (SS), +14.9 ps (FF)   func and shift
clock latency, skew             271.6 ps, 9.5 ps               port registers 5.1 ps apart
static drop                     0.23%                          limit 0.6%
power                           4.44 mW                        workload run
mutants                         90% all, 75% control           limits 85% and 70%
coverage                        100% lines, 98.7% branches
==============================  =============================  ===================================

Two of the tile's items had failed before: the netlist simulations (its assertions fired from random
starts before reset, see below) and a pending row for the mutants that named an older draw (80%); the
mutants check now gives 27 of 30.

Top layout
----------

The third layout of the top changed only what the second (runs/005-top-back-end-2.rst) left:

* the scan pins stand clear of the M5 and M6 straps, whose geometry the grid and pin scripts now read
  from one file (flow/top/straps.tcl), and every pin is checked against them;
* the die is one pin grid (0.192 um) taller, so that the lowest macros of both columns stand above the
  die's bottom and the notch's top edge: the first pin of a macro lies 48 nm above its lower edge, and
  the router marked the wire on it against the area outside the die. A routing blockage along the notch
  was tried first and made the same places into shorts.

Detailed route then left no marker, and extraction and the ECO stage ran. The sign-off runs below
then called for more changes, each a new layout from the floorplan on (the last is commit 920ff13):

======================  ========  =======  =======  ========  ============  =======  ==========  ==============
Stage (920ff13)         WNS ps    TNS ps   Hold ps  Overflow  Hold buffers  Markers  Area um2    Insertion ps
======================  ========  =======  =======  ========  ============  =======  ==========  ==============
placed                  +2.9      0        +34.2    n/a       n/a           n/a      10,984      n/a
clock tree              +3.5      0        +10.1    n/a       5,210         n/a      11,471      594 to 630
global route            -53.7     -758     +10.1    5         10,229        n/a      12,299      630 to 697
detailed route          -89.8     -828     +9.2     n/a       10,229        0        12,299      565 to 619
ECO                     -6.6      -6.6     +10.2    n/a       10,229        0        12,299      565 to 619
======================  ========  =======  =======  ========  ============  =======  ==========  ==============

The flow's slack is its own, with ``scan_en`` and ``scan_mode`` free; its worst path after the ECO
(``u_power_seq.force_q`` to ``u_tile0/scan_en``, -6.6 ps) is held constant in every sign-off mode. The
ECO stage resized 19 cells for setup (7 of them to another threshold) and 3 for hold on the routed
database, kept one round of two, and left no marker.
The layout of the run before (a081871) reached +13.4 ps after the ECO from the same scripts, since the
four new port buffers moved the placement.

Top sign-off runs
-----------------

The first whole run (layout of 21c00b7) failed nine checks. Each fix below went into the next layout
or configuration:

==========================================  ================================================  ===========
First run's failure                         Fix                                               Commit
==========================================  ================================================  ===========
gatesim 0 of 20: tile and slice assertions  assertions armed by the first reset, simulation   2c76287,
fire from random starts before reset        only                                              ddfa836
lvs, drc: the tiles empty in the top's GDS  absolute view paths in the merge, and an empty    de2966a
(their LEF was not found from the DEF's     cell fails it
folder)
structure: scan_out[16..19] with two        the tied-off port's buffer goes with its tie      73b75dc
drivers; 22 unread control port bits        the bits are listed with the register map's       07b1dd5
                                            reason
electrical: rst_n meets its synchroniser    the port buffers of asynchronous inputs are       73b75dc
                                            kept through repair
crossings: the two resets and scan_in       listed; the core reset, whose second stage has    07b1dd5,
into the tiles without an entry             13 copies, is taken on its reason                 138ebd5
ir: VDD 2.69%, VSS 2.84%, VDD_SW 1.83%      mesh 1.8 um at 9 um; bump grid nearer the         73b75dc,
against 1.8%                                corners                                           429a0d7
levels: the tile's run was older than the   tile run again
RTL
size: 58,869 cells against 51,000           none (open)
==========================================  ================================================  ===========

The next runs found what those fixes brought: a simulation-only block in ``asm_slice`` without
assertions (design), the core reset's replicated second stage (crossings), the scan output gates' nets
named after their ports (structure, equiv, rtl, the hand-off SPEF), the gates driving the ports without
a buffer (electrical), and the false path to the scan outputs, which the gates left matching no path
(exceptions). The third run gave the drop on the new mesh: VDD 2.47%, VSS 2.00%, VDD_SW within 1.8%.
The fourth, on the layout of 920ff13, failed only size, ir and exceptions (setup +6.6 ps, hold
+10.6 ps).

The last run, on the layout of 920ff13 with the constraints of b1b0f2c (the layout is the same,
rebuilt from those files):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 39 s
           fail cells: 58869 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  slack        54 of 54 items passed, 1186 s
   OPEN  ir           1 of 3 items passed, 1906 s
           fail drop/VDD: 2.5024 % (at most 1.8), 17.5 mV at clkbuf_ram_36 (322.38, 301.05)
           fail drop/VSS: 1.999 % (at most 1.8), 14 mV at clkbuf_ram_18 (322.38, 401.76)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN asm_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna,
   rebuilt, faults, record

======================  =========================================================================
Figure                  Value
======================  =========================================================================
setup, hold             +6.6 ps (func, SS), +10.6 ps (func, FF); array_off +19.7 ps setup
clock                   latency 572.1 ps, skew 44.2 ps, port registers 12.6 ps apart
placed cells, area      96,194 instances, 12,391 um2 of cells, 51.6% of the core by sign-off's count
power                   115.5 mW, 87.6 of it in the tiles and macros (workload run)
static drop             VDD 2.50%, VSS 2.00%, VDD_SW within 1.8%
======================  =========================================================================

The drop is largest along the macro strips at the right and left edges (17 mV on VDD at x = 300 to
325 um, y = 250 to 300 um, in the third run), where one column of sites alternates VDD and VSS, so
each rail has a bump every 100 um along a strip that holds 16 macros at 1.5 mW. The 50 um grid gives
the L 40 sites against about 70 bumps' worth of power at 4 mW a bump (flow/top/bumps.csv). The tiles'
region stays under 8 mV.

Own checks
----------

On the final netlists of both levels (``make signoff-own``, layout of 920ff13):

=================================  ==========================================================  ======
Check                              Result                                                      Pass
=================================  ==========================================================  ======
scan shift, tile                   2 chains, every bit through in order                        yes
scan shift, top                    20 chains (16 through the tiles), scan_mode high            yes
power sequence, four states        2 power-ups, 1 power-down, nothing unknown at a top flop    yes
                                   or output; jobs after power-up match the model
unknown values after reset         RTL and netlist, no control output unknown                  yes
flat timing                        setup +4.5 ps (SS), hold +10.5 ps (FF); sign-off's own +6.6      yes
                                   and +10.6 ps; see below
SLVT share                         tile 2.0%, top 7.3%, every copy counted 3.8%                yes
utilisation                        tile 71.3% of the core, top 29.6% of its rows
channels between tiles             9, each 11.928 um (limit 12)                                yes
clock at the tile boundary         see below
floorplan rules                    aspect 1.215 against 1.250 +- 0.03; pin band room after     no
                                   routing (4.6 um2 least, 12.6 wanted; 42.9 when placed)
=================================  ==========================================================  ======

Before the scan output gates, both four-state runs saw ``scan_out`` unknown after power-up, since
chains end on registers without reset (the first run of ``make signoff-own`` on this layout). Each
scan output now passes an AND with ``scan_mode`` ahead of its port buffer.

Flat timing (``make flat-timing``) links the top's final netlist with the tile's for all eight
instances, reads sign-off's SPEF of the top and the tile's for each instance, and times every mode.
The session counts 274,994 leaf cells and 308 drivers without parasitics, which were not examined:

==========  ======  =====  =========  =================  ==========
Mode        Corner  Check  Flat ps    Between registers  Sign-off's
==========  ======  =====  =========  =================  ==========
func        SS      setup  +4.5       +7.2               +6.6
func        FF      hold   +10.5      +10.6              +10.6
array_off   SS      setup  +11.8      +19.2              +19.7
array_off   FF      hold   +10.5      +10.6              +10.6
shift       SS      setup  +5,339     +9,078             +5,339
shift       FF      hold   +10.5      +10.6              +10.6
==========  ======  =====  =========  =================  ==========

The worst flat paths are port paths, whose budget reference moves with the tiles' registers in a flat
netlist; on the layout before (a081871) they missed by 3.8 ps while the paths between registers met.

Clock at the tile boundary (``make measure-clock``, late arrivals at SS): the tile's port registers
sit 288.8 to 297.8 ps after its clock pin (skew 9.0 ps). At the top the tile clock pins arrive at 303.9
to 364.5 ps; u_tile1 and u_tile3 carry one and two delay buffers from the tree stage's hold loop, and
the largest difference between a tile port register and a slice register beside it is 96.4 ps
(u_tile3). Sign-off's hold into and out of the tiles passes at FF.

Not run or left open
--------------------

* The cell count is over its limit and no change was made for it. The slices hold 11,784 of the top's
  13,913 registers.
* The drop on VDD and VSS is over 1.8%; the bump grid and the strips' current set it (above).
* The floorplan's aspect rule still names the first pass's outline; the die is 332.0 x 403.392 um.
