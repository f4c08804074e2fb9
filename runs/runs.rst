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
===  ========  =====  ==================  ========  =====  =======  ========  =====  ==========  ==============================
