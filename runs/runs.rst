Runs
====

One row per run that decided something. Slack is at SS (setup) with the sign-off derates and
uncertainty; "ideal" marks runs before the clock tree. Area is the placed cell area without the
macros and tiles. Records with the reports' lines are beside this file.

===  ========  =====  ==================  ========  =====  =======  ========  =====  ==========  ==============================
Run  Commit    Level  Stage reached       WNS ps    TNS    Hold ps  Overflow  DRC    Area um2    Record
===  ========  =====  ==================  ========  =====  =======  ========  =====  ==========  ==============================
1a   69f41bd   both   synthesis, W = 64   n/a       n/a    n/a      n/a       n/a    n/a         001-trial-synthesis.rst
1b   dfc0041   top    synthesis           n/a       n/a    n/a      n/a       n/a    n/a         001-trial-synthesis.rst
2a   98b83e3   tile   placement, W = 64   +63.1     0      +6.1     n/a       n/a    n/a         002-tile-placement.rst
2b   dfc0041   tile   placement, W = 48   +57.2     0      +2.3     n/a       n/a    3,513       002-tile-placement.rst
3    dfc0041   top    placement           +18.2     0      +1.7     n/a       n/a    10,288      003-top-placement.rst
4a   c6f90ca   tile   route, ECO, final   +30.2     0      +15.2    0         0      3,789       tile_route_2.rst
4b   c6f90ca   tile   whole sign-off      +36.7     0      +14.9    n/a       0      3,791       tile_signoff_1.rst
5a   7d70795   top    clock tree          +11.9     0      +10.0    n/a       n/a    11,138      004-top-back-end.rst
5b   7d70795   top    global route        -122.9    -9338  +10.1    237       n/a    12,261      004-top-back-end.rst
5c   7d70795   top    detailed route      n/a       n/a    n/a      n/a       438    n/a         004-top-back-end.rst
6a   3d4e3a7*  top    global route, A     -50.0     -1689  +10.4    3         n/a    n/a         005-top-back-end-2.rst
6b   3d4e3a7*  top    global route, B     -16.3     -46    +10.2    6         n/a    12,161      005-top-back-end-2.rst
6c   3d4e3a7   top    detailed route, C   n/a       n/a    n/a      n/a       14     n/a         005-top-back-end-2.rst
7a   ddfa836   tile   whole sign-off      +36.7     0      +14.9    n/a       0      3,791       006-signoff-both-levels.rst
7b   920ff13   top    route, ECO, final   -6.6      -7     +10.2    5         0      12,299      006-signoff-both-levels.rst
7c   b1b0f2c   top    whole sign-off      +6.6      0      +10.6    n/a       0      12,391      006-signoff-both-levels.rst
8a   a2fde4f   tile   whole sign-off      +36.7     0      +14.9    n/a       0      3,791       007-size-axi-mesh.rst
8b   de9528b   top    route, ECO, final   +12.1     0      +10.6    50        0      11,097      007-size-axi-mesh.rst
8c   a2fde4f   top    whole sign-off      +4.3      0      +10.0    n/a       0      11,187      007-size-axi-mesh.rst
8d   1a5ad34   top    whole sign-off      +4.3      0      +10.0    n/a       0      11,187      007-size-axi-mesh.rst
8e   ce36577   top    sign-off to ir      +4.3      0      +10.0    n/a       n/a    11,187      007-size-axi-mesh.rst
9a   1a5ad34   top    ir, other map       n/a       n/a    n/a      n/a       n/a    n/a         008-clock-cells-ir.rst
9b   1a5ad34   top    ir, 9 feed points   n/a       n/a    n/a      n/a       n/a    n/a         008-clock-cells-ir.rst
9c   e43b663   top    route, ECO          -54.4     -407   +10.3    88        0      11,141      008-clock-cells-ir.rst
9d   e43b663   top    ECO, sign-off part  +29.4     0      +10.2    44        0      11,060      008-clock-cells-ir.rst
9e   e43b663   top    route, ECO, final   +12.6     0      +10.0    35        0      11,007      008-clock-cells-ir.rst
9f   258f2cb   top    whole sign-off      +5.6      0      +8.9     n/a       0      11,097      008-clock-cells-ir.rst
9g   258f2cb   tile   whole sign-off      +36.7     0      +14.9    n/a       0      3,791       008-clock-cells-ir.rst
9h   7ca9a9c   top    whole sign-off      +5.6      0      +8.9     n/a       0      11,097      008-clock-cells-ir.rst
10a  1504f38   top    route, ECO, final   +12.6     0      +10.2    49        0      10,445      009-hold-buffers.rst
10b  1504f38   top    whole sign-off      +9.4      0      +10.3    n/a       0      10,535      009-hold-buffers.rst
10c  1504f38*  top    route, ECO          -125.0    -4340  +10.3    87        0      10,510      009-hold-buffers.rst
11a  403e6ff   tile   release sign-off    +36.7     0      +14.9    n/a       0      3,791       010-release-1.0.rst
11b  403e6ff   top    release sign-off    +5.6      0      +8.9     n/a       0      11,097      010-release-1.0.rst
12a  6607ead   top    ECO stage, first    +12.2     0      +10.0    n/a       0      11,223      011-rail-loss-eco.rst
12b  6607ead   top    ECO whole sign-off  n/a       n/a    n/a      n/a       n/a    n/a         011-rail-loss-eco.rst
12c  3eeeb91   top    ECO stage, final    +13.7     0      +10.0    n/a       0      11,190      011-rail-loss-eco.rst
12d  3eeeb91   top    ECO whole sign-off  +10.7     0      +8.9     n/a       0      11,280      011-rail-loss-eco.rst
12e  4f052f0   top    ECO stage, balance  +13.5     0      +10.0    n/a       0      11,190      011-rail-loss-eco.rst
12f  4f052f0   top    ECO sign-off part   +10.7     0      +8.9     n/a       n/a    n/a         011-rail-loss-eco.rst
13a  4f052f0   tile   release sign-off    +36.7     0      +14.9    n/a       0      3,791       012-release-1.1.rst
13b  4f052f0   top    release sign-off    +5.6      0      +8.9     n/a       0      11,097      012-release-1.1.rst
13c  4f052f0   top    ECO release s-off   +10.7     0      +8.9     n/a       0      11,280      012-release-1.1.rst
14a  c9a0a29   top    global route        +4.9      0      +10.2    3         n/a    10,832      013-release-1.2-layout.rst
14b  c9a0a29*  top    global route        +11.8     0      +10.9    12        n/a    n/a         013-release-1.2-layout.rst
14c  c9a0a29*  top    global route        +38.8     0      +10.1    9         n/a    10,343      013-release-1.2-layout.rst
14d  c9a0a29*  top    route, ECO, final   +39.4     0      +14.2    n/a       0      10,382      013-release-1.2-layout.rst
14e  c9a0a29*  top    global route        -78.0     n/a    +10.1    743       n/a    10,734      013-release-1.2-layout.rst
14f  c9a0a29*  top    global route        +26.3     0      +10.1    6         n/a    10,289      013-release-1.2-layout.rst
14g  bef90e2   top    route, ECO, final   +25.0     0      +13.5    n/a       0      10,345      013-release-1.2-layout.rst
14h  bef90e2   top    sign-off part       +26.6     0      +12.6    n/a       n/a    n/a         013-release-1.2-layout.rst
14i  bef90e2*  top    route, ECO, final   +20.8     0      +14.3    n/a       0      10,571      013-release-1.2-layout.rst
14j  9df7728   top    route, ECO, final   +24.3     0      +13.5    n/a       0      10,345      013-release-1.2-layout.rst
14k  8d94a34   top    route, ECO, final   +20.6     0      +10.4    n/a       0      10,572      013-release-1.2-layout.rst
14l  9df7728   top    sign-off record     +26.1     0      +12.6    n/a       n/a    10,435      013-release-1.2-layout.rst
14m  8d94a34   top    sign-off record     -0.8      -0.8   +10.3    n/a       n/a    10,662      013-release-1.2-layout.rst
14n  8d94a34*  top    final, sign-off     -0.8      -0.8   +10.3    n/a       0      10,572      013-release-1.2-layout.rst
15a  1491857*  top    route, ECO, final   +20.7     0      +10.3    368       0      10,608      014-release-1.2.rst
15b  1491857   top    route, ECO, final   -99.5     n/a    +10.1    398       n/a    10,638      014-release-1.2.rst
15c  cba4203   top    route, ECO, final   +24.6     0      +10.1    455       0      10,441      014-release-1.2.rst
15d  cba4203   top    sign-off part       +7.6      0      +7.8     n/a       n/a    n/a         014-release-1.2.rst
15e  cba4203*  top    detailed route      -68.9     n/a    -8.3     427       n/a    n/a         014-release-1.2.rst
15f  0a91788   top    route, ECO, final   +20.8     0      +10.2    455       0      10,441      014-release-1.2.rst
15g  0a91788*  top    route, ECO, final   -63.9     n/a    +10.1    390       0      10,620      014-release-1.2.rst
15h  0a91788   top    sign-off record     +24.6     0      +10.3    n/a       0      10,531      014-release-1.2.rst
15i  64b930b   tile   release sign-off    +36.7     0      +14.9    n/a       0      3,791       014-release-1.2.rst
15j  64b930b   top    release sign-off    +24.6     0      +10.3    n/a       0      10,531      014-release-1.2.rst
16a  2dd5346*  tile   route, ECO, final   +23.5     0      +15.9    0         0      3,821       015-release-1.3.rst
16b  2dd5346   tile   route, ECO, final   +25.0     0      +15.9    0         0      3,816       015-release-1.3.rst
16c  2dd5346*  top    global route        +2.8      0      +10.6    125       n/a    10,374      015-release-1.3.rst
16d  2dd5346*  top    global route        +1.8      0      +10.0    92        n/a    10,501      015-release-1.3.rst
16e  2dd5346   top    global route        +11.3     0      +10.2    0         n/a    10,480      015-release-1.3.rst
16f  2dd5346*  top    global route        +8.7      0      +10.2    3         n/a    10,726      015-release-1.3.rst
16g  2dd5346   top    route, ECO, final   +22.6     0      +13.9    0         0      10,567      015-release-1.3.rst
16h  2dd5346   tile   sign-off record     +33.8     0      +15.4    n/a       0      3,820       015-release-1.3.rst
16i  2dd5346   top    sign-off part       +24.6     0      +13.8    n/a       0      10,661      015-release-1.3.rst
16j  2dd5346*  top    global route        +3.3      0      +10.0    0         n/a    10,618      015-release-1.3.rst
16k  2dd5346*  top    route, ECO, final   +22.6     0      +10.4    2         0      10,628      015-release-1.3.rst
16l  2dd5346*  tile   whole sign-off      +34.2     0      +15.4    0         0      3,820       015-release-1.3.rst
16m  2dd5346*  top    global route        +11.2     0      +10.1    2         n/a    10,535      015-release-1.3.rst
16n  2dd5346*  top    global route        +14.6     0      +10.2    2         n/a    10,627      015-release-1.3.rst
16o  2dd5346*  tile   route, ECO, final   +25.0     0      +13.8    0         0      3,793       015-release-1.3.rst
16p  2dd5346*  tile   sign-off record     +33.8     0      +13.5    n/a       0      3,797       015-release-1.3.rst
16q  2dd5346*  top    route, ECO, final   +21.3     0      +14.2    2         0      10,736      015-release-1.3.rst
16r  e30806e   tile   route, ECO, final   +24.3     0      +12.2    0         0      3,784       015-release-1.3.rst
16s  e30806e   tile   release sign-off    +30.6     0      +12.1    0         0      3,788       015-release-1.3.rst
16t  e30806e   top    release sign-off    +23.9     0      +10.0    4         0      10,634      015-release-1.3.rst
16u  e30806e   top    sign-off record     +23.9     0      +10.0    n/a       n/a    10,634      015-release-1.3.rst
17a  10762f6   top    bench, W = 48       n/a       n/a    n/a      n/a       n/a    n/a         016-window-width.rst
17b  d9c8442*  top    bench, W = 64       n/a       n/a    n/a      n/a       n/a    n/a         016-window-width.rst
17c  10762f6   top    bench, W = 64       n/a       n/a    n/a      n/a       n/a    n/a         016-window-width.rst
17d  10762f6   tile   release sign-off    +30.6     0      +12.1    0         0      3,788       016-window-width.rst
17e  10762f6   top    release sign-off    +23.5     0      +13.7    0         0      10,628      016-window-width.rst
17f  e30806e   both   final, again        +21.7     0      +10.2    4         0      10,540      016-window-width.rst
17g  e30806e   tile   release sign-off    +30.6     0      +12.1    n/a       0      3,788       016-window-width.rst
17h  10762f6*  top    rtl, equiv on 17f   n/a       n/a    n/a      n/a       n/a    n/a         016-window-width.rst
17i  73078d6   tile   netlists in bench   n/a       n/a    n/a      n/a       n/a    n/a         016-window-width.rst
17j  73078d6   top    sign-off record     +23.5     0      +13.7    n/a       n/a    10,628      016-window-width.rst
17k  33f2974   tile   release sign-off    +30.6     0      +12.1    0         0      3,788       016-window-width.rst
17l  33f2974   top    release sign-off    +23.5     0      +13.7    0         0      10,628      016-window-width.rst
18a  3936aac*  tile   design check        n/a       n/a    n/a      n/a       n/a    n/a         017-window-package.rst
18b  d253d31   tile   design check        n/a       n/a    n/a      n/a       n/a    n/a         017-window-package.rst
18c  d253d31   top    bench, W = 64       n/a       n/a    n/a      n/a       n/a    n/a         017-window-package.rst
18d  d253d31   both   final               +21.7     0      +10.2    4         0      10,540      017-window-package.rst
18e  d253d31   tile   release sign-off    +30.6     0      +12.1    n/a       0      3,788       017-window-package.rst
18f  177fb0f*  top    final, recovery     +21.7     0      +10.2    4         0      10,540      017-window-package.rst
18g  177fb0f*  top    final, spend slack  +21.8     0      +10.2    4         0      10,540      017-window-package.rst
18h  177fb0f*  top    trials on 18d       +21.7     0      +10.2    n/a       n/a    10,540      017-window-package.rst
18i  fa884b5   top    final               +22.6     0      +10.1    4         0      10,526      017-window-package.rst
18j  fa884b5   top    sign-off record     +24.0     0      +10.0    n/a       n/a    10,621      017-window-package.rst
18k  5f9b298   tile   release sign-off    +30.6     0      +12.1    0         0      3,788       017-window-package.rst
18l  5f9b298   top    release sign-off    +24.0     0      +10.0    4         0      10,621      017-window-package.rst
===  ========  =====  ==================  ========  =====  =======  ========  =====  ==========  ==============================

\* with the changes of 3d4e3a7 in part, as runs/005-top-back-end-2.rst says; in runs 14 and 15, with
the working tree's changes that the row's record names; in runs 16, with changes of the working tree
on the way to the next commit, which runs/015-release-1.3.rst names run by run.

Runs 9a and 9b judged other bump maps on the layout of 8d from scratch copies of the configuration;
9c and 9d were earlier versions of the clock cell move of e43b663, and 9d's slack is sign-off's
(runs/008-clock-cells-ir.rst).

Runs 10a to 10c were built from copies of the flow in a separate work tree and build folder; 10c
placed the write clock buffers beside the macro pins, a change that was never committed. The change
of 1504f38 was reverted (runs/009-hold-buffers.rst).

Runs 12a to 12d are of the rail-loss ECO on the released top: 12a and 12c are the ECO stage's own
figures (the flow's extraction) for the first version (four stages, clamps from the synchroniser) and
the final one, 12b the whole sign-off run of the first layout, which stopped at power and IR on the
new registers' names, and 12d the whole run with ``--record`` of the final layout, in which only
``frozen`` failed, on the names of two cells that the repair moved, since listed. 12e is the stage
that also balances the scan chains, and 12f sign-off's ``frozen``, ``slack`` and ``electrical``
alone on its layout.

Runs 13a to 13c are release 1.1, built from a clean clone of 4f052f0 with the release bars: release
1.0's tile and top, and the ECO'd top with its own configuration.

Runs 14a to 14g lay out the top of release 1.2 from the RTL with the rail-loss fix (c9a0a29) in the
working tree, with the clock changes of bef90e2 in part where starred: 14a with release 1.1's flow,
14b with the tree of 1504f38, 14c and 14d with the write buffers beside their taps, 14e with the
review's fixes and the macro check derate on setup and hold, stopped at global routing, 14f with the
hold derate alone, and 14g, the layout of bef90e2, to the final stage. 14h is sign-off's ``slack``,
``electrical``, ``ir`` and ``power`` alone on 14g, whose slacks are sign-off's. 14i kept every input's
buffer from placement on, and 14j is the layout of 9df7728, which buffers them again after global
routing. Runs 14a to 14j stand in an outline 0.864 um wider than release 1.1's; 14k is the layout of
8d94a34 in release 1.1's outline and pins. 14l and 14m are sign-off runs with ``--record`` and
``--only`` on 14j and 14k (placement, power, slack and more), whose slacks and areas are sign-off's.
14n buffered the inputs at global routing ahead of that stage's repair and was not kept; its slack
is sign-off's (runs/013-release-1.2-layout.rst). The other slacks are the flow's.

Runs 15a to 15g close the setup miss of 14m (runs/014-release-1.2.rst). 15a took the slow corner's
reference register for both port budgets, an earlier form of 1491857; 15e is cba4203 with a change
to the move of clock cells under the straps that was not kept, stopped after detailed routing; 15g
is 0a91788 with the constraints read again at global routing too, not kept. 15d is sign-off's
``placement``, ``power``, ``electrical`` and ``slack`` on 15c, stopped before ``routing`` and
``ir``; its setup and hold (the worst of all modes, hold in ``shift``) are sign-off's. 15h is
sign-off with ``--record`` and ``--only`` (placement, routing, power, electrical, slack, ir) on 15f,
whose figures stand in runs/signoff.csv. Runs 15i and 15j are release 1.2, built from a clean clone
of 64b930b with the release bars.

Runs 16a to 16r lay out release 1.3 (runs/015-release-1.3.rst): spare cells at both levels, the flow
in the sign-off modes, the macro's setup derate, and the channel blockages. 16c to 16f, 16j, 16m and
16n were judged at global routing and stopped there; 16h, 16i, 16l and 16p are sign-off runs, whose
slacks and areas are sign-off's (16i with ``--only`` placement, routing, power, electrical, slack and
ir). 16s and 16t are the release build of e30806e from a clean clone, and 16u is sign-off's
``--record`` run with the same ``--only`` on its top. The overflow is at global routing.

Runs 17a to 17l follow the top's tile instances taking ``WINDOW`` (10762f6, runs/016-window-width.rst).
17b is the RTL of d9c8442 with the default of 64; 17h is sign-off's ``rtl`` and ``equiv`` on the top of
17f with the RTL of 10762f6. 17f is the layout of both levels of e30806e made again; its figures are
the top's flow figures. 17i is ``make tile-netlist-bench`` on the netlists of 17d, and 17j sign-off's
``--record`` run (placement, routing, power, electrical, slack, ir) on the top of 17e with the tile's
power stated. 17k and 17l are the release build of 33f2974. Sign-off runs give sign-off's slacks
and areas.

Runs 18a to 18l follow the window width's move into a package (d253d31, runs/017-window-package.rst).
18a is 3936aac with the tool rows taken out of signoff/pending; 18f and 18g are working-tree changes
of the routed stage on 177fb0f, not kept, and 18h the trials on 18d's final database, each undone.
18d to 18i give the flow's figures, 18j is sign-off's
``--record`` run (placement, routing, power, electrical, slack, ir, size, levels) on 18i's top, and
18k and 18l are the release build of 5f9b298. Sign-off runs give sign-off's slacks and areas.
