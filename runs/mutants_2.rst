Mutants of the top testbench, second pass
=========================================

The mutants check of the last whole sign-off run of the top caught 27 of 30 mutants over all
modules and 19 of 20 in control logic, and left four survivors::

    survivor 14 (all): rtl/tile/asm_band.sv:17: u_tile4.g_lane[0].u_lane.u_band.position[5] stuck at 0 in 'extended[d] >> position', in the logic of u_tile4.g_lane[0].u_lane.u_band.shifted (Yosys's $shr, pin B, bit 5 of 6)
    survivor 19 (all): rtl/top/asm_top.sv:193: 'slice_busy != '0' stuck at 0 in '(slice_busy != '0) || !job_idle', in the logic of u_regs.array_busy
    survivor 22 (all): rtl/top/asm_slice.sv:657: u_edit_out.rec_last[0] inverted in 'sent && rec_last', in the logic of u_slice0.win_inc
    survivor 92 (control): rtl/tile/asm_tile.sv:170: u_tile7.band_valid[1] inverted in 'band_valid_next || band_valid[j]', in the logic of u_tile7.g_lane[1].u_band_gate.enable

Survivor 22 is now caught by a new part of the ``rail_loss`` run. The other three change no port
in functional operation, and the reasons are below. Only the bench and its cases changed, so the
draw is the same.

Survivor 22: a record dropped by a rail loss
--------------------------------------------

runs/007 called 22 equivalent because every window record has exactly two beats, so counting its
first beat counts the same windows. That holds on the result link but not at the output buffer.
The slice counts a window as its record enters the buffer, and a rail loss drops a record whose
first beat alone has been captured. The mutant counts that record at its first beat, so WINDOWS
ends one above the records on the link. The interface specification requires the counters to
agree with the link once it is idle.

The old ``rail_loss`` run lost the rail while ``edit_ready`` was low, with both buffers full and
nothing being captured, and it never compared the counters with the link. We added a directed part
after its two phases:

* a loss with the array idle, so that every job below starts from slices just out of reset;
* one last-window job on context 0 (slice 0) that runs through and times its window record on the
  link (127 cycles after its header);
* eleven more such jobs, one at a time, with the rail dropped 117 to 127 cycles after each header.

The loss at 121 cycles drops the record after its first beat, and the one at 122 lets the record
through, which the run now requires. JOBS, WINDOWS and BASES must equal the records taken from the
link before these jobs and after each one. On the mutated design, and on a scratch copy of the RTL
with the inversion made by hand, the run fails at that loss::

    rail loss 121 cycles after the header: 0 window record sent, 1 job aborted
    BENCH FAIL test=rail_loss cycle=6178 time=5813.969 ns: register 014 reads 000002bb, expected 000002ba (mask ffffffff)

With the sweep moved 20 cycles earlier (a scratch copy of the bench), the new span check fails as
it should: ``the losses did not span the capture of the window record``. ``tests/gen_cases.py``
appends the twelve jobs to ``rail_loss`` as a third phase, and the first two phases are unchanged.

Survivor 14: a band word that no walk reads
-------------------------------------------

The mutant computes level 3 of the band words at positions 32 to 47 as if they were 32 positions
lower, in tile 4, lane 0. Only the traceback reads band words. At level d it reads level d - 1 at
word p + 1 (substitution, deletion) and at word p (insertion), so the mutant shows only if a walk at
d = 4 reaches p >= 31. We found no input that does this:

* An ordinary window stops at r = W - 24 = 24, and p - r never exceeds the deletions taken, at most
  7, so p stays at or below 30.
* A last window holds L <= W - 17 = 31 read bases and has no free read end. The walk takes an edit
  whenever level d - 1 allows one, so its level always equals the fewest edits left from its cell,
  and that is at most L - r. At d = 4 this gives r <= 27, so p >= 31 needs at least 4 deletions
  already taken, and the walk would have started at level 8.

The same bound puts every read beyond word 31 at level 2 or lower. In the model, 19,987 random last
windows with up to 8 edits, most of them deletions, read only levels 0 (496 steps) and 1 (9 steps)
there. In a scratch copy of ``asm_traceback`` an assertion that no walk at d = 4 reaches p >= 31
held in all ten runs. The same assertion at d = 2 fails in ``lanes``, so the check can fire.

Survivor 19: slice busy while the job table is idle
---------------------------------------------------

STATUS[6] is ``(slice_busy != 0) || !job_idle``, and the mutant keeps only ``!job_idle``. It can
only differ in a cycle where a slice is busy while the job table is idle, and in functional operation
there is no such cycle:

* A beat in the broadcast path was forwarded for an open job. A read or reference beat stays
  counted in the table (``read_held``, ``ref_held``) until the lane's credit for it returns, and a
  header opens its job in the table when it is forwarded.
* A lane drops its job on the third edge after the traceback result (``tb_end``), and the slice's
  busy flag follows two edges later. The job leaves the table six edges after that result at the
  earliest, because its summary must first leave the slice, raise ``end_valid`` and then close the
  table entry.
* The last credit of a lane and the fall of its ``lane_busy`` reach the table's held count and the
  slice's busy flag on the same edge.
* A rail loss or a core reset closes the clamps and resets the slices, so they stay idle while the
  table sends its ABORTED summaries.

With ``scan_mode`` high the clamps stay open, and a core reset or a rail loss stops the tile clock
on the same edge as it asserts the tile reset. A tile can then keep ``lane_busy`` high while the
table is empty, and STATUS[6] differs. The interface specification sets ``scan_mode`` to 0 in
functional mode and states that a core reset leaves the tiles clamped and in reset, which scan mode
overrides, so it gives no value to test against, and we wrote no test.

The bench sees only the ports, so it cannot hold an assertion of this invariant. In a scratch copy
of ``asm_top``, ``(slice_busy != 0) |-> !job_idle`` held in all ten runs and in 35 more runs
(``limits``, ``boundaries``, ``backpressure``, ``reset_core``, ``power``, ``rail_loss`` and
``lanes`` with seeds 2 to 6). It failed in ``limits`` on a copy whose ``job_idle`` ignores beats held
in the lanes.

Survivor 92: band data held one cycle after its valid
-----------------------------------------------------

With the inversion the band register's clock gate stays off on the edge after the last band word,
so ``band_data`` keeps that word for one cycle while ``band_valid`` is low, and is cleared on the
next edge. The only reader is the slice's band register, which loads every cycle and drives only the
write data pins of the lane's two macros, and their write enable is low in that cycle. No port of
``asm_top`` sees the difference. The check's proof compares the inputs of every macro, and its rule
for idle RAM pins applies only to RAMs whose pin names it knows (fakeram, OpenRAM, IHP).
``fakeregfile_128x64`` (``wclk``, ``wen_in``, ``wdata_in``) is not one of them, so the mutant
stays a survivor.

The mutant breaks the tile's interface rule that every output field is 0 while its valid is low,
but the bench cannot check tile outputs:

* The design check rejects a ``bind`` in the bench. A scratch copy with a bind checker on
  ``asm_tile`` failed it::

      fail bench/inside: 1 places where the bench reaches inside the design: tb/asm_tb.sv:1866 bind asm_tile

* The mutants check simulates a flattened copy of ``asm_top``, with no ``asm_tile`` instance left
  for a bind to attach to. With the same scratch bench built against that copy, mutant 92 passed
  ``workload`` and ``lanes``.

In a scratch copy of ``asm_tile``, assertions on each output group (``band_addr`` and ``band_data``
against ``band_valid``, ``win_info`` against ``win_valid``, ``credit_pair`` and ``credit_kind``
against ``credit_valid``) held in all ten runs. They failed in every run on a copy with this enable
term inverted in every tile.

Results
-------

The before figures are from the last whole sign-off run of the top, whose bench and RTL are those
of dd17064. The after figures are from ``signoff run signoff/asm_top.toml --only
design,bench,coverage,mutants -j 4`` on the working tree with the changes above, over the same RTL.

==========================================  ==========================  ==========================
Figure                                      Before                      After
==========================================  ==========================  ==========================
mutants over all modules                    27 of 30 (90%), 2 equiv.    28 of 30 (93.3%), 2 equiv.
mutants in control logic                    19 of 20 (95%), 1 equiv.    19 of 20 (95%), 1 equiv.
survivors                                   14, 19, 22, 92              14, 19, 92
line coverage                               100% (1167 of 1167)         100% (1167 of 1167)
branch coverage                             99.53% (422 of 424)         99.53% (422 of 424)
RTL run time, all runs                      2.9 s                       3.5 s
``rail_loss`` run                           4,814 cycles                7,582 cycles
mutants check time                          not comparable              582 s
==========================================  ==========================  ==========================

The mutants check took 1,346 s in the whole run, beside the other checks, so its time is not
compared.

Open
----

* Survivors 14, 19 and 92 stand. By the reasoning above none of them changes a port in functional
  operation (19 does in scan mode).
* The assertions for 14 and 19 ran only in scratch copies of the RTL. They are not in the
  repository, and neither could count for the mutants check, which drops assertions. The rule
  that 92 breaks is checked by ``make tile-idle-check`` (below), which the mutants check does not
  run either.
* The check's rule for idle RAM pins does not recognise ``fakeregfile_128x64``. Any mutant that
  changes only that macro's write data while its write enable is low will survive in the same way.
* No gate-level runs of the new ``rail_loss`` part were made, and the tile's sign-off, whose bench
  does not run ``rail_loss``, was not run.

Tile outputs idle at 0
----------------------

Survivor 92 now has a check of its own beside sign-off. ``tb/idle/asm_tile_idle_check.sv`` is
bound to ``asm_tile``, so every tile instance of the top testbench carries one. On each edge of the
tile clock, once the tile's reset has acted (``asm_check_arm``) and while ``rst_n`` is 1, it
requires for each lane:

* ``band_addr`` and ``band_data`` at 0 while ``band_valid`` is low;
* ``win_info`` at 0 while ``win_valid`` is low;
* ``credit_pair`` and ``credit_kind`` at 0 while ``credit_valid`` is low;
* every valid known.

``make tile-idle-check`` runs the ten runs of the bench list in ``design.json`` on the RTL in the
four-state simulator, from an unknown start, with the bench's own plusargs and a 0.941 ns clock.
It passes only if every run ends with ``BENCH PASS``, the simulator exits 0, no checker failure is
reported and the totals show all eight tiles checked. ``make tile-idle-check-bad`` repeats the runs
on a copy of ``asm_tile.sv`` made by sed in the build folder, with ``band_valid[j]`` inverted in
the band clock gate's enable exactly as mutant 92 has it. That target passes only if the checker
reports a held ``band_data`` word in every run.

The bench passed every run on both copies, so the mutated tile stays invisible at the ports of
``asm_top``. The checker flagged 2,962 of its 2,974 ends of a band word. The other 12 ended on an
all-zero word, which the held register repeats unchanged. Checked cycles are tile clock edges
summed over the eight tiles, each covering both lanes::

    IDLE CHECK SUMMARY tiles 8 checked_cycles 51152 band_idle 10144 band_ends 105 win_idle 100384 win_ends 1920 credit_idle 100704 credit_ends 1275 errors 0
    IDLE CHECK FAIL asm_tb.dut.u_tile2.u_idle_check lane 1 at 1133.435 ns: band_data 3f001f000f0007000300010000000000 while band_valid is low

==============  ============  ==============  ===============  ===========  =================
Run             Bench cycles  Checked cycles  Band word ends   Errors, RTL  Errors, mutant 92
==============  ============  ==============  ===============  ===========  =================
workload               7,464          51,152              105            0                105
limits                 4,838          21,704              230            0                224
boundaries             5,754          37,472              151            0                146
backpressure           5,144          32,592              382            0                381
reset_core             6,078          20,920               23            0                 23
reset_axi              2,978          15,264               18            0                 18
power                 30,762          59,784              209            0                209
rail_loss              7,600          37,400               31            0                 31
axi_burst              2,070           8,000               40            0                 40
lanes                 13,006          95,488            1,785            0              1,785
all                   85,694         379,776            2,974            0              2,962
==============  ============  ==============  ===============  ===========  =================

On the RTL the checker also saw 8,327 ends of a window record and 5,876 ends of a credit, all
clean. The other field groups have no bad input in the make targets. Each was seen to fire once, in
scratch copies of ``asm_tile`` whose ``win_info``, ``band_addr`` or ``credit_pair`` and
``credit_kind`` registers ignore their valid, in ``workload`` (and ``lanes`` for the credits). The
bench passed on each of these copies too.

The check does not change the mutants figures above, because the mutants check simulates a
flattened copy of the top with no ``asm_tile`` for the checker to bind to. It ran on the RTL only,
not on the netlists.
