Tile route 2: port buffers
==========================

This run repeats the first from placement, with a buffer on every port (160 inputs and 318 outputs, all
BUFx3 in SLVT) and the routed stages timed from their SPEF. It gave the database, GDS and views that were
handed on.

================  =========  =========  ========  =====  ===========  ======  =========  ==============
Stage             WNS (ps)   hold (ps)  overflow  DRC    area (um2)   util.   SLVT       port reg. skew
================  =========  =========  ========  =====  ===========  ======  =========  ==============
5_place           +64.0      +27.5                       3,553        66.8%
6_cts             +29.5      +15.0                       3,738        70.3%   2.0%       6.1 ps
7_grt             +25.5      +15.0      0                3,765        70.8%   2.0%       8.6 ps
8_route           +30.2      +12.0                0      3,765        70.8%   2.0%       9.0 ps
9_eco, final      +30.2      +15.2                0      3,789        71.2%   2.0%       9.0 ps
================  =========  =========  ========  =====  ===========  ======  =========  ==============

WNS is at SS with the 5% derates and 30 ps of uncertainty, hold is the worst over SS and FF with 8 ps of
uncertainty, and TNS was 0 throughout. Utilisation counts cells and taps over the core (5,355 um2). The
SLVT share of the final netlist is 441 of 22,346 cells (2.0%), against the limit of 32%.

Clock insertion at the routed stage is 289 to 300 ps (late arrival at SS, derates included), 295 ps on
average. The 1,039 registers on port paths lie within 9.0 ps of each other and 5.9 ps of their mean. The
top sees this latency through the timing views.

Hold took 2,143 buffers in all: 1,552 after the tree, 299 at global route and 292 in the routed repair,
most of them on scan inputs. The routed repair kept one round (hold +12.0 to +15.2 ps) and the router's
checker then found no violation. The worst setup paths run from a lane's read offset into its window load
(19 to 23 cells deep, +30.2 ps).

Not checked here: the timing views against a flat timing of the top, and the IR drop, which the sign-off
run covers.
