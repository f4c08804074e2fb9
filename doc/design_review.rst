Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. Each fault below was shown with a failing case and has its fix in the plan or in
``doc/interface.rst``. Rows B are budgets, O ordinary operation and L limits and mode changes.
R1 to R6 came from a second pass over the plan. E1 to E5 came from the review of the rail-loss fix
of release 1.1, an ECO then and part of the RTL since release 1.2, which worked the cases of a rail loss through the specification
and the change alone, E6 from the four-state run of its first layout, and E7 and E8 from a second
review of the revised change. C1 to C5 came from the review of the top's clock structure of release
1.2 (``doc/plan.rst``, Clock structure of the top), which worked the write hold at FF, the read loop at
SS, shift through a macro's neighbours, the tiles' launch against the top's leaves and clock buffers
under one strap through the specification and the change alone. S1 to S4 came from the review of the
spare cells of release 1.3 (``doc/plan.rst``, Spare cells), which worked a fix at the clamps' enable, a
tile fix on the switched rail, what the checks and runs see of the spares, their cost and their place
through the specification and the change alone. No requirement was eased.

Runs named below are testbench runs unless a record in runs/ is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The left strip column (35 by 202 um) holds 12 macros, 18 mW. With VDD bumps over the
       strips only, it gets about two, which gives about 2.9% drop against the top's 1.8%.
     - high
     - One VDD and VSS mesh on M8 and M9 over the whole L, tiles included, with VDD bumps
       anywhere and vias only into each net's own domain. Bumps per net sized at about 4 mW;
       the 40 sites fall short of that, so their nets are placed by a model of the mesh.
     - sign-off IR check at both levels with the bump map (flow/top/bumps.csv) as sources
       (runs/006-signoff-both-levels.rst, runs/007-size-axi-mesh.rst,
       runs/008-clock-cells-ir.rst)
   * - B2
     - W = 64 and a 143-base read: the last window holds 63 bases, and with 7 deletions its
       traceback runs 77 cycles, 13 past the other pair's window. The next job rewrites word 63
       before it is read, and the record needs three beats.
     - high
     - A last window holds at most W-17 read bases. A longer tail first takes an ordinary window
       that commits W-24.
     - model self-test (every boundary length with 7 deletions in the last window); boundaries
       run; slice assertion that the lane writes no word of the half under traceback while
       the engine walks it, in every run
   * - B3
     - With the macros facing each other, the tile's bus edge meets the back of a macro, whose
       obstruction covers M1 to M4. Every tile signal crosses on M6, 52% of its tracks.
     - medium
     - A logic column lies against the bus edge and every macro's pins face a logic column.
       Only the far lane's buses cross a macro on M6, at most 40% of its tracks (17% planned).
     - top global route and detailed route (runs/006-signoff-both-levels.rst); floorplan check
       (``scripts/check_floorplan.py``) of pin sides and keep-outs
   * - B4
     - At FF a scan flop gives 35 to 50 ps clock-to-output against 50 ps of macro hold plus
       8 ps uncertainty. All 2,304 write inputs miss by 8 to 23 ps, and the 2,300 to 4,600 hold
       buffers were not in the budget.
     - medium
     - The top's layout budget holds the padding and room beside the macro pins. A lane's
       macros and slice registers share one clock leaf.
     - hold at FF in every mode in the top's sign-off timing, and the slice-register and tile
       arrivals of ``make measure-clock``; hold buffers by endpoint and clock arrival with
       ``make hold-buffers`` and the pin band room with the floorplan check, both in
       runs/009-hold-buffers.rst (10,247 buffers, 4,421 of them on write inputs; an earlier write
       clock cut them to 3,908 but failed the static drop and was not kept)
   * - O1
     - A substitution at read 10 in a window at level 2: level 2 is set at the next cell because
       level 1 is, so a match-first walk emits a match and loses the substitution.
     - medium
     - Start at the lowest level, take an edit whenever level d-1 allows one (substitution,
       insertion, deletion in that order) and infer a match only otherwise.
     - model self-test (each edit at each position and band offset against an independent cost
       table); limits run, and every record compared with the model in every run
   * - O2
     - A 150-base read with a 4-base deletion at 100: window 3 must count the read bases past
       its reference end as insertions, so 4 edits cost 8 and the job is unaligned at K = 7.
     - medium
     - Every window but a read's last has a free read end of K bases.
     - model self-test (runs of 1 to 7 insertions and deletions across window ends);
       boundaries run
   * - O3
     - 150-base reads split as 40, 40, 40 and 30 give 9.4 bases a cycle, not 10.
     - medium
     - The target is the ordinary-window rate, W-24 bases per W cycles a lane. The workload
       measures an interval of ordinary windows and prints the 150-base rate beside it.
     - workload run figures against the throughput goal
   * - O4
     - Two AXI writes in consecutive ``clk_axi`` cycles hold a level for four ``clk`` cycles
       and the core sees one edge. A one-cycle ``clk`` pulse is never seen by ``clk_axi``.
     - medium
     - Each access crosses as a request toggle with held address and data, and returns as a
       response toggle with held data.
     - axi_burst run
   * - L1
     - In shift the sequencer's flops take scan data, so ``rail_req`` falls mid-shift and the
       clamps zero the tile chains.
     - medium
     - ``scan_mode`` forces ``rail_req`` high, the clamps open and the forcing off. The array is
       on before ``scan_mode`` is set.
     - scan shift simulation through every chain of the final netlists with ``scan_mode`` high
       (``make scan-shift-tile scan-shift-top``, runs/006-signoff-both-levels.rst)
   * - L2
     - ``rst_n`` alone with the array on: ``rail_req`` drops and the rail starts to fall. A
       power-up write right after the reset sees ``rail_ack`` still high and opens the clamps
       on a falling rail.
     - medium
     - Four-phase handshake. The sequencer leaves reset in OFF and raises ``rail_req`` only with
       the synchronised ``rail_ack`` low.
     - reset_core run (power-up request in the first cycle after the reset); power run (core
       reset in ON, power-up and power-down, each followed by a power-up request at once)
   * - L3
     - The block is idle, the array goes down and the feeder sends a header. ``fetch_ready`` is
       still high, so the job is taken and its bases are lost in tiles that are off.
     - medium
     - ``fetch_ready`` is low unless the array is on and out of reset. Power-down waits for an
       empty broadcast pipeline and job table.
     - power run (beats offered through power-down, off and power-up, none taken)
   * - L4
     - ``rail_ack`` falls with jobs in flight. Slices, traceback engines, queues and the job
       table keep dead jobs, so the first job after power-up does not match the model.
     - medium
     - On rail loss the always-on array side is reset with the tiles, every open job gets an
       ABORTED summary and the credits of lost beats are returned. The unprotected cycles before
       the clamps close are stated.
     - rail_loss run (jobs after the next power-up checked against the model)
   * - L5
     - ``rail_ack`` has no input delay and ``rail_req`` no output delay, so the setup check is
       not clean. Stopping the tile clock by case analysis leaves every tile clock pin
       unclocked in array_off.
     - medium
     - ``rail_ack`` is a synchroniser crossing with a maximum delay that ignores clock latency
       and no hold check, ``rail_req`` has an output delay. In array_off only the clamp and
       forcing enables are held, and the tile clock gate stays free, with the reason written.
     - early sign-off, and the top's whole sign-off timing in func, array_off and shift
       (runs/006-signoff-both-levels.rst)
   * - R1
     - Power-down is asked with the array idle, and a header is taken in the cycle the link
       closes. Its beats wait at the feeder for ``fetch_ready`` while the sequencer waits for
       the job table to empty, so neither moves.
     - high
     - DRAIN checks for idle two cycles after the link closes. With a job open it reopens the
       link, returns to ON and retries when the array is idle.
     - power run (power-down requested at 12 offsets around a header's arrival)
   * - R2
     - A 640-base read ends unaligned after one beat of each kind. The rest of its beats have
       no owner: they enter the next job or the context hangs without credits. On rail loss the
       beats held in the tiles vanish with their credits.
     - high
     - ``asm_link_in`` keeps each job's outstanding beats and the beats held in its lane. It
       discards the beats of ended jobs with a credit each, returns the credits of beats lost
       with the rail, and returns the header credit only when every beat has arrived.
     - boundaries run (unaligned 640-base job with its remaining beats sent); rail_loss run;
       the credit check of every run
   * - R3
     - A 20-base read against a 19-base reference. A lane that waits for 64 reference bases
       stalls. One that runs 19 steps leaves word 19 stale, and the traceback reads a
       substitution from an old band instead of a match and an insertion.
     - high
     - A window always runs W steps, words past the reference end hold the initial vectors,
       and the traceback takes only insertions there.
     - model self-test (19 matches, then one insertion); boundaries run
   * - R4
     - After one finished AXI write, ``rst_n`` alone returns the core's copy of the request
       toggle to 0 while the AXI side holds 1, so the write repeats, and the falling response
       toggle completes the next access early.
     - medium
     - While either domain is in reset both ends of every toggle are held at their reset value
       and released together. An access cut by a core reset is answered SLVERR.
     - reset_core run (after a completed write) and reset_axi run (in mid-access), each with an
       access in the first cycle after the reset
   * - R5
     - ``rst_n`` pulses while the rail ramps and ``rail_ack`` is still low. The sequencer raises
       ``rail_req`` again at once, takes the slow power manager's late acknowledge of the
       withdrawn request as power-good and opens the clamps on a falling rail.
     - high
     - After reset or a withdrawn request, ``rail_req`` stays low for RAIL_HOLDOFF cycles and
       then until ``rail_ack`` is low. RAIL_HOLDOFF resets to 1024 cycles (963 ns), longer than
       the power manager's stated 900 ns response.
     - power run with the slow power-manager model
   * - R6
     - The second beat of a window record waits with ``edit_ready`` low when ``rail_ack`` falls.
       Resetting the slice queues drops it, which breaks valid/ready, hangs the arbiter, or
       joins the first summary to the broken record.
     - medium
     - A record starts only when it is whole in the output buffer of ``asm_edit_out``, which the
       array reset never clears. A started record always finishes, ahead of the ABORTED
       summaries.
     - rail_loss run (record half taken, ``edit_ready`` low across the loss)
   * - E1
     - ``rail_ack`` falls in the last cycle of DRAIN with the array idle. The sequencer still sees
       the acknowledge high, goes to DOWN and clears the expected acknowledge, so the fall is taken
       as the answer to a power-down: no RAIL_ERROR, no array reset, and the unknown credit that a
       slice captured before the clamps closed reaches the job table unguarded.
     - high
     - Until DOWN lowers ``rail_req`` at its step 5, a falling acknowledge is a rail loss. The
       expected acknowledge is kept from TILE_RST or DRAIN into DOWN and cleared with the request.
     - rail_loss run (losses in DRAIN and in DOWN before the request falls); four-state rail_loss
       run on the final netlists (runs/011-rail-loss-eco.rst)
   * - E2
     - The tiles' busy flags are captured unknown at edges T-1 and T like the credits, and they
       feed STATUS[6] and the power-down check, which the array reset does not clear. A STATUS
       read in those cycles returns an unknown ``axi_rdata[6]``.
     - high
     - The busy flags pass the same stages as the credits into the slice's busy register. With
       E6 the clamps close at the pin, so no unknown value is captured; a value in transit at the
       closing edge can show in STATUS[6] for one cycle on silicon.
     - four-state rail_loss run on the final netlists, which checks every output in every cycle
       and the credit and busy registers throughout (runs/011-rail-loss-eco.rst)
   * - E3
     - With three credit stages, the event register is reset at the edges at which the captures
       of T-1 and T arrive, so only the capture of T-2 reaches the job table, at T+2. The first
       draft's edge account and its reason for the third cycle of the array reset were wrong.
     - medium
     - The account in ``doc/interface.rst`` (Tile outputs across a rail loss) is rewritten edge
       by edge. With the clamps closing at the pin (E6) at most one edge, T-2 or T-1, can catch a
       value in transit, and three stages bring it to the job table at T+2 or T+3, where lane
       credits are ignored. The array reset's third cycle is margin.
     - hostile rail_loss run on the RTL (make rail-loss-hostile), whose tiles turn hostile a
       cycle ahead of the fall and which fails on release 1.0's RTL (runs/011-rail-loss-eco.rst)
   * - E4
     - The change was missing from the plan's table of RTL changes after the freeze, and its size
       was not given. The top's synthesized cells lie close to the 51,000 that sign-off allows.
     - medium
     - A row in the plan's RTL freeze table. Four stages took the patched top to 51,034 cells, so
       the stages were cut to three, which the clamps closing at the pin allow (E6): 50,643.
     - sign-off size check of the ECO's configuration (runs/011-rail-loss-eco.rst)
   * - E5
     - Wording: the fall cannot lie a whole cycle ahead of T-2, "both for the cycle after this
       edge" reads as a one-cycle array reset, and "the three cycles of the clamp latency" was
       not tied to edges.
     - low
     - Rewritten in ``doc/interface.rst``.
     - none (documents)
   * - E6
     - Four-state rail_loss run on the first ECO layout, with the tile outputs unknown from a cycle
       ahead of the fall (the synchroniser's worst case): at the 8th edge after each loss 128 to
       315 registers are still unknown (the record slice's data registers, which have no reset
       and loaded with an unknown enable, and ``end_pair_q``, which reloads from them), and the
       busy registers are unknown during idle losses through the lanes' idle terms, which no
       stage delays.
     - high
     - The clamp enable also follows the pin while the acknowledge is expected, so the clamps
       close as the tile outputs are lost rather than two or three edges later. The stages keep a
       value caught in transit at the closing edge from the job table.
     - four-state rail_loss run on the final netlists (make power-sim), hostile rail_loss run on
       the RTL (make rail-loss-hostile) (runs/011-rail-loss-eco.rst)
   * - E7
     - An acknowledge that bounces, or a short low pulse that the synchroniser misses, closes and
       reopens the clamps from the pin. Unknown values captured while they are open again reach
       the job table before the array reset, or one capture edge loses a credit or a band word
       with no rail-loss handling.
     - high
     - ``doc/interface.rst`` now requires of the power manager what the four-phase handshake
       implies: ``rail_ack`` comes from a register, does not glitch, holds each level for three
       cycles and, once it falls with ``rail_req`` high, stays low until ``rail_req`` falls. A
       latch on the pin path that holds the clamps closed, synchronised in place of the pin, would
       make the block robust without the rule; it is not made.
     - none in the bench, whose power manager keeps the rule; open
   * - E8
     - Wording: the first edge after the fall is the one that may catch a value in transit; the
       claim of no unknown capture holds for a run without delays; the row for changes of
       ``rail_ack`` with ``rail_req`` low said "ignored"; a deeper synchroniser needs more stages,
       not a longer reset.
     - medium
     - Rewritten in ``doc/interface.rst``.
     - none (documents)
   * - C1
     - The tile clock delay was judged against hold into the tile at FF only. A BUFx2 delays the
       tile about 25 to 31 ps at SS and 13 to 18 ps at FF, so the cells that lift hold from the
       tile at FF can take hold into the tile at SS below its margin, and the tile inputs then take
       hold buffers that the budget does not hold.
     - medium
     - Hold into the tile is read at both corners before a delay cell is kept, and the plan says
       that hold into the tile at SS and setup out of the tile stop the delay. Since cba4203 a cell
       that takes hold into the tile below its margin stays when it leaves fewer pins for hold
       repair (tiles 0 and 1: two scan inputs against 133 to 171 band registers, runs/014).
     - per-tile slacks of the tree and global-routing stages and the hold-buffer class of the tile
       inputs (runs/013-release-1.2-layout.rst); sign-off hold at SS and FF
   * - C2
     - The constraints derated the macro's arcs by 10% but not its setup and hold checks, so the
       flow and sign-off held the macro pins to 50 ps of hold, not the 55 ps of the plan. A flop
       into a macro pin at FF could pass with up to 5 ps less hold than planned.
     - medium
     - ``constraints/asm_top.sdc`` derates the macro's setup and hold checks by 1.10, as its arcs,
       in every mode and at every stage, synthesis included. Both the synthesis and the layout
       timer read the setup derate exactly (2,560 macro checks from 50 to 55 ps, no flop check
       moved). The new netlist of run 14e was another draw of synthesis, which changes a few
       hundred cells after any change of its timing inputs (tools/README.rst), not a misreading.
       Closed.
     - sign-off timing of release 1.3 at every macro pin, setup at SS and hold at FF
       (runs/015-release-1.3.rst)
   * - C3
     - The climb from the band registers' leaf to the write clock's tap took a cell's first input,
       which for a clock gate is its enable, and could reach the clock port's net, which has no
       driving cell to place the buffer by. It also climbed inverters, which would hand the macro
       the inverted clock (found while fixing the first two).
     - medium
     - The climb takes the input on a clock net, passes buffers only and ends below a net without a
       driving cell; a macro without a tap stops the stage.
     - tree stage log of every write clock's level and size (runs/013-release-1.2-layout.rst)
   * - C4
     - Nothing kept clock cells apart under one strap. The spacing of the write clock buffers
       covered one tap only, the read clock buffers at the top edge grew to BUFx24, and the move
       under the straps stacked two BUFx8 of the tree within two rows under one strap, which set
       the worst static drop of VSS in the first layout (9.73 mV at ``clkbuf_10_30__f_clk``).
     - medium
     - The move under the straps refuses a place within 2 um across and two rows of another clock
       cell, the read clock buffers take the smallest size within 5 ps of their best match, and the
       global-routing and final stages solve the static drop of each rail and list its worst cells
       (``flow/top/drop.tcl``).
     - the flow's drop at global routing and sign-off's IR check
       (runs/013-release-1.2-layout.rst). Open in part: a tree buffer and the buffer that drives
       it, 0.54 um apart and both already by the straps, set VSS's worst drop by 0.2 mV in 14k and
       in release 1.2 (runs/014); moving such cells (15e) was not kept.
   * - C5
     - The tile delay code and the plan differed: the 12-cell cap applied to each stage, the
       global-routing stage could add cells but never remove the tree stage's, and a cell came out
       for hold into the tile only when the worse of the two holds also got worse.
     - low
     - The cap counts the cells of all stages, and the plan states the removal rule and that the
       delay only grows at global routing.
     - none (documents and the stage's own count, ``tile_clock_delay_buffers``)
   * - S1
     - Every spare was marked dont-touch before its supply pins were joined. The layout tool then
       refuses the connection (ODB-0369 on ``spare_00_sequencer_invx2_0`` in the top's placement),
       and OpenROAD's ``global_connect`` skips such a cell, so 14 of the 16 cells of a group would
       stand on no rail.
     - high
     - A group's supply pins are joined to the level's nets (``VDD_SW`` and ``VSS`` in a tile,
       ``VDD`` and ``VSS`` at the top) when the group is made, and dont-touch is set last.
     - the supply check of each stage (every supply pin on its net) and sign-off's LVS at both
       levels (runs/015-release-1.3.rst)
   * - S2
     - A spare that a later change puts to use still passed every check: the clock check of each
       stage dropped every ``spare_*/CLK`` line, and the floorplan rule asked only that the clock
       sit on a tie-low net. A ``DFFASRHQNx1`` used as a hold latch on the clamps' enable, its clock
       still tied low, would be untimed and off the chains with no check failing.
     - medium
     - A spare is left out of the clock check, the chain and flop rules, the scan-shift trace and
       the four-state register lists only while all its outputs are open. A used spare is held to
       the rules of any other cell.
     - the floorplan and scan rules at both levels; their bad input clocks one unused spare flop
       and has another drive a net, and both rules fail (``make check-floorplan-bad``)
   * - S3
     - The spare register was a ``DFFHQNx1``. A register made from it in a metal-only change could
       never join a scan chain, against full scan.
     - medium
     - The plain spare register is an ``SDFHx1``, whose scan input and enable can be wired into a
       chain in metal. The ``DFFASRHQNx1`` stays, since the kit has no scan flop with set and reset,
       and a register made from it needs a written exemption.
     - the scan-shift run through every chain and the chain rules, which count unused spares apart
       (runs/015-release-1.3.rst)
   * - S4
     - A group stood at the mean of its cluster, which can fall on a macro: with two clusters over
       one strip row, one centre landed on the near macro, and legalisation would push the group
       into the macro's pin band.
     - low
     - Each group stands at the cell of its set nearest that mean, so it starts on placed logic.
     - the floorplan rules (pin band room, placement) at both levels (runs/015-release-1.3.rst)
