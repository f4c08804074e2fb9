Enkianthus-ASM interfaces
=========================

``asm_top`` takes jobs (a read and its candidate reference segment) on the read link, aligns each
with up to ``K`` edits in one of its 16 lanes, and sends edit operations and a job summary on the
result link. Configuration and status sit behind AXI4-Lite. The array rail is switched by the
chip's power manager through a four-phase request and acknowledge.

This note gives what a testbench sees at the ports. The alignment itself (recurrence, band,
traceback and window plan) is defined in ``doc/plan.rst`` and implemented by
``model/asm_model.py``, which is the reference for every record.

Parameters used below: ``W`` is the window width (48, set by trial synthesis; any even
value from 48 to 64 is legal), ``COMMIT = W-24`` and ``LAST_MAX = W-17``. A build sets W once,
as ``WINDOW`` in the package ``asm_config_pkg`` (``rtl/common/asm_config_pkg.sv``), which
``asm_top`` and ``asm_tile`` both read; neither module takes W as a parameter. The tile is
hardened with W = 48, so a build with another W hardens it again.

Clocks and resets
-----------------

``clk`` runs at 941 ps. ``clk_axi`` is ``clk`` divided by two outside the block, with its rising
edges on rising edges of ``clk``. Every port except the two clocks, the resets, ``rail_ack`` and
the scan ports is sampled or driven on the rising edge of its clock in the port table.

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are active low and
asynchronous at the pin. Each is synchronised in its own domain by two flops, and all logic
resets synchronously, so a reset acts from the second edge after the pin falls and ends on the
second edge after it rises. A testbench holds each reset low for at least 4 cycles of its own
clock with that clock running. Outputs reach their reset values (valid and ready outputs low,
``rail_req`` low) within 3 cycles of the pin falling.

Top ports
---------

Read link (``clk``, external delay 425 ps)

========================  ====  =====  ==============================================================
Port                      Dir   Width  Meaning
========================  ====  =====  ==============================================================
``fetch_valid``           in    1      beat valid
``fetch_ready``           out   1      from a register; high only while the link is open
``fetch_data``            in    128    header, or 64 bases with base i at [2i+1:2i]
``fetch_ctx``             in    5      context {lane[3:0], pair}; lane = 2 * tile + lane in tile
``fetch_kind``            in    2      0 header, 1 read beat, 2 reference beat, 3 reserved
``fetch_credit_valid``    out   1      one credit returned this cycle
``fetch_credit_ctx``      out   5      its context
``fetch_credit_kind``     out   2      0 header, 1 read, 2 reference
========================  ====  =====  ==============================================================

Result link (``clk``, external delay 375 ps)

========================  ====  =====  ==============================================================
Port                      Dir   Width  Meaning
========================  ====  =====  ==============================================================
``edit_valid``            out   1      beat valid
``edit_ready``            in    1      beat taken
``edit_data``             out   64     record beat
``edit_last``             out   1      last beat of a record
========================  ====  =====  ==============================================================

Configuration (``clk_axi``, external delay 940 ps). AXI4-Lite without ``prot`` ports.

==================  ====  =====
Port                Dir   Width
==================  ====  =====
``axi_awvalid``     in    1
``axi_awready``     out   1
``axi_awaddr``      in    12
``axi_wvalid``      in    1
``axi_wready``      out   1
``axi_wdata``       in    32
``axi_wstrb``       in    4
``axi_bvalid``      out   1
``axi_bready``      in    1
``axi_bresp``       out   2
``axi_arvalid``     in    1
``axi_arready``     out   1
``axi_araddr``      in    12
``axi_rvalid``      out   1
``axi_rready``      in    1
``axi_rdata``       out   32
``axi_rresp``       out   2
==================  ====  =====

Clocks, resets, rail and test

=============  ====  =====  ======================================================================
Port           Dir   Width  Meaning
=============  ====  =====  ======================================================================
``clk``        in    1      core clock, 941 ps
``clk_axi``    in    1      ``clk`` / 2, rising edges aligned with ``clk``
``rst_n``      in    1      core reset, asynchronous at the pin, active low
``rst_axi_n``  in    1      AXI reset, asynchronous at the pin, active low
``rail_req``   out   1      array rail request, from a ``clk`` register
``rail_ack``   in    1      array rail acknowledge (power good), asynchronous
``scan_en``    in    1      scan shift enable, 0 in functional mode
``scan_mode``  in    1      test mode, 0 in functional mode
``scan_in``    in    20     [15:0] tile chains (tile t: bits 2t and 2t+1), [18:16] core chains,
                            [19] AXI chain
``scan_out``   out   20     same order
=============  ====  =====  ======================================================================

Read link
---------

A beat is taken on a rising edge of ``clk`` with ``fetch_valid`` and ``fetch_ready`` both high.
``fetch_data``, ``fetch_ctx`` and ``fetch_kind`` must be stable while ``fetch_valid`` is high and
``fetch_ready`` low. ``fetch_ready`` does not depend on ``fetch_valid`` or on the context. It
follows the link state (``STATUS[5]``) through a register, and the link is open only with the core
out of reset and the array in state ON. Flow control is by credits.

Each of the 32 contexts owns one job at a time. A job is a header beat, then
``ceil(read_len / 64)`` read beats and ``ceil(ref_len / 64)`` reference beats. Read beats come
in order of their bases, and so do reference beats, but read and reference beats may interleave
in any way that credits allow. Bases past the end in the last beat of each kind are ignored.

Header beat (``fetch_kind`` 0):

=========  ==============================================
Bits       Field
=========  ==============================================
[15:0]     tag, returned in the summary
[25:16]    read_len, 1..1023
[41:32]    ref_len, 1..1023
others     0 (ignored)
=========  ==============================================

Credits. After ``rst_n`` the feeder holds, for every context, 1 header credit, 3 read credits and 3
reference credits. Sending a beat spends one credit of its kind. Every beat taken, except the beats
that the table below marks with no credit, returns exactly one credit of its kind when its storage
is freed, whether by its lane or by ``asm_link_in`` (for dropped beats, beats of a job that has
already ended and beats lost with the rail). The header credit returns once the job has ended and
every beat of the job has arrived, so a job whose reference was not used up still needs its
remaining beats sent (they are taken and discarded). A new header for a context may be sent only
after its header credit has returned. At most one credit leaves per cycle (``fetch_credit_valid``
for one cycle); the feeder has no way to refuse it. Credits that fall due in one cycle wait in a
queue in ``asm_link_in``, and their order is free. Credits can still wait in this queue when
STATUS[6] falls, and they leave at one a cycle.

Beats that are not used:

=====================================================  ==========================  ===========  =======
Beat                                                   Outcome                     DROPPED      Credit
=====================================================  ==========================  ===========  =======
header with read_len 0 or ref_len 0                    job ends at once with a     no           after
                                                       BAD_HEADER summary; its                  its
                                                       beats are discarded                      beats
read or reference beat of a job that has ended         discarded                   no           yes
read or reference beat for a context with no job       dropped                     +1           yes
read or reference beat beyond the job's count          dropped                     +1           yes
header for a context whose job is still open           dropped, the open job       +1           no
                                                       is not affected
kind 3                                                 dropped                     +1           no
=====================================================  ==========================  ===========  =======

A job runs in its lane as soon as its header and the first bases of a window are in. A lane
stalls, without losing anything, on missing bases or on a full record queue. The lane interleaves
the windows of its two pairs, so a lane with one job runs at about half its rate.

Result link
-----------

A beat is taken on a rising edge of ``clk`` with ``edit_valid`` and ``edit_ready`` both high.
Once ``edit_valid`` is high, it and ``edit_data`` and ``edit_last`` hold until the beat is
taken. A record starts only when all of it is in the output buffer of ``asm_edit_out``, so the
beats of one record follow each other with ``edit_valid`` high between them, and records never
interleave. ``edit_ready`` may stay low for any time; the array then stalls and stops returning
credits.

Window record, two beats, ``edit_last`` on the second:

========  ==========  ==========================================================
Beat      Bits        Field
========  ==========  ==========================================================
0         [63:62]     2'b01
0         [61:57]     context
0         [56:51]     operation count, 0..57
0         [50]        1 in the read's last window
0         [49:0]      operations 0..24
1         [63:0]      operations 25..56
========  ==========  ==========================================================

Operation i sits at bits [2i+1:2i] of {beat 1, beat 0 [49:0]}, and unused slots are 0. Codes:
0 match, 1 substitution, 2 insertion (a read base absent from the reference), 3 deletion (a
reference base absent from the read). An ordinary window has at most ``COMMIT + 7`` operations
and a last window at most ``LAST_MAX + 7``.

Summary record, one beat, ``edit_last`` high:

==========  ==========================================================
Bits        Field
==========  ==========================================================
[63:62]     2'b10
[61:57]     context
[56:54]     status: 0 ALIGNED, 1 UNALIGNED, 2 REF_END, 3 BAD_HEADER, 4 ABORTED
[53:38]     tag
[37:27]     total edits of the job's window records
[26:16]     reference span, the sum of reference advances
[15:0]      window records sent
==========  ==========================================================

BAD_HEADER and ABORTED summaries come from ``asm_link_in``, which keeps no counts, so their edits,
span and windows fields are 0. Every job ends with exactly one summary. Per context, records leave
in job order, each job's window records ahead of its summary. Between contexts the order is free.
The model gives every record of a job except an ABORTED end.

Register map
------------

The registers are 32 bits, live in the ``clk`` domain and are reset by ``rst_n``. Bits not listed
read 0 and ignore writes.

=======  ================  ======  ============  ==================================================
Offset   Name              Access  Reset         Fields
=======  ================  ======  ============  ==================================================
0x000    ID                RO      0x41534D01
0x004    CTRL              RW      0x00000070    [0] ARRAY_ON, [6:4] K
0x008    STATUS            RO      0x00000000    [2:0] power state, [3] synchronised ``rail_ack``,
                                                 [4] RAIL_ERROR, [5] link open, [6] array busy
0x00C    STATUS_CLEAR      WO      none          writing 1 to [4] clears RAIL_ERROR
0x010    JOBS              RO      0             jobs ended, any status
0x014    WINDOWS           RO      0             window records sent
0x018    BASES             RO      0             read bases committed
0x01C    DROPPED           RO      0             beats dropped
0x020    POWER_CYCLES      RW      16            [7:0] tile reset cycles with the clock running
0x024    RAIL_HOLDOFF      RW      1024          [15:0] cycles ``rail_req`` stays low before it
                                                 may rise
=======  ================  ======  ============  ==================================================

* ``ARRAY_ON`` requests the array rail. A rail error clears it, and while RAIL_ERROR is set a
  write of 1 to it is ignored, and the write's other fields take effect.
* ``K`` is the error limit (0..7) of every window. It may change only while no job is open; a
  job open at a change may see either value and then need not match the model.
* ``STATUS[2:0]`` holds the power state code below. ``STATUS[6]`` is high while any job is open,
  a beat is in the broadcast pipeline, a lane is busy, a traceback runs or a record is queued in
  a slice. A job counts as open until its header credit falls due, that is, until it has ended
  and all of its beats have arrived.
* ``POWER_CYCLES`` values below 4 act as 4.
* JOBS, WINDOWS and BASES count a record when it enters the output buffer, so they can lead the
  result link by the records waiting there, and agree with it once the link is idle. Counters are
  32 bits and wrap.
* ``wstrb`` selects the bytes written. Writes to RO registers are ignored with OKAY, and a read of
  STATUS_CLEAR returns 0 with OKAY. The two low address bits are ignored.
* Any other offset answers SLVERR, with read data 0.

AXI4-Lite behaviour
-------------------

The engine holds one write and one read in flight, and can take the next write address and data
(or the next read address) while the previous response waits. That access issues to the core once
the previous response has been taken. An access taken before the engine saw a core reset is
answered SLVERR and never reaches the core, even when it issues after the reset. A write counts
as taken before the reset when its address or its data was. ``axi_awready`` and ``axi_wready``
may rise in either order and the engine takes the address and data in any order. A response
follows within 8 ``clk_axi`` cycles of the latest of the access's address and data handshakes and
the handshake of the channel's previous response, unless a reset intervenes.

Each access crosses to ``clk`` as a change of a request toggle, with address, data and strobe
held in ``clk_axi`` registers until the answer returns. The core performs the access when it sees
the toggle change and answers with a response toggle and held read data. One toggle change is one
access, so back-to-back accesses at the full AXI rate are never merged or lost. When a write and
a read reach the core in the same ``clk`` cycle, the write takes effect first and the read returns
the new value. A read issued after a write's response returns that write's value.

Resets of one domain
--------------------

While either domain is in reset, both ends of every toggle are held at their reset value, and
they are released together once both domains are out of reset. Each side sees the other's reset
through a synchroniser.

============================  ===============================================================
Event                         Outcome
============================  ===============================================================
``rst_n`` alone               The core resets: registers and counters return to their reset
                              values, every job and record in the core is lost, the power
                              sequencer goes to OFF with ``rail_req`` low, the tiles are
                              clamped and held in reset. Both data links are reset with it, so
                              the feeder, reset by the same ``rst_n``, starts again with full
                              credits, and a record cut short on ``edit_data`` is discarded by
                              the consumer. The AXI side keeps running: ready outputs stay low
                              while it sees the core in reset, and an access taken before it saw
                              the reset and not yet answered is answered SLVERR (reads return 0).
                              An access offered in the first cycle after the reset is taken once
                              the AXI side sees the core out of reset, and completes normally.
``rst_axi_n`` alone           The AXI engine resets: ``axi_*ready``, ``axi_bvalid`` and
                              ``axi_rvalid`` go low and an access in flight gets no response. A
                              write in flight may or may not have taken effect. The core, its
                              registers, the data links, the jobs and the rail are not disturbed.
                              An access offered in the first cycle after the reset waits until
                              the engine is out of reset and completes normally.
both                          Everything above at once.
============================  ===============================================================

No port takes a transfer while the logic behind it is in reset: ``fetch_ready`` is low while the
core is in reset (and until the array is on), ``edit_valid`` and ``fetch_credit_valid`` are low,
and ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the AXI engine is in reset
or sees the core in reset.

Rail handshake and power sequence
---------------------------------

``rail_req`` and ``rail_ack`` form a four-phase handshake with the chip's power manager:
``rail_req`` rises, ``rail_ack`` rises when the rail is good, ``rail_req`` falls, ``rail_ack``
falls when the rail is off. ``rail_ack`` comes from a register of the power manager and does not
glitch. Each of its levels lasts at least three ``clk`` cycles, and once it falls while ``rail_req``
is high it stays low until ``rail_req`` has fallen, because it also closes the clamps directly (Tile
outputs across a rail loss). ``rail_ack`` passes a two-flop synchroniser. The sequencer
``asm_power_seq`` runs in ``clk``.

=====  ==========  ==========  ===========  ==========  ======  ======  ===========================
Code   State       rail_req    clamps and   tile clock  tile    link    leaves for
                               forcing                  reset
=====  ==========  ==========  ===========  ==========  ======  ======  ===========================
0      OFF         low         on           off         held    closed  REQ when ARRAY_ON is 1,
                                                                        the holdoff has run out and
                                                                        synchronised ``rail_ack``
                                                                        is low
1      REQ         high        on           off         held    closed  TILE_RST on synchronised
                                                                        ``rail_ack`` high, OFF if
                                                                        ARRAY_ON falls (a withdrawn
                                                                        request)
2      TILE_RST    high        on           running     held    closed  ON after POWER_CYCLES
                                                                        cycles, DOWN if ARRAY_ON
                                                                        falls
3      ON          high        off          running     free    open    DRAIN if ARRAY_ON falls
4      DRAIN       high        off          running     free    closed  DOWN if idle after 2
                                                                        cycles, else ON
5      DOWN        high, then  on           off         held    closed  OFF on synchronised
                   low                                                  ``rail_ack`` low after
                                                                        ``rail_req`` has fallen
6      ERROR       low         on           off         held    closed  OFF once every open job
                                                                        has its ABORTED summary
                                                                        queued
=====  ==========  ==========  ===========  ==========  ======  ======  ===========================

Holdoff: after ``rst_n`` and after every fall of ``rail_req`` (a withdrawn request, a power-down or
a rail loss), counted from the fall, ``rail_req`` stays low for at least RAIL_HOLDOFF cycles and
then until synchronised ``rail_ack`` is low. This covers a power manager that acknowledges a request
after it has been withdrawn. A write of RAIL_HOLDOFF applies at once, also to a holdoff that is
running. The power manager must answer every change of ``rail_req`` within 900 ns. RAIL_HOLDOFF
resets to 1024 cycles (963 ns), so the reset value already covers that response, and software needs
to write it only to lengthen it. An acknowledge that rises while ``rail_req`` is low is ignored.

Power-up. Once ``rail_ack`` is seen high, the tiles are clocked in reset with clamps and input
forcing on for POWER_CYCLES cycles, then the clamps and forcing are released, the tile reset is
released and the link opens. ``fetch_ready`` rises no earlier than POWER_CYCLES + 2 cycles after
``rail_ack`` rises at the pin.

Power-down. When ARRAY_ON falls in ON, the link closes (``fetch_ready`` falls) and the sequencer
waits 2 cycles, so that a beat taken in the cycle before the close has reached the job table. If the
array is then idle, with no job open (a job counts until its header credit falls due, as for
``STATUS[6]``), the broadcast pipeline empty and no lane, traceback or slice busy, it goes to DOWN:
clamps and forcing on, tile reset held, tile clock stopped, then ``rail_req`` low. Otherwise it
reopens the link, returns to ON and tries again when the array is next idle. Records already whole
in the output buffer do not hold power-down back, because the buffer is on the always-on rail. A
write of 1 to ARRAY_ON during DRAIN returns to ON; during DOWN it takes effect from OFF after the
holdoff.

Rail loss. If ``rail_ack`` falls while ``rail_req`` is high in TILE_RST, ON, DRAIN or DOWN (seen by
the synchroniser before DOWN lowers ``rail_req``):

* the clamps close at the fall, through gates from the pin, and the input forcing closes and the link
  closes within 3 cycles of it;
* RAIL_ERROR sets and ARRAY_ON clears;
* the tiles and the always-on side of the array (slices, traceback engines, record queues and the
  broadcast pipeline) are reset, the array reset being held for three cycles;
* every open job that has no summary yet gets an ABORTED summary, and the credits of every beat
  held in the array are returned;
* a record already whole in the output buffer, started or not, is still sent in full, ahead of
  the ABORTED summaries of its source.

The tile outputs are unknown from the fall of ``rail_ack`` at the pin, and nothing that they carry
reaches a block output or outlives the array reset (Tile outputs across a rail loss, below). An aborted job shows on the result link as a prefix
of the model's window records (possibly none) and then its ABORTED summary. Beats of an aborted
job that the feeder sends after the next power-up are discarded with their credits, and its
header credit returns once they have all arrived. The array powers up again only when RAIL_ERROR
has been cleared and ARRAY_ON is then written 1.

Tile outputs across a rail loss. The clamp enable is high while the acknowledge is expected
(``rail_req`` high and the acknowledge seen) and ``rail_ack`` is low at the pin, besides the
sequencer's own enable, so the clamps close through gates as the pin falls. The slices capture
clamped outputs from the first clock edge that follows the fall by more than the clamps' delay. This path from the pin is a crossing of
its own (``doc/plan.rst``, Clocking and resets). The rest of the rail-loss handling follows the synchronised acknowledge.

Clock edges are counted from edge T, the first at which the synchronised ``rail_ack`` is low. The
synchroniser has two stages. A fall just after edge T-2 is taken by the first stage at edge T-1, and
a fall just ahead of edge T-2 can be missed by a first stage that resolves high, so the fall lies
between just ahead of edge T-2 and edge T-1.

=================  =============================================================================
Edge               What happens
=================  =============================================================================
T-2 or T-1         The one edge that may fall within the clamps' delay of the pin's fall. A slice
                   may capture a value in transit there. Every later edge captures clamped 0.
T+1                The last edge at which the read link takes a beat. ``fetch_ready`` is low after
                   it.
T+1                ``rail_lost`` is high for the cycle after this edge, and the array reset is low
                   for the three cycles after it.
T+2                The job table returns the credits of every beat still held in a lane and
                   marks every open job that has no summary yet ABORTED.
T+2, T+3, T+4      The array reset clears the slices, traceback engines (their word registers
                   included), record queues and broadcast pipeline. The job table ignores lane
                   credits.
T+5 on             Lane credits count again.
=================  =============================================================================

Each slice passes the tiles' credits (valid, pair and kind) and busy flags through three plain
register stages before its own registers: the event registers that feed the job table, and the busy
register behind STATUS[6] and the power-down check. A value captured at edge E reaches them at edge
E+3 and the job table at edge E+4. A value in transit at edge T-1 arrives at edge T+2, where the
array reset holds those registers at 0. One in transit at edge T-2 can stand in them for the cycle
after edge T+1: the job table, which ignores lane credits from edge T+2, never counts it, and
STATUS[6] can show it for that cycle. No credit that the tiles drove as the rail failed is counted.
A credit captured at edge T-3 or earlier is counted by the job table by edge T+1. One captured later
is dropped, and its beat, still counted as held, is credited by the job table at edge T+2. Each beat
that the array held is credited exactly once and no credit leaves that was not due. A value in
transit in the band, window and record logic is cleared by the array reset where it reaches a
register with a reset. A data register without one may keep it, as a wrong bit that is read only
after the register loads again. A four-state run without delays, with the tile outputs unknown from
the fall, captures no unknown value.

The stages add three cycles to every credit's return, which the 3 read and 3 reference credits of a
context cover at the sustained rate (8.00 bases a cycle in the bench's workload, run 17a). Their number
follows from the two-stage synchroniser: a value in transit at edge T-2 must reach the job table no
earlier than edge T+2, and one at edge T-1 no later than the array reset's last edge. A deeper
synchroniser would need as many more stages. The array reset's third cycle is margin. A fall that the synchroniser shows only after DOWN has lowered ``rail_req`` is taken as the
answer to the request. The clamps are closed from the first step of DOWN, so it needs no handling.

``scan_mode`` forces ``rail_req`` high and the clamps and input forcing off. The array must be on
before ``scan_mode`` is set.

Where requests meet
-------------------

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Several credits due in one cycle               Queued in ``asm_link_in``, one leaves a cycle, order
                                               free, none lost.
A beat arrives in the cycle its job ends       It gets exactly one credit, from the lane or from
                                               the drain; which one is free.
Header for a context whose job is open         Dropped and counted, no credit (table above).
Two lanes' records ready at once               Round robin over whole records among the 8 slices
                                               and ``asm_link_in``; order between contexts free,
                                               job order within a context kept.
A summary taken into the output buffer in the  It counts as sent, and that job gets no ABORTED
cycle of a rail loss                           summary.
Lane writing and traceback reading the         Each lane writes one pair's half (addresses 0..63
macros of one lane                             for pair 0, 64..127 for pair 1) while its
                                               traceback reads the other pair's. The traceback of
                                               a window ends before the lane rewrites any word it
                                               reads, so one address is never read and written
                                               in one cycle.
A write and a read whose last handshakes fall  They reach the core in one ``clk`` cycle, and the
on one ``clk_axi`` edge, neither behind a      read returns the new value. A STATUS read beside
waiting response                               a STATUS_CLEAR write returns RAIL_ERROR as it was
                                               before the clear.
Counter read in the cycle it counts            Either value may be read; no count is lost.
STATUS_CLEAR write in the cycle of a new rail  RAIL_ERROR stays set.
loss
ARRAY_ON falls while a job arrives             DRAIN finds the job and returns to ON; power-down
                                               retries when the array is idle.
``rail_ack`` falls in the cycle ARRAY_ON       Treated as a rail loss.
falls
Beats taken between the ``rail_ack`` fall and  Lost with the rail and not counted in DROPPED.
the link closing                               Their credits are returned, and a job opened by
                                               such a header is aborted with the others. Beats
                                               that the table of unused beats drops are
                                               dropped and counted as there.
A lane frees a beat in the cycles around a     Credited once: by the lane if the job table counts
rail loss                                      its credit by edge T+1, otherwise by the job table
                                               at edge T+2 (Tile outputs across a rail loss).
Credits wait in the queue when the rail is     They leave one a cycle as before the loss, with
lost                                           the returned ones added; none is lost or repeated.
A credit leaves in the cycle of a rail loss    It counts as returned and is not returned again.
``rail_ack`` falls in DRAIN and is first seen  A rail loss: RAIL_ERROR sets and the array reset
in DOWN, or is seen in DOWN before             follows as above.
``rail_req`` falls
``rail_ack`` changes while ``rail_req`` is     No rail loss, and RAIL_ERROR stays as it is. A fall
low                                            ends DOWN, and a high level holds OFF's next
                                               request back.
=============================================  ===================================================

Tile interface
--------------

``asm_tile`` holds two lanes (j = 0, 1) on the switched rail. Every signal pin sits on its bus
edge. Tile outputs leave registers at the tile edge, and tile inputs go straight into registers.
Both are timed against ``clk`` with 500 ps of external delay (maximum; 0 minimum), which gives the
top 53% of the period for its side of each path.

================  ====  =====  ==================================================================
Port              Dir   Width  Meaning
================  ====  =====  ==================================================================
``clk``           in    1      gated tile clock from the top
``rst_n``         in    1      tile reset from the power sequencer, synchronous, active low
``bcast_valid``   in    1      a beat for this tile (the top filters by tile index)
``bcast_ctx``     in    2      {lane j, pair}
``bcast_kind``    in    2      as ``fetch_kind``
``bcast_data``    in    128    as ``fetch_data``
``k``             in    3      CTRL.K, static while the array is on
``tb_valid``      in    2      per lane: a traceback result for the lane
``tb_pair``       in    2      per lane: its pair
``tb_end``        in    2      per lane: the job ends (last window done, unaligned, reference
                               used up)
``tb_read_adv``   in    2x6    per lane: read advance (COMMIT in an ordinary window)
``tb_ref_adv``    in    2x7    per lane: reference advance
``band_valid``    out   2      per lane: a band word this cycle
``band_addr``     out   2x7    per lane: {pair, p}
``band_data``     out   2x128  per lane: band word of position p
``win_valid``     out   2      per lane, with the word of p = 0: the window is complete
``win_info``      out   2x16   [5:0] target n, [6] last window, [13:7] M, [14] pair, [15] 0
``credit_valid``  out   2      per lane: one beat freed
``credit_pair``   out   2      per lane: its pair
``credit_kind``   out   2x2    1 read, 2 reference (header credits come from the top)
``lane_busy``     out   2      per lane: holds or runs a job
``scan_en``       in    1      scan shift enable
``scan_in``       in    2      two tile chains
``scan_out``      out   2      two tile chains
================  ====  =====  ==================================================================

A window sends W band words, one a cycle for p = W-1 down to 0, including positions past the
reference end, and ``win_valid`` with the last. A lane starts a pair's next window only after that
pair's ``tb_valid`` has arrived and the window's bases are in its buffers. A window with M = 0
(the reference used up after an ordinary window) is still announced by ``win_valid`` with M = 0;
the top then runs no traceback and answers with ``tb_end``. On ``tb_end`` the lane frees the
pair's buffers and returns a credit for every beat it held.

Every tile output passes an ``asm_clamp`` in the top (output forced to 0 while ``clamp_en`` is
high), and every tile input is forced to 0 while the input forcing is on. All tile outputs are
idle at 0, so the clamped value is the idle value.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift both clocks run at 10 ns. Each
tile has two chains, which pass the clamps to ``scan_in``/``scan_out`` bits 2t and 2t+1. The core
domain has three chains and the AXI domain one. No chain crosses a power or clock domain or ends on
the first stage of a synchroniser. ``scan_out`` bits 16 to 19 are tied to 0 in the RTL, and the
chains are stitched after placement. Every ``scan_out`` bit passes an AND with ``scan_mode`` ahead of its
port buffer, so it is 0 in functional mode, also from power-up, when chains that end on registers
without reset would otherwise show unknown values.
