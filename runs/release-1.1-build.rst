Release 1.1 build
=================

The release build of release 1.1: one ``make signoff`` from a clean clone of commit
``8a653ff`` whose ``build/`` was a new, empty folder, not taken on after any fix::

   make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1

Started at 02:24:10 UTC on 2026-12-27, ended at 08:42:07 UTC. Every flow stage ran at 8 threads and each sign-off
run of the build at ``-j 6``; ``SIGNOFF_RECORD`` renewed ``runs/signoff.csv`` from each
sign-off run. The environment was the machine's: the kit, OpenROAD-flow-scripts, the
sign-off command and the kit's klayout module, as the README's Tools section lists them.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 02:24
     - start; the time-base testbench and its failing input, the strict antenna check's
       failing input and ``eco-sim-bad`` pass in the first minutes
   * - 02:48
     - the rake's final layout; its sign-off starts (rake-signoff-12, 36 minutes)
   * - 03:09 to 04:32
     - the top's global route (overflow 0 after the router's repair) and detailed route
       (26 violations in the last round but one, 0 in the last; 60 minutes)
   * - 04:32 to 05:41
     - buffers at the rake's outputs (115), three timing-ECO passes and the diodes stage
       (yser_fld-eco-12, yser_fld-diodes-3)
   * - 05:47
     - the top's sealed, filled GDS; its sign-off (yser_fld-signoff-16, 74 minutes) and
       strict antenna check (105 minutes) start
   * - 05:45 to 06:30
     - the pilot-filter ECO on the top's final database (yser_fld-pilot-15), its seal and
       fill
   * - 06:34
     - the changed chip's sign-off (yser_fld_eco-signoff-10, 65 minutes) and its strict
       antenna check start
   * - 07:38
     - the kit's extra rules on both chips' GDS start (yser_fld-extra-5, yser_fld_eco-extra-3)
   * - 08:42:07
     - end: ``make`` exits 2, ``2 of 29 steps failed or are not signed off``, the two
       chips' SIGNOFF OPEN; every other step passed (6 h 18 min in all)

Rake
----

rake-signoff-12 (36 minutes)::

   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=39748 cell_area_um2=1.0891e+06 power_mw=132.96 setup_slack_ns=0.43806 hold_slack_ns=0.029589

IR drop 0.19% on VDD and 0.19% on VSS; mutants 86.7% and 90.0% (26 of 30, 18 of 20). The
same figures as release 1.0's rake (rake-signoff-10): its layout does not depend on any
change since. Its own checks: scan shift (10,913 flops in four chains, seed 1219764417) and
the strict antenna deck (nothing at or above a limit of the deck) pass.

``signoff run signoff/rake.toml --release -j 6`` on the same layout, after the build's own
rake run had ended (rake-release-2, 03:24 to 03:48)::

   SIGNOFF PASS rake: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Top
---

Flow: global route with overflow 0 after the router's repair; detailed route with no
violation in its last round and no net that breaks the antenna rule; 115 buffers at the
rake's outputs; three timing-ECO passes on the flow's extraction, reading setup -0.433 ns
before the first, -0.328 ns before the second and +0.094 ns before the third (hold +0.052
ns); the diodes stage put 115 diodes at the buffered rake pins, 187 at gate pins over the
strict estimate in the first round and 5 in the second, and left no net that breaks the
antenna rule. Every timing-ECO and diodes route ran with a global-route overflow of 0 (FLW
983, which now reads the router's own final table).

Sign-off, yser_fld-signoff-16 (05:47 to 07:01)::

   SIGNOFF OPEN yser_fld (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   setup_slack_ns 0.095776 (slow, func)   hold_slack_ns 0.052189 (fast, func); 0.100991 in shift at fast
   output_setup/func/slow_1p08V_125C 0.71504 ns; port_skew clk_sample 0.27538 ns (at most 0.76293)
   port_skew/shift/slow_1p08V_125C/clk_core 0.86105 ns (at most 1.2), 0.68685 typical, 0.56995 fast
   drop/VDD 1.7758 %, drop/VSS 1.5068 % (at most 2); clock slew 61.2 ps
   gatesim 18 of 18 (test=modes among them, synthesized and final netlist, four starts each)
   mutants 90.0% and 85.0%; lvs 27 of 27; drc 3 of 3
   utilisation_pct 52.73; die 3309.6 x 3307.5 um; power 184.0 mW

The only open item is the routing check's top layer, the ``tool:`` row of
``signoff/pending``: it counts the 36 signal bond pads, the top's ports, on TopMetal2.

Own checks (yser_fld-own-16), from the build's steps:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - flat timing (``own-flat-timing``)
     - pass in both modes at every corner: setup +0.096 ns at slow in func, +0.210 ns at
       the rake's edge; hold +0.052 ns at fast in func, +0.084 ns in shift
   * - sample clock (``own-clock-sample``)
     - pass: 451 sinks, insertion 3.023 to 3.497 ns, skew 0.474 ns at slow; 0.253 ns at
       typical, 0.154 ns at fast
   * - utilization
     - pass: 52.73% of the core (43.99% with the rake by its cells)
   * - top layer
     - pass: none of 35,318 routed signal and clock nets above Metal5
   * - scan shift
     - pass: 15,511 flops in four chains (seed 943195589)
   * - four-state reset
     - pass: 10 control outputs known from reset to 20 us
   * - strict antennas
     - pass: nothing at or above a limit of the deck (6,299 s)
   * - time base at the wrap
     - pass: 8 strobes over 32,773 chips, 9,440,702 checks
   * - failing inputs
     - ``own-checks-bad``, ``own-sim-bad``, ``antenna-strict-bad``, ``own-time-base-bad``,
       ``eco-macro-frozen-bad`` and ``eco-sim-bad`` each fail their bad input, as they must

Changed chip
------------

The pilot-filter ECO on the top's final database (yser_fld-pilot-15): 2,758 cells added,
171 of them fanout buffers, 1,745 removed; first detailed route with no violation in its
last round and no antenna net; the repair resized 8 cells, 6 of which the legaliser moved
(``eco/frozen_except.tcl``: 1,745 removed, 6 resized and moved, no other cell moved).

Sign-off, yser_fld_eco-signoff-10 (06:34 to 07:38)::

   SIGNOFF OPEN yser_fld_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record
   frozen ports, pins, pin_order, outline, placement: 0 changes; listed: 0 except names that match no change
   goals cells_added 2758 (at most 3200), cells_moved 6 (at most 2000), nets_rerouted 5865 (at most 6500)
   setup_slack_ns 0.170997 (slow, func)   hold_slack_ns 0.052181 (fast, func); 0.100991 in shift at fast
   output_setup/func/slow_1p08V_125C 0.71354 ns; port_skew clk_sample 0.27554 ns
   port_skew/shift/slow_1p08V_125C/clk_core 0.85542 ns (at most 1.2)
   drop/VDD 1.7763 %, drop/VSS 1.5072 %; bench 17 of 17 at 96 core cycles a chip; gatesim 24 of 24
   equiv 6 of 6, rtl 6 of 6; mutants 90.0% and 85.0%; lvs 27 of 27; drc 3 of 3
   utilisation_pct 52.89; power 184.1 mW

Its own checks (yser_fld_eco-own-8): flat timing (+0.171 ns setup at slow), the sample
clock (insertion 3.023 to 3.497 ns, skew 0.474 ns), utilization (52.89%, 44.15% with the
rake by its cells), the top layer (36,331 nets), scan shift (seed 1165042975), four-state
reset, the macro placement (269 macros and pads in place) and the strict antenna deck on its
sealed GDS (nothing at or above a limit of the deck, 5,944 s) pass.

The kit's extra rules
---------------------

Both started at 07:38, once the changed chip's sign-off had ended, each ``--only drc`` and
so ending SIGNOFF PARTIAL::

   signoff-yser_fld_extra      PASS  drc  3 of 3 items passed, 3722 s   (yser_fld-extra-5)
   signoff-yser_fld_eco_extra  PASS  drc  3 of 3 items passed, 3784 s   (yser_fld_eco-extra-3)
   note: not counted: 752 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

863 KLayout rules ran on each chip's sealed GDS; no shape of the database is missing from
the GDS and no cell differs. The 752 uncounted markers lie inside the kit's own pad cells,
as on every GDS before.

The build's summary
-------------------

::

   signoff-rake                         SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   signoff-yser_fld                     SIGNOFF OPEN yser_fld (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   signoff-yser_fld_extra               SIGNOFF PARTIAL yser_fld_extra (not signed off): 1 passed; not run: lock, design, ...
   signoff-yser_fld_eco_extra           SIGNOFF PARTIAL yser_fld_eco_extra (not signed off): 1 passed; not run: lock, design, ...
   own-flat-timing ... own-time-base-bad  pass (14 steps)
   signoff-yser_fld_eco                 SIGNOFF OPEN yser_fld_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record
   eco-own-flat-timing ... eco-sim-bad  pass (10 steps)
   2 of 29 steps failed or are not signed off
   make: *** [Makefile:336: signoff] Error 1

Runs beside the build
---------------------

``signoff run signoff/yser_fld.toml --release -j 3`` was started at 05:47 on the top's
finished GDS, beside the top's own sign-off, the changed chip's ECO and the strict antenna
checks. With the changed chip's sign-off started as well, three sign-off runs held about
10.5 GB each and the machine had 5 GB available, so the release run was stopped at 06:41
(yser_fld-release-2, void), to keep the build from the kernel's out-of-memory kill that
stopped yser_fld-signoff-14. It was started again at 07:02 at ``-j 4`` (yser_fld-release-3),
with a watchdog that stops release runs, and never a step of the build, below 3.5 GB
available. When the two extra-rule runs started their KLayout decks (about 4 GB each for
the largest), the machine fell to 3.1 GB available and the watchdog stopped it at 07:53,
after gatesim (18 of 18) and rtl had passed (void). It was started a third time at 08:17, once the
strict antenna checks had ended, with the kernel's out-of-memory score of the release run
set to its highest, so that the kernel would take it before any step of the build
(yser_fld-release-4).

Layout picture
--------------

``runs/yser_fld-final.png`` is drawn from this build's sealed, filled GDS of the top
(``build/yser_fld/gds/yser_fld.gds``, yser_fld-diodes-3) by ``python3 scripts/picture.py
build/yser_fld/gds/yser_fld.gds runs/yser_fld-final.png --lyp
$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --layers
10/0,30/0,50/0,67/0,126/0,134/0,39/0``, with the kit's klayout module.

Release runs
------------

``signoff run signoff/yser_fld.toml --release -j 4`` on the build's top (yser_fld-release-4,
08:16:48 to 09:24:24)::

   SIGNOFF FAIL yser_fld (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
   FAIL  routing      5 of 6 items passed: top_layer, 36 nets above Metal5 (the bond pads on TopMetal2)
   PASS  gatesim 18 of 18; lvs 27 of 27; drc 3 of 3; record 16 of 16

A release run takes no pending row, so it fails on the routing ``tool:`` row and on nothing
else.

``signoff run signoff/yser_fld_eco.toml --release -j 6`` on the build's changed chip
(yser_fld_eco-release-3, 08:42 to 09:43, after the build had ended, so on its finished GDS)::

   SIGNOFF FAIL yser_fld_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, faults
   PASS  bench 17 of 17; frozen 6 of 6; gatesim 24 of 24; lvs 27 of 27; drc 3 of 3; goals 5 of 5; record 17 of 17

So each chip's release run fails on the routing ``tool:`` row alone, and the rake's passes.
