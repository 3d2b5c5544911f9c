Release 1.1's chips under the narrowed routing rows
====================================================

``signoff/pending`` keys each configuration's routing row to the one item that its reason
explains, ``NAME:routing:top_layer``, so that any other routing item fails the run. On the
mended chip that is shown by yser_fld-signoff-19. The pilot-filter chip
(``signoff/yser_fld_eco.toml``) and the decision-point chip (``signoff/yser_fld_eco2.toml``)
build only at commit ``f17a58c``, the last commit before the two ECOs were folded into the
RTL, so they were built and signed off there again.

Build
-----

A worktree of ``f17a58c`` under ``/var/cache``, with its ``signoff/pending`` changed in one
thing only: the three keys ``yser_fld:routing``, ``yser_fld_eco:routing`` and
``yser_fld_eco2:routing`` became ``...:routing:top_layer``, with their reasons unchanged.
From an empty ``build/``, on 2026-12-28::

   make -j4 NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1 \
     step-signoff-rake step-layouts-as-released step-signoff-yser_fld_eco step-signoff-yser_fld_eco2

Started at 15:11 UTC at 8 threads for every flow stage: the rake's final layout at 15:41, the
top's detailed route 16:19 to 17:22, its final database at 18:49, the pilot-filter ECO 18:49
to 19:28 and its sign-off from 19:33, the decision-point ECO 19:30 to 19:54 and its sign-off
from 19:54. ``make`` ended at 21:09 with every step passed (5 h 58 min); the largest
process held 16.6 GB.

``make layouts-as-released`` passed: the final database, DEF and netlist of the rake, the
frozen chip and the pilot-filter chip equal byte for byte those of the release 1.1 build
(``runs/release-1.1-layouts.sha256``). The runs below therefore judge the released layouts.

The rake's run (rake-signoff-16) ended ``SIGNOFF PASS rake: 26 passed``, with ``lock`` not
applicable: the worktree had no specification lock beside it when that run started. Before
the two chips' runs the lock was linked beside the worktree, and ``signoff lock`` there
printed ``LOCK PASS`` (0 of 2 locked files missing or changed), as the chips' own runs did.

Frozen chip, routing alone
--------------------------

``signoff run signoff/yser_fld.toml --only routing`` on the frozen chip of this build
(yser_fld-frozen-routing, 252 s)::

   OPEN  routing      5 of 6 items passed, 252 s
         fail top_layer: 36 nets above Metal5: clk_core on TopMetal2 at 1610.000 3202.000 um, clk_sample on TopMetal2 at 105.000 2199.000 um, ... and 31 more [open: tool: ...]
   figures: wire_length_um=4.4603e+06
   SIGNOFF PARTIAL yser_fld (not signed off): 0 passed; open: routing; not run: ...

Pilot-filter chip
-----------------

yser_fld_eco-signoff-11, 19:33 to 20:34 at ``-j 6``, ``--record``::

   OPEN  routing      5 of 6 items passed, 2264 s
         fail top_layer: 36 nets above Metal5: clk_core on TopMetal2 at 1610.000 3202.000 um, ... [open: tool: ...]
   SIGNOFF OPEN yser_fld_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record

Routing's other five items pass: 0 of 36,383 signal nets open, 0 shorts, 0 rule
violations, no net wholly outside the die, no net above TopMetal2. Every other check passes
with release 1.1's figures (yser_fld_eco-signoff-10): lock, frozen 6 of 6, goals 5 of 5
(2,758 cells added against at most 3,200, 6 moved against 30, 5,865 nets rerouted against
6,500), setup +0.171 ns, hold +0.052 ns, IR 1.776% on VDD and 1.507% on VSS, bench 17 of 17,
gatesim 24 of 24, mutants 90% and 85%, lvs 27 of 27, drc 3 of 3, levels, 184.07 mW.

Decision-point chip
-------------------

yser_fld_eco2-signoff-4, 19:54 to 21:09 at ``-j 6``, ``--record`` (the first run of this
configuration that writes its figures)::

   OPEN  routing      5 of 6 items passed, 2700 s
         fail top_layer: 36 nets above Metal5: clk_core on TopMetal2 at 1610.000 3202.000 um, ... [open: tool: ...]
   SIGNOFF OPEN yser_fld_eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record

Routing's other five items pass: 0 of 36,417 signal nets open, 0 shorts, 0 rule
violations, no net wholly outside the die, no net above TopMetal2. Every other check passes:
lock, frozen 6 of 6 with 0 changes outside the except list, goals 5 of 5 (38 cells added
against at most 57, 0 moved against 6, 87 nets rerouted against 130), setup +0.171 ns, hold
+0.052 ns, electrical 19 of 19, IR 1.776% on VDD and 1.507% on VSS, bench 17 of 17, gatesim
24 of 24, mutants 90% and 85%, lvs 27 of 27, drc 3 of 3, levels, 184.08 mW. The figures are
those of yser_fld_eco2-signoff-3, which failed only ``record`` for want of a row.

Verdicts
--------

With the rows keyed to ``top_layer``, no other routing item needs a waiver on any of the
chips: each passes opens, shorts, rules, inside and the supply layer, and each ends with
``top_layer`` as its only open item. The frozen and the pilot-filter chips' verdicts are
those of release 1.1; the decision-point chip ends ``SIGNOFF OPEN``, 30 passed. Not run
here: the own checks, the strict antenna deck and the kit's extra rules on these chips,
and ``--release``.
