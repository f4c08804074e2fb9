Tile route 1: first clock tree and route
========================================

We took the tile from its placed database (W = 48, 18,501 cells at synthesis, 5_place at +57 ps setup
against ideal clocks) through the new stages: clock tree, global route, detailed route, the routed repair
and fill, with SS and FF loaded from the tree on.

The tree came out at 304 to 311 ps of insertion at SS with 6.4 ps of skew between registers. The clock
gates sit about 150 ps earlier than the registers they feed, so their enable paths start that much late:

::

    [WARNING CTS-0927] clk reaches a clock gate or divider 149.4 ps before its last register.
    worst slack max -24.79   (after the tree, before repair)

Setup repair after the tree closed these. Hold at FF needed 1,745 buffers after the tree, nearly all on
scan inputs (SI), where one flop feeds the next directly.

The global route raised no overflow, and the router ended clean. Two faults of the flow showed up:

- The stages after routing gave the timer no wires, because extraction alone does not annotate it here
  (``LPN-0014``). The route stage therefore read +87 ps and -6.5 ps hold. We now write a SPEF after each
  extraction and read it back once for each corner.
- Global route reported ``RSZ-9982 318 output port(s) have no buffer``. Sign-off's electrical check wants a
  buffer at every port, so placement now buffers every port before its repair.

====================  =========  =========  ==========  =========
Stage                 WNS (ps)   hold (ps)  overflow    DRC
====================  =========  =========  ==========  =========
6_cts                 +29.6      +15.0
7_grt                 +24.1      +15.0      0
routed, before ECO    +27.4      +9.3                   0
9_eco                 +27.4      +15.2                  0
====================  =========  =========  ==========  =========

The routed figures are those of the repair's own extraction (``RCX-0910`` and ``RCX-0911`` in the ECO log).
TNS was 0 at every stage. This layout was replaced by the second run and went to no sign-off.
