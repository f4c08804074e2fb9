Rail-loss ECO (release 1.1)
===========================

This ECO closes the hole of release 1.0 in which tile outputs captured before the clamps close reach
the read link's credits after a rail loss. The specification of the fix is in ``doc/interface.rst``
(Rail loss, Tile outputs across a rail loss), its review in ``doc/design_review.rst`` (E1 to E5), and
its runs in ``runs/011-rail-loss-eco.rst``.

The files here run at commit 4f052f0, which builds release 1.1, and are kept as they stand there.
The RTL and bench of later commits hold the fix itself, so their build and landing check use none
of these files, and the ECO applies to no later layout. At 4f052f0, ``eco.mk`` stands at
``flow/eco.mk`` (included by the Makefile), ``eco_copy.py`` at ``scripts/eco_copy.py`` and
``asm_top_eco.toml`` at ``signoff/asm_top_eco.toml``; the other files stand here.

At that commit release 1.0's RTL, bench and layout scripts are not edited, so ``make`` rebuilds its
databases byte for byte, and the ECO is applied on top of them:

=====================  ========================================================================
File                   Content
=====================  ========================================================================
``rtl.patch``          RTL change: three stages on each tile credit and busy bit in
                       ``asm_slice``; in ``asm_power_seq`` the clamps closed from the pin, the
                       array reset held three cycles and a falling acknowledge in DOWN taken as a
                       rail loss; the word register reset in ``asm_traceback``
``bench.patch``        testbench change: credit checks that fail on unknown values, hostile tile
                       outputs through a rail loss, the rail-loss cases, and the four-state power
                       bench's rule for registers during a loss
``edits.tcl``          the netlist edits on the released top's database, one procedure for each
                       part of the RTL change, and the balance of the clk scan chains, which the
                       stage registers lengthen unevenly
``layout.tcl``         the ECO stage: edits, placement of the new cells alone, incremental global
                       and detailed routing, routed repair of setup and hold, fill, views
``eco.mk``             the make targets below
``eco_copy.py``        copies source folders and applies the patches to the copy
``asm_top_eco.toml``   the sign-off configuration of the ECO'd top
=====================  ========================================================================

In a checkout of 4f052f0, ``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies both patches there, with a ``design.json`` that names the copy. ``make eco-synth``
synthesizes the patched top, which is the reference of the equivalence checks. ``make eco-final``
runs the stage from ``build/top/final.odb`` and writes ``build/eco/final.{odb,def,v,gds}``. ``make
eco-signoff`` runs ``signoff/asm_top_eco.toml``. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
there builds release 1.0 and release 1.1 and signs both off (runs/012-release-1.1.rst).
