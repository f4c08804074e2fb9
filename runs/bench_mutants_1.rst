Mutants and coverage of the top testbench
=========================================

The figures before come from a mutants check and a coverage check on the nine runs of the bench
as they were. The figures after come from ``signoff run signoff/asm_top.toml --only
design,bench,coverage,mutants -j 4`` on the working tree over commit c5cb188, with the ``lanes``
run and the coverage exclusions below. The RTL differed from that commit only in assertion lines.

Survivors
---------

The mutants check caught 25 of 30 in the draw over all modules, one short of the 85% bar. A
mutant sits in one instance, and the directed cases of ``limits`` and ``boundaries`` went to
whichever context the generator's counter had reached, so a lane saw only a few of them::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    survivor 5 (all): rtl/top/asm_traceback.sv:113: u_slice5.g_lane[0].u_traceback.level_pos stuck at 0
    survivor 11 (all): rtl/tile/asm_pattern.sv:69: u_tile3.g_lane[0].u_lane.u_pattern.tail_from[0] stuck at 1
    survivor 13 (all): rtl/tile/asm_band.sv:17: u_tile4.g_lane[0].u_lane.u_band.position[5] stuck at 0
    survivor 17 (all): rtl/common/asm_ram.sv:14: u_slice4.g_lane[0].band_data_q[19] inverted
    survivor 18 (all): rtl/top/asm_top.sv:190: 'slice_busy != '0' stuck at 0
    survivor 92 (control): rtl/tile/asm_tile.sv:170: u_tile7.band_valid[1] inverted

We looked at each one in the model and in the mutated netlist of that run:

* 5 takes no insertion once the reference is used up, in lane 10. No job of lane 10 ran past its
  reference with levels left.
* 11 sits in the comparison of one read position (r = 6) only, so it needs a window of exactly six
  read bases in lane 6. Even then it raises every level by one and leaves the operations and the
  edit count alone. It shows only when the window needs exactly K edits, which then turns into
  UNALIGNED.
* 17 inverts band bit 3 of level 1 in lane 8. That bit is read only at level 2 with the band
  offset at -4, -5 or -6, which takes five or six deletions and then two more edits.
* 13 shifts the words from position 32 on, in level 3 of lane 8 alone. A last window holds at
  most 31 read bases, so a walk that reads word 32 or later with d levels still to spend has
  already taken at least d deletions. Then d is at most 3, and the walk reads level 2 or lower
  there. Across 3,000 random last windows and the new sweep, the model read only levels 0 and 1
  beyond word 31.
* 18 leaves STATUS[6] to the job table. A job leaves the table only once its summary has left the
  slice, so a slice never holds work while the table is idle. A check added to a scratch copy of
  the bench (not kept) found no such cycle in any of the ten runs.
* 92 changes the band register only in cycles without a band word, and that word reaches nothing
  but the write data pins of the macro, whose write enable is low then.

Fix
---

``tests/gen_cases.py`` now writes a tenth run, ``lanes``, which gives every lane the same directed
jobs, split over its two pairs:

* each band offset from -6 to 6 reached through a run of indels at the window start, then walked at
  every level left, once with substitutions and once with every edit kind;
* long last windows whose walk still has levels left at word 32, alone and after an ordinary
  window;
* reads that run 1 to 7 bases past their reference;
* every window length from 1 to W-1 at exactly the error limit, as exact copies at K = 0 and with
  three substitutions at K = 3.

Before these, one job per lane finishes with ``edit_ready`` held low, and STATUS is read while the
records wait and while they drain. Whenever STATUS[6] reads low, JOBS and WINDOWS must count every
record sent. On a copy of the RTL with STATUS[6] tied to 0 the run fails at once, as it must::

    BENCH FAIL test=lanes cycle=1540 time=1449.611 ns: register 010 reads 00000000, expected 00000010 (mask ffffffff)

The coverage report listed five branches that no input reaches, and we excluded them in
``signoff/asm_top.toml`` with their reasons: the traceback's stop and REF_END once the reference is
used up (plan, Traceback), the REF_END arm of the slice's job status, the default state of the
power sequencer, and a write that waits for the core in the AXI engine. An exclusion matches by
the text of a line, so the other arm of each excluded line goes out with it, and so does the walk's
ordinary insertion test, whose line holds the same condition. The bench reaches all of those.

Results
-------

==========================================  ==========================  ==========================
Figure                                      Before                      After
==========================================  ==========================  ==========================
mutants over all modules                    25 of 30 (83.3%), fail      28 of 30 (93.3%), pass
mutants in control logic                    19 of 20 (95%), pass        19 of 20 (95%), pass
mutants check time                          696 s                       691 s
mutants, review draw (``--seed 2``)         not run                     27 of 30 and 16 of 20, pass
line coverage                               98.85% (1119 of 1132)       99.37% (1110 of 1117)
branch coverage                             98.04% (400 of 408)         99.25% (395 of 398)
bench runs                                  9                           10
RTL run time, all runs                      not measured                5.9 s (lanes 1.1 s)
==========================================  ==========================  ==========================

The ``lanes`` run caught 5, 11 and 17. Most of the mutants check goes into building the mutated
netlist (about 3.5 minutes) and the equivalence proofs, while the 53 simulations took 29 s in all.
The review draw took 719 s and left seven survivors (3, 15, 18, 94, 96, 102 and 103), which were
not looked into.

Open
----

* Survivors 13, 18 and 92 stand. By the reasoning above none of them changes a port, but the
  check's proof did not decide them.
* Three branches are reachable and not reached by the bench: an access that the AXI engine took
  before a hold and issues during it (``asm_axi_lite.sv:165`` and ``:216``, SLVERR at issue), and
  the RAIL_HOLDOFF count saturating after 65,535 cycles off (``asm_power_seq.sv:86``).
* While looking at those branches, a scratch copy of ``reset_core`` (not kept) held ``bready`` low,
  so that a second write to RAIL_HOLDOFF was taken and waited behind the first one's response,
  then pulsed ``rst_n`` for 8 cycles. With ``bready`` released during the reset the second write
  was answered SLVERR. With ``bready`` released 40 cycles after it, the write was answered OKAY and
  RAIL_HOLDOFF read 400 instead of its reset value 1024. The interface specification (Resets of
  one domain) answers an access taken before the core reset and not yet answered with SLVERR, but
  the engine refuses such an access only if it is issued while the hold lasts. No test of this is
  in the bench yet, because the RTL or the specification has to change first.
* Gate-level runs of the new run were not made.
