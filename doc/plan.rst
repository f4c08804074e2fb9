Enkianthus-ASM design plan
==========================

Enkianthus-ASM is the approximate-match array of the read-mapping chip, which carries 16 copies of
it. Each copy aligns reads against their candidate reference segments with a bit-parallel
edit-distance recurrence, keeps a band of the bit vectors in SRAM, and walks that band back to
produce edit operations. We build it in ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

Eight tiles of two lanes sit on the switched rail ``VDD_SW``. The top, its 32 band macros and the
control port stay on the always-on rail ``VDD``. Jobs arrive on a 128-bit read link, operations
leave on a 64-bit result link, and configuration sits behind AXI4-Lite. The ports, records,
registers and sequences are specified in ``doc/interface.rst``.

Trial synthesis set the window width to W = 48 (runs/001-trial-synthesis.rst). Any even W from 48 to
64 is legal and the RTL is written for all of them. A build sets W in ``rtl/common/asm_config_pkg.sv``,
which the top and the tile both read, and the bench runs every case at W = 64 as well
(``make window-64``, tb/README.rst). Figures below are given for W = 48 unless they are written in
W, and the plan's first figures at W = 64 are kept where they explain the choice.

Function
--------

A job is one read (up to 1023 bases) and its reference segment (up to 1023 bases). Each lane
holds the jobs of two contexts (pairs) and alternates windows between them, one reference base
per cycle, so one window takes W cycles.

* A window holds up to W read bases and up to W reference bases. The lane runs the recurrence at
  error levels 0 to 7 and sends, for each reference position, a 128-bit band word (16 bits of
  each level around the diagonal) to its two macros in the top.
* The lane's traceback engine waits for the last word, finds the lowest level that reaches the
  window start, and walks back one step per cycle. It emits one operation a step and stops once
  the window's target of read bases is committed.
* An ordinary window commits W-24 read bases (24 at W = 48). The next window of that pair starts
  at the committed read and reference positions. A read's last window holds at most W-17 bases
  and commits all of them.
* Each window sends a two-beat record of its operations, and each job ends with a one-beat
  summary.

Algorithm
---------

Window plan. For a pair at read offset a and reference offset b, with R = read_len - a read bases
left:

* R <= W-17: a last window with L = R read bases, target n = L and free read end F = 0;
* otherwise an ordinary window with L = min(W, R), target n = W-24 and F = K;
* M = min(W, ref_len - b) reference bases. M = 0 ends the job as REF_END.

L = min(W, R) matters for R from W-16 to W-1, where an ordinary window reaches the read's end.

Recurrence. Vectors have W bits, bit r standing for read position r of the window.
``sh(x)`` shifts x down by one and fills bit W-1 with 1. ``T`` has the bits r >= L set,
``init_d`` the bits r >= L-F-d, and ``PM_c`` the bits r < L where the read base is c. For
p = W-1 down to 0:

::

    R_d(p) = init_d                                               p >= M
    R_0(p) = (sh(R_0(p+1)) & PM_ref[p]) | T                       p < M
    R_d(p) = (sh(R_d(p+1)) & PM_ref[p]) | sh(R_{d-1}(p+1))
             | sh(R_{d-1}(p)) | R_{d-1}(p+1) | T                  p < M, d >= 1

``R_d(p)[r]`` is 1 when read bases r..L-1 align to reference bases from p on with at most d
edits. The reference end is free, and once the reference window is used up, the last F read
bases are free as well. The free read end keeps an indel near an ordinary window's end from being
paid twice, since the next window pays for it.

Band. Bit 16d + b of the word for position p is ``R_d(p)[p+b-8]``, where r < 0 reads 0 and
r >= W reads 1. Words are written for every p from 0 to W-1, positions past the reference end
included, at address {pair, p}. Levels 0 to 3 go to the low macro and levels 4 to 7 to the high
one.

Traceback. The start level d0 is the lowest d <= K with ``R_d(0)[0]`` set. If there is none the
window is unaligned, sends no record and ends its job. From cell (r, p, d) = (0, 0, d0), with
o = r - p, each step takes the first that applies:

1. r = n: stop. The read advance is r and the reference advance is p.
2. p >= M: an insertion if d > 0 and bit o+9 of level d-1 in word p is set, else stop.
3. d > 0 and bit o+8 of level d-1 in word p+1: substitution to (r+1, p+1, d-1).
4. d > 0 and bit o+9 of level d-1 in word p: insertion to (r+1, p, d-1).
5. d > 0 and bit o+7 of level d-1 in word p+1: deletion to (r, p+1, d-1).
6. Otherwise a match to (r+1, p+1, d).

The stored band holds no base comparison, so the engine takes an edit whenever level d-1 allows
one and infers a match only when none does. Because d0 is the minimum, level d-1 never reaches a
visited cell itself, so a substitution never falls on equal bases and an inferred match always
does. Among paths of equal cost the rule places edits as early as it can. The window's edits are
d0 minus the final level. While d > 0 at most six edits have been taken, so o stays between -6
and 6, every bit read lies inside the band, and no word beyond p = n+7 is read.

The rule in step 2 never stops short in practice. At p >= M a visited cell satisfies
r >= L-F-d, so an insertion is always allowed while d > 0, and d = 0 implies r >= L-F >= n. REF_END
therefore comes only from M = 0 at a window's start.

The reference model (``model/asm_model.py``) implements exactly this, vectors as integers of W
bits. Its self-test compares every band word with an independent edit-distance table of the same
definition, checks d0 against the table's minimum, and replays each window's operations against
the bases.

Units
-----

===========  =====================  ========================================================
Level        Unit                   Function
===========  =====================  ========================================================
tile         ``asm_tile``           two lanes, beat steering, output registers at the edge
tile         ``asm_lane``           window plan and control, pair ping-pong, stalls
tile         ``asm_seq_store``      read and reference buffers of both pairs, credit release
tile         ``asm_window_load``    W-base window out of a buffer, reversed
tile         ``asm_pattern``        pattern masks of both reads, next-base select
tile         ``asm_dc``             level update, 8 levels of W bits
tile         ``asm_band``           16-bit band of each level into the 128-bit word
top          ``asm_link_in``        read link receiver, job table, broadcast, credit queue,
                                    drain of ended jobs, ABORTED summaries
top          ``asm_slice``          one per tile: clamps, broadcast stage, band pipeline, the
                                    lanes' macros and traceback engines, record queue
top          ``asm_traceback``      one per lane, single-cycle walk through its two macros
top          ``asm_edit_out``       whole-record buffers and round robin onto the result link
top          ``asm_axi_lite``       AXI4-Lite engine in ``clk_axi``
top          ``asm_regs``           configuration, status and counters in ``clk``
top          ``asm_power_seq``      rail handshake, clamps, tile reset and tile clock enable
both         ``asm_ram``,           wrappers of the macro, the clock gate, the two-flop
             ``asm_clock_gate``,    synchroniser and the clamp gate
             ``asm_sync``,
             ``asm_clamp``
top          ``asm_reset_sync``     the core reset's synchroniser, its second stage built once
                                    for each group of loads
top          ``asm_skid``           full-rate register slice between a slice's lanes and the
                                    result link arbiter
both         ``asm_check_arm``      simulation only: arms the assertions at the first reset
===========  =====================  ========================================================

Pipeline and loops
------------------

Lane, per reference base:

1. The reference base selects the active pair's pattern mask into a W-bit register, one cycle
   ahead, so the select's fan-out across W bits stays out of the loop.
2. The level update reads that register and the eight vectors and writes the eight vectors. This
   is the first single-cycle loop. Each level needs the new value of the level below, so the
   chain is eight levels deep, about 18 gate levels (planned).
3. The band of each level is cut out and registered at the tile edge.
4. In the top the word passes its clamp into the slice's pipeline register.
5. The macros write it on the next edge, two cycles after it left the lane, within the four
   allowed.

Traceback, per step: both macros sample the read address, the word returns 218 ps later, the
engine selects the bits of levels d and d-1 at the band position, decides the step and presents
the next address before the next edge. This is the second single-cycle loop, and it runs through
the macro. After an insertion the engine keeps its position, holds the macros' read enable low and
decides the next step from the word that the previous read left on the outputs. The band macro
must therefore hold ``rdata_out`` while ``ren_in`` is low, and a macro that replaces it must do the
same. The macro's timing view does not state this behaviour.

Timing budget of the loops (setup, SS corner, planned):

==================================================  ===========
Item                                                ps
==================================================  ===========
period                                              941
setup uncertainty                                   -30
usable                                              911
level loop: nominal delay at the 5% derate          868
level loop: planned logic and wire                  about 850
traceback: macro clock to data, 218 ps + 10%        240
traceback: selection and decision, 250 ps + 5%      263
traceback: macro address setup, 50 ps + 10%         55
traceback: left for wire to two macros and skew     353
==================================================  ===========

The wire share of the traceback loop is why each engine sits in the logic column that its two
macros face, with the lane's macros and slice registers on one clock leaf.

Clocking and resets
-------------------

``clk`` runs the tiles and the top. Each tile gets its own gated clock from an ``asm_clock_gate``
in its slice, enabled by the power sequencer, and the tile's clock tree is its own. Tile ports
are therefore timed across two tree branches of one clock, and their budget (below) holds the
skew. ``clk_axi`` is ``clk`` divided by two outside the block, so paths between the two clocks
are timed. Each AXI access crosses as a toggle with held data in both directions, so none is lost
at the full AXI rate.

Clock gates with test enable cover each lane's level registers, the pattern loads, each
traceback engine and each tile as a whole. Resets are synchronised in their own domain and act
synchronously, because ASAP7 scan flops have no asynchronous reset. The tile reset comes from the
sequencer.

``rail_ack`` is asynchronous. It enters a two-stage synchroniser, which drives the sequencer, and
it also closes the output clamps through gates while the acknowledge is expected. That second path ends at every slice register behind a clamp. It is listed as a crossing
of its own kind: what those registers capture at the one edge that can meet the clamps in transit is
either kept from the job table by the status stages or read only after the register loads again. Its delay from the pin is bounded by one ``clk`` period, as the path to the synchroniser is.

Power domains and sequencing
----------------------------

``VDD_SW`` feeds the eight tile instances and nothing else. The top, the macros, the clamps, the
channels and the control port are on ``VDD``, and ``VSS`` is shared. The board regulator switches
``VDD_SW``, so the block has no power switch. The library has no isolation cells, so an
``asm_clamp`` AND gate on the always-on side forces each tile output to 0, its idle value, while
the clamps are on, and tile inputs are forced low while the rail is down. The UPF describes both
domains, their supply states and the clamps as isolation, and every flow stage reads it.

The sequencer leaves reset, or a rail error, in OFF with the clamps on, the tiles in reset and
their clock stopped. It raises ``rail_req`` only after a holdoff and with the synchronised
``rail_ack`` low, so a stale or late acknowledge is never taken as power-good. Power-up clocks
the tiles in reset before the clamps open and the link opens. Power-down closes the link, checks
for idle two cycles later and retries from ON if a job slipped in. An acknowledge that falls
unasked closes the clamps within three cycles, resets the always-on side of the array with the
tiles for three cycles, and closes every open job with an ABORTED summary. The clamps also close
straight from the pin when an expected acknowledge falls. Each slice delays the tiles' credits and
busy flags by three register stages, so that a value caught in transit as the clamps close reaches
the job table only while it ignores lane credits, and the array reset clears the traceback engines'
word registers too. Until DOWN lowers ``rail_req``, a falling acknowledge is a
rail loss. The states, their outputs, the edge by
edge account of a rail loss and every race are in ``doc/interface.rst``.

Floorplan
---------

The block is an L whose notch, a quarter of the bounding box at the lower left, holds the
candidate-fetch block. The diagram shows the plan's first dimensions; the sizes derived after trial synthesis are under Area below.

::

    y=403 +------+--------+--+--------+------+
          |  S1  | T1 MY  |  |   T2   |  S2  |
          |  S3  | T3 MY  |  |   T4   |  S4  |
          |  S5  | T5 MY  |  |   T6   |  S6  |
    y=202 +--fetch_ pins--+--+--------+------+
          |               |  |   T7   |  S7  |
          |     notch     |  |   T8   |  S8  |
          |               |edit_  shared     |  axi_, rail_ on the right edge
    y=0   +---------------+------------------+
         x=0            x=146              x=292

* T1 to T8 are ``u_tile0`` to ``u_tile7``. T1, T3 and T5 are mirrored (MY), so every tile's bus
  edge faces its always-on strip.
* A strip holds, from the tile outward, an edge column against the tile's bus edge (clamps, band
  registers, broadcast stage), a column of two stacked macros, the traceback column and a second
  column of two macros at the die edge. Both macro columns face the traceback column, so no
  macro's pins face a tile, and the edge column's wires reach the far column over the near
  macros on M6.
* The read link pins sit on the notch's top edge at S5, the result link pins on the notch's right
  edge at the shared region, which also holds the record arbiter, the AXI engine, the registers
  and the power sequencer. AXI4-Lite and the rail handshake sit on the far right edge.
* The broadcast runs up the left strips, along the top edge and down the right strips, one
  register stage per slice. Records, credits and job ends run back to the shared region.
* Channels between tiles are 12 um. The notch holds no cells, wires or grid.
* East-west wires cross a tile column only in the row channels, on M2, M4 and M6, because the tiles
  block M1 to M6 and M7 runs north-south. From release 1.3 a soft blockage keeps global placement out
  of every channel between tiles, so that their tracks are left to the wires that pass through.
  Without it the read link's logic filled the channel below T6 at the inner corner, and 62 to 241
  gcells there stayed over capacity after the global-routing repair (runs/015).

Test
----

Full scan covers both domains. There are 20 chains: two per tile (16), which pass the clamps to
the block ports, three core chains and one AXI chain at the top. No chain crosses a power or
clock domain or ends on the first stage of a synchroniser, and the chains are balanced in length.
In shift, ``scan_en`` and ``scan_mode`` are held by case analysis and both clocks run at 10 ns.
``scan_mode`` forces ``rail_req`` high and the clamps open, so the array must be up before it is
set. Timing modes are ``func``, ``array_off`` (only the clamp and forcing enables held, the tile
clock gate left free) and ``shift``.

Modes in the flow. From the clock tree on, each layout stage reads ``func`` at SS and FF and
``shift`` at FF in one session, with three scenes. Setup is repaired in ``func``, and hold in both,
so the scan paths get their hold repair at the shift clock and with the shift budgets. ``scan_en``
and ``scan_mode`` are held by case analysis in both modes, so their buffer trees come from the
design rules alone (load, slew and fanout). Stages before the tree read ``func`` alone, and
``array_off`` is left to sign-off, since it only holds two enables of ``func``. Synthesis and the
tile's timing views read the constraints without a mode, with the straps free, so that synthesis
keeps every test path and the views keep the checks of ``scan_en``. Up to release 1.2 the layout
flow read that view too, and its global-routing repair chased paths from the straps at the 941 ps
period that no mode times (runs/015).

Spare cells
-----------

Both levels carry spare cells from release 1.3 on, so that a later fix can be made in the metal
layers alone. A spare group holds 16 cells of the primary threshold (LVT):

===============================  =====  =========================================
Cell                             Count  Use
===============================  =====  =========================================
``INVx2``                        2      inversion, the select of the multiplexer
``BUFx2``                        1      a buffer or a short delay
``NAND2x1``, ``NOR2x1``          2, 2   any small function
``AOI21x1``, ``OAI21x1``         1, 1   an enable or a clear in front of a register
``AOI22x1``, ``OAI22x1``         1, 1   two-way selection with inversion
``AO22x1``                       1      the multiplexer (the kit has no multiplexer cell)
``SDFHx1``                       1      a register, which can join a scan chain
``DFFASRHQNx1``                  1      a register with asynchronous set and reset
``TIELOx1``, ``TIEHIx1``         1, 1   the group's ties
===============================  =====  =========================================

A group covers 2.03 um2 and leaks about 9 nW at TT. We give each level about 1% of its cells:
release 1.2 has 22,346 cells in a tile and 80,567 in the top, so a tile gets 14 groups (224 cells,
28.4 um2) and the top 50 (800 cells, 101.3 um2). The kit has no scan flop with asynchronous set
and reset, so a register made from the ``DFFASRHQNx1`` stays off the chains and needs a written
exemption.

Every input of a spare is tied low through its group's ``TIELOx1``, except the set and reset of
``DFFASRHQNx1``, which are active low and tied high through the ``TIEHIx1``. Outputs are left open.
The spares and the tie nets are marked dont-touch when they are made, after global placement,
except the two flops, which the tree builder would refuse; they are marked once the tree is built.
A spare flop's clock is tied low, so it is in no chain and is not seen by the shift run. The checks
that expect every flop on a chain, the clock check of each stage and the four-state runs that watch
every register leave out a flop named ``spare_*`` only while its outputs are open. Once a change
uses a spare, it is held to the rules of any other cell.

Groups are placed by the scripts, not by coordinates. In a tile one group stands at the cell
nearest the mean location of each lane's level registers (``u_dc``), and the other twelve at the
cells nearest the centres of twelve clusters of the placed cells, so that they follow the density
of the logic and never start on a macro or in a channel. In the top one group
each stands at the power sequencer, at the register that drives the clamps' enable
(``u_power_seq.clamp_q``) and at the control port (``u_axi`` and ``u_regs``), and the other 47 at
cluster centres of the top's own cells. The legaliser spreads each group into free sites around its
point, under the straps or beside them. A tile's spares are on ``VDD_SW`` with the rest of the tile,
and the top's on ``VDD``.

Spare outputs drive nothing, so equivalence sees no change of function and the power figure takes
their leakage only. Release 1.3's records state their area and count beside release 1.2's figures.

Budgets
-------

Timing at the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~

====================  ==========  ========  ===============================================
Boundary              External    Inside    Consequence
====================  ==========  ========  ===============================================
read link             425 ps      486 ps    inputs registered at the pins, ``fetch_ready``
                                            and credits from registers
result link           375 ps      536 ps    outputs from registers, ``edit_ready`` into a
                                            register
AXI4-Lite             940 ps      912 ps    on the 1,882 ps ``clk_axi`` period
tile ports            500 ps      411 ps    tile outputs from registers at the edge, tile
                                            inputs straight into registers
====================  ==========  ========  ===============================================

"Inside" is the period less the external delay and 30 ps of uncertainty.

Tile ports. Each tile port path runs from a register on one side to a register on the other, across
the tile's own gated clock branch and the top's. We give the top 500 ps (53% of the period) and the
tile the other 441 ps (47%), 411 ps after uncertainty. The tile's side is a flop and a pin buffer,
about 100 ps (planned), so its share is mostly margin. The top's side is the slice flop, the clamp
or forcing gate, up to about 40 um of wire to the logic column beside the bus edge and the setup of
the capturing flop, about 200 ps at the derate (planned). What is left, about 300 ps, holds the
latency difference between the tile's tree behind its clock gate and the top's tree, which is the
largest unknown at this boundary.

Throughput
~~~~~~~~~~

Each lane commits W-24 read bases per W cycles in ordinary windows, so 16 lanes commit
16 x 24 / 48 = 8 bases a cycle at W = 48 (8.5 Gbases/s), and 10 at W = 64 (run 17c). This is
the target. A pair's
traceback must end inside the other pair's window:

=====================================================  ================
Step                                                   cycles
=====================================================  ================
last level update until the last word is written       3
reads before the first decision                        2
steps, W-24 read bases and up to 7 deletions           W-17
result back to the lane                                2
next pattern load and first select                     3
total                                                  W-7 (41 of 48)
=====================================================  ================

A last window of L read bases needs L+7 steps and the same 10 cycles around them, L+17 in all, hence
its limit of W-17 read bases. Short reads spend part of their slots in shorter last windows and in
the gaps between jobs. A 150-base read takes five ordinary windows of 24 bases and a last window of
30. A context's next header may be sent only once its header credit has returned, which is after the
job has ended, so between two jobs the pair's slots stay idle while the next header, its first beats
and its first window come through, about 66 cycles a job. With back-to-back 150-base reads on all 32
contexts (references of 170 bases, ``edit_ready`` high) the block commits 7.38 bases a cycle
(run 17a). This rate is reported beside the target, which counts ordinary windows only.

Links
~~~~~

* Read link. An ordinary window consumes at most 24 read and 31 reference bases, 0.86 beats, so
  16 lanes use 16 x 0.86 / 48 = 29% of the link (34% at W = 64). Headers add one beat a job.
* Result link. A window record is two beats, so 16 lanes use 16 x 2 / 48 = 67% (50% at W = 64).
  The summary adds one beat a job, 64% on 150-base reads at 7.38 bases a cycle. A record holds
  at most W-10 = 38 operations at W = 48, so the two beats always suffice.

Cells
~~~~~

The plan held about 21,000 cells a tile and 17,000 in the top, 185,000 in all, before the hold
padding below. Trial synthesis (runs/001-trial-synthesis.rst) gave:

=====  ===============  ==========  ===========================
W      tile             top         8 tiles and top
=====  ===============  ==========  ===========================
64     21,065           54,993      223,513
48     18,501           54,993      203,001
=====  ===============  ==========  ===========================

W = 48 comes nearest the planned total, so W is 48. The block stays about 10% over the plan
because the top holds about three times its planned cells. Its 16 traceback engines keep a
128-bit word each, the band pipeline registers 2,176 bits, and every flop of the scan family has
only a QN output and so brings an inverter. The corrected size is 18,500 cells a tile and 55,000
in the top (41,300 without buffers, inverters and ties), about 203,000 in all.

Area
~~~~

The plan sized a 105 by 55 um tile, 35 um strips and a 292 by 403 um L. The floorplan scripts
derive every size from the netlists, and at W = 48 they give:

* Tile: a rectangle at 56% starting utilisation from 2,997 um2 of cells, 103.36 by 55.08 um
  (core 101.20 by 52.92 um). A tile row with its channel is 67.0 um, just under two stacked
  macros (8.36 by 33.6 um each, 67.2 um).
* Strip: the far macro at the die edge, a 15.2 um traceback column, the near macro and a
  20.0 um edge column against the tile's bus edge, 51.9 um in all. The strips are wider than
  planned because the top's logic is.
* L: 322.5 by 403.2 um with 11.9 um channels. The notch is 161.2 by 201.6 um, a quarter of the
  box.
* The 32 macros take 9,000 um2.

After the size changes of the RTL freeze table the same scripts give 51.55 um strips (a 13.99 um
traceback column and a 20.84 um edge column) and an L of 321.74 by 403.39 um. The traceback column
also steps by sites until the near macros' pin edge lies 26 nm past the 0.144 um period of the M3
and M5 tracks, because an M5 track across those pins breaks the spacing to the macros' supply pins.

Wiring (planned)
~~~~~~~~~~~~~~~~

=================================  ============  ================================================
Edge or channel                    Signals       Tracks
=================================  ============  ================================================
tile bus edge, 55 um               318 out,      491 of 2,004 tracks on M4 and M6 (24%)
                                   173 in
lane 1 buses over lane 0's         about 180     of 1,050 M6 tracks over two stacked macros
macros                                           (17%, limit 40%)
top edge channel, 12 um            broadcast     136 of 437 tracks on M4 and M6 (31%)
row channels on the left, 12 um    about 104     one left slice's records, credits and job
                                   each          ends to the right column (24%)
right column, vertical             up to 520     on M7 over the right tiles and strips, to the
                                                 shared region
=================================  ============  ================================================

Tile signals stay on M1 to M6. Top signals use M1 to M7 and cross the tiles on M7 only. M8 and M9
carry power only. The vertical channel between the tile columns carries no bus.

Clock structure of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the top's registers and the tiles' clock pins on one tree, with the tiles'
own insertion counted. The macros and the tiles then get their clocks as follows, from release 1.2
on. The figures that decide the choices are the flow's own, at FF for hold and at SS for setup,
with the sign-off margins of 10 ps kept for the difference between the flow's parasitics and
sign-off's.

=====================  ==================================================  =====================================
Clock pin              Taken from                                          Bound
=====================  ==================================================  =====================================
macro ``rclk``         a buffer of its own beside the pin, on the branch   the traceback loop stays single-cycle
                       that feeds the leaf of the registers behind the     at SS
                       read address, the smallest size within 5 ps of
                       those registers' arrival
macro ``wclk``         a small buffer of its own (BUFx2 to BUFx4), tapped  write hold at FF reaches 25 ps in the
                       one to six levels above the band registers' leaf    flow, write setup at SS keeps 25 ps
                       and never above a clock gate, standing 3 um from
                       its tap's driver towards the macro
tile ``clk``           the tile's clock gate in its slice, then up to 12   hold from the tile at FF reaches
                       BUFx2 delay cells beside the pin                    30 ps in the flow, setup both ways
                                                                           and hold into the tile at SS and FF
                                                                           keep 10 ps
=====================  ==================================================  =====================================

Macro clocks. Every macro input needs 50 ps of hold, 55 ps with the 10% derate that the
constraints put on the macro's hold checks as on its arcs. Its setup checks are not derated
(doc/design_review.rst, C2). At FF a scan flop gives
35 to 50 ps of clock-to-output after the early derate, so with the band registers and the macro on
one arrival each of the 32 x 72 = 2,304 write inputs (64 data, 7 address, write enable) took one
or two hold buffers (4,421 at release 1.0, runs/009). The write path has about 500 ps of setup
slack at SS, so the write clock is taken earlier instead, by the tap level and buffer size that
give the least advance reaching the hold target. A few tens of ps is enough, far less than a cycle,
so the word is still written on the edge after it reaches the slice pipeline register, two cycles
after it left the lane, within the four allowed. The read clock stays with the registers that
drive the read address and take the read word, so the traceback loop of the timing budget above
(macro clock to data, selection, next address) keeps one arrival at both ends. The two clock pins
of a macro have no timing arc between them, and the band is written and read at different
addresses (a pair's window is read only after its last word is written, in the other pair's
window), so the two arrivals need not match.

The write clock buffer stands next to its tap and not next to the macro. A buffer beside the macro
pin hangs a long branch on an upper net of the tree and spread the registers below it by over
100 ps (runs/009, run 10c, and the first attempt of release 1.2). Only small sizes are used, and
buffers on one tap stand 3 um apart, because large buffers standing together set the worst static
drop on VSS (runs/009, run 10b). The clock cells then move under the straps as below.

Tile clock delay. The tiles' own trees speed up more than the top's from SS to FF, so at FF a
tile's outputs reach the band registers early. The delay cells between the clock gate and the pin
are added while the worst hold from the tile at FF is below 30 ps. A cell is taken out again where
setup into or out of the tile at SS falls below its 10 ps margin and gets worse, or where hold into
the tile at either corner falls below its margin while the worse of the two holds gets worse, unless
the cell leaves fewer pins for hold repair: the tile's inputs below the margin at either corner and
the registers that the tile feeds below 30 ps at FF, counted before and after it. On tiles 0 and 1 a
cell took only ``scan_in[0]`` and ``scan_in[1]`` below the margin and lifted 133 to 171 band
registers above 30 ps (runs/014). A
BUFx2 delays the tile about 25 to 31 ps at SS and 13 to 18 ps at FF, so hold into the tile at SS
and setup out of the tile are what stop the delay, and 12 cells are the cap over all stages. The
delay is set at the tree stage, between setup and hold repair, on placement parasitics, and can
only grow at global routing, where it is set again between setup and hold repair, because that
stage's repair buffers the long wires out of the tiles and the top's leaves come later on the
global routes. Set once before any repair, it left 3,994 hold buffers on the band registers fed
by the tiles (runs/009). In ``array_off`` the tiles' clocks are gated off and the delay cells carry
no clock. In ``shift`` both clocks run at 10 ns, so setup has ample room, and hold between
registers does not change because no register moves to another leaf. The macros have no scan
cells, and the band registers that write them keep their leaf.

Port budgets in the flow. Sign-off counts each port budget from the register nearest the mean
clock arrival, in a session with one corner. The layout flow holds SS and FF in one session, so its
constraints count the late budgets from the register nearest the SS mean and the early ones from the
register nearest the FF mean. The register nearest both means at once, which the flow took before,
launched the result link 14 ps early at SS. The helper picks the register when the constraints are
read, so the routed repair and the final reports read them again on the extracted wires; read on
the database alone, they took a register 21 ps earlier than sign-off's (runs/014). The earlier
stages keep the reading of the database alone. Read again at global routing (run 15g), that stage's
repair missed setup by 107 ps, mostly on paths from the test straps, which no sign-off mode times
and which the flow no longer times either (runs/015).

Hold buffers. The plan's budget is 2,300 to 4,600 at the top. With the write inputs no longer
padded, the count comes from the ports, the tile outputs and the registers on different leaves,
and ``make hold-buffers`` judges it against 4,600 at the final stage. Hold repair gives about a
quarter of its buffers the x4 size, whose drive a delay seldom needs, so the routed stage gives
each x4 hold buffer with 100 ps of setup slack at its output the x2 of its threshold, keeps the
change only where the worst hold and setup slacks stay within the repair's margins, routes the
nets again and repairs once more (runs/017-window-package.rst).

Pin bands. The floorplan rule keeps a band of 2 um before each macro's pins with at least
12.6 um2 of its rows free for hold buffers from placement until the last repair. Cells of every
kind count against the room except buffers and filler. Filler is placed at the final stage, after
the last repair, in whatever is left, so it stands for free room (runs/009).

Drop under the clock cells. Two clock cells under one strap within two rows draw their current
through the same vias. The move under the straps (below) therefore refuses a place within 2 um
across and two rows up or down of another clock cell, and the read clock buffers take the smallest
size that comes within 5 ps of their best match to the registers. The global-routing and final
stages solve the static drop of each rail with the flow's own analysis (``flow/top/drop.tcl``),
fed at the bumps and scaled to sign-off's solve of release 1.0, and list the worst cells. A group
of clock cells that sets a rail's worst drop is a fault to fix before detailed routing.

IR drop and bumps
~~~~~~~~~~~~~~~~~

3% at 1.25 times the peak power is 2.4% at the peak workload. We give 0.6% to the tile's own
grid and 1.8% to the top, from the bumps to the tile's pins. VDD and VSS form one mesh on M8 and
M9 over the whole L, tiles included. VDD_SW straps run beside them only where tiles lie below: on
M9 over the two tile columns, and on M8 above the lowest tile row. Elsewhere VDD and VSS take the
third track, a strap of each every 6 um instead of every 9 um, because the strips' macros set the
drop on both. Each net drops vias only into its own domain.

Bumps sit on the package's 50 um grid, which gives 40 sites over the L. The kit's measured drop is
1.3% at about 4 mW a bump, with the bump's full pad as the source. The workload's sign-off power
(runs/006) is about 73 mW on VDD and 36 mW on VDD_SW, and VSS carries the sum, so 4 mW a bump
would need about 55 sites. Each net therefore takes a share of the 40 sites in proportion to its
current, about 5.4 mW a bump, and the placement of the sites decides the drop.
``scripts/bump_map.py`` places them with a model of the M8 and M9 mesh: loads from the placed
cells, feed points on the net's own M9 straps under each 16 um pad, and swaps of sites between nets
kept while they lower the worst of the three drops. The model is scaled to the sign-off run of
runs/006, within 1% on VDD, 12% on VSS and 26% on VDD_SW before scaling, so its figures are
estimates and the sign-off run decides.

The cells' rails, 18 nm on M1 and M2, reach the grid only where an M5 strap crosses them, every
5.4 um, and a row that ends beside a macro or a tile can keep up to 5 um of rail past its last strap.
The cells of the clock tree switch on every edge, and at such a row end they set the worst drop of
both rails (runs/008). The clock tree stage therefore moves each tree cell and clock gate that the
straps crossing its row pass by more than 1 um to the nearest place under a strap of both nets.

Verification figures
~~~~~~~~~~~~~~~~~~~~

The testbench's workload run keeps all 32 contexts loaded, each with read and reference pairs of
its own, and prints:

* ``FIGURE aligned_bases``: read bases committed by ordinary windows in the measured interval;
* ``FIGURE aligned_cycles``: the interval's length in ``clk`` cycles;
* ``FIGURE window_bases``: the window width W of the build.

The target is aligned_bases / aligned_cycles >= 16 x (window_bases - 24) / window_bases, which is 8
at W = 48. The run also prints the rate on back-to-back 150-base reads (``job150_bases``,
``job150_cycles`` and ``job150_millibases_per_cycle``), 7.38 bases a cycle in run 17a. That rate is
lower because each context waits for its header credit between jobs (Throughput), and the target
does not apply to it. The run also gives the activity for the power figures. The model's self-test
runs with ``python3 model/test_asm_model.py``.

RTL freeze
----------

The RTL was frozen at 198566c, once the first full pass had run at both levels. From then on an RTL
change needs a reason from a report, a review finding or a failing test, and names it here.

=======  ====================================  ===============================================================
Commit   Reason                                Change
=======  ====================================  ===============================================================
a47efcc  top global route, runs/004: setup     ``asm_skid`` between each slice's lanes and ``asm_edit_out``,
         misses of -80.9 to -122.9 ps on       the slice events raised as the arbiter takes a beat; tile
         paths that cross the L in one cycle   reset, tile clock enable and ``k`` registered in each slice;
                                               the core reset's second stage once for each group of loads;
                                               the counters' inputs registered on arrival; ``rail_req``
                                               falls one step later in DOWN
2c76287  whole sign-off runs, runs/006: the    the assertions of ``asm_slice``, ``asm_lane``,
         netlist simulations fail at random    ``asm_seq_store`` and ``asm_window_load`` are armed by the
         starts before reset has acted (tile   first reset, in simulation only; the netlists are unchanged
         2 of 10 items, top 20 of 20)
88cabd9  top sign-off, runs/006: a             the slice's arming register moves into each lane's block of
         simulation-only block without         checks; the arming is then one module, ``asm_check_arm``
         assertions (asm_slice.sv:222)
7bbe75c  bench reset_core, runs/007: a write   the request toggles move only for an access that issues, so
         taken before a core reset and         a refused access no longer makes the core replay the last
         refused after it still reached the    write or leave the next read unanswered
         core
6ca48dc  top sign-off, runs/006: size, 58,869  the traceback selects only band bits that a walk can reach
         cells against at most 51,000          (checked by an assertion); the window record reads the
                                               engine's result registers; pending window information loads
                                               a cycle early; event contexts register only the pair bit;
                                               broadcast stages alternate in polarity. 50,684 cells
fold     four-state rail_loss run              the rail-loss fix, an ECO on release 1.0's layout in release
         (runs/power_sim_2.rst, runs/011):     1.1 and part of the RTL since release 1.2: clamps closed from
         unknown tile credits reach the read   the pin while the acknowledge is expected, three stages on each
         link; review E1 to E6                 tile credit and busy bit, the array reset held three cycles,
                                               the traceback word register reset, a falling acknowledge in
                                               DOWN before the request falls taken as a rail loss. 50,643
                                               cells
=======  ====================================  ===============================================================
