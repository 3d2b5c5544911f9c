Decision-point ECO on the pilot-filter chip
===========================================

The decision-point change (specification, Fixed decision point) changes the input of
one register, ``u_combiner.decide``, which now compares ``wr_chip[10:0]`` with 538 instead of
the reference path's offset with 1000. We made it on the closed database of the release 1.1
pilot-filter chip, in a build folder copied from the release 1.1 build, with 8 threads for
every flow step. The runs below are trials of the flow. The release build makes the chip
again from an empty folder.

The pilot-filter chip rebuilt
-----------------------------

The first trial changed ``eco/cones.py`` and ``eco/apply.tcl``, which the pilot-filter
chip's steps hash, so make ran that ECO again from its cone plan. Its plan, its
``5_1_eco_apply.odb`` and then its ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.sdc`` came out byte for byte as in the release 1.1 build, and the logs of its
routing rounds match line for line but for times. The flow repeats exactly at a fixed
thread count, which ``make layouts-as-released`` now uses to carry release 1.1's sign-off of
the two earlier chips over to a new build (``runs/release-1.1-layouts.sha256``). A changed
hash in that list makes the check fail. Only the GDS differs, since it holds the time it was
written.

Cone copy
---------

The first ECO's tools assumed that the frozen netlist and the closed database share their
names. Here the frozen netlist is the pilot-filter chip's synthesis, whose unnamed nets and
cells (``_20220_``) are numbered apart from the closed database's, which keeps the frozen
chip's. The first plan read ten such nets by name, and its apply step stopped on a register
that the closed database holds under another name (``u_time_base.frame_cycle[5]`` is
``_41934_`` there)::

   [ERROR FLW-0971] no instance u_time_base.frame_cycle[5]$_DFF_PN0_ in the database

``eco/cones.py --named-only`` now reads only names from the RTL, and a register that is not
in the closed database under its name is read through its output net, or the plan fails.
The pilot-filter chip's plan is the same byte for byte with the changed script. The new
cells and nets are named ``decision_*`` (``--prefix``), since ``eco_cell_0`` and the rest
exist from the first ECO. The plan holds 35 cells, and the apply step removed 4.

Slew at decide
--------------

The cone was placed beside the time base, which feeds 14 of its inputs, and its output ran
1,060 um to ``u_combiner.decide``. The first complete sign-off run failed on it
(yser_fld_eco2-signoff-2)::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_combiner.decide$_DFF_PN0_/D 3.255 ns (at most 2.507)

The timing repair had met setup on that path (-1.885 ns to +0.172 ns) by sizing the last
gate up to ``sg13g2_nor4_2``, but an ECO repair that only resizes does not judge slew.
``eco/decision/repeaters.tcl`` now puts a ``sg13g2_buf_8`` beside the driver of each cone net
that runs farther than 300 um, before the routing. It buffered three nets (1,060, 334 and
333 um), and the repair then found no setup or hold violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - yser_fld_eco2-signoff-2
     - yser_fld_eco2-signoff-3
   * - cells added (cone, repeaters)
     - 35
     - 38
   * - electrical
     - 17 of 19, slew at ``decide`` 3.255 ns
     - 19 of 19
   * - setup before the repair
     - -1.885 ns
     - no violation
   * - setup, hold at sign-off
     - +0.171, +0.052 ns
     - +0.171, +0.052 ns

Sign-off
--------

yser_fld_eco2-signoff-1 was stopped by hand after its design item failed: the bench listed
16 runs, and a sign-off bench takes twelve at most. ``eco/decision/signoff_runs.txt`` now
gives the twelve, and ``make decision-sim`` runs all 16.


yser_fld_eco2-signoff-3 on the layout with the repeaters (66 minutes at ``-j 10``)::

   SIGNOFF FAIL yser_fld_eco2 (not signed off): 30 passed; failed: record; open: routing; not applicable: rebuilt, faults
   setup_slack_ns 0.17088 (slow, func)   hold_slack_ns 0.052175 (fast, func); 0.100991 in shift at fast
   cells_added 38, cells_moved 0, nets_rerouted 87; frozen 6 of 6
   port_skew/shift 0.855 ns; drop 1.78 %; power 184.1 mW; utilisation_pct 52.89
   bench 17 of 17 (twelve runs), gatesim 24 of 24, equiv 6 of 6, lvs 27 of 27, drc 3 of 3

The record item fails because ``runs/signoff.csv`` has no row for the new configuration yet;
the release build writes it with ``SIGNOFF_RECORD=1``. Routing is open on the ``tool:`` row
of the bond pads, as on the other chips.

Own checks on the same layout (yser_fld_eco2-own-2) pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - flat timing
     - setup +0.171 ns at slow in func, hold +0.052 ns at fast in func, +0.084 ns in shift
   * - sample clock
     - 451 sinks, insertion 3.023 to 3.497 ns, skew 0.474 ns at slow, as in release 1.1
   * - utilization, top layer
     - 52.89%; none of 36,365 routed nets above Metal5
   * - scan shift, four-state reset, four-state test mode, reset bypass
     - pass
   * - macro placement
     - 269 macros and pads in place against the pilot-filter chip
   * - strict antennas
     - nothing at a limit of the deck, 1,216 s in six parallel runs
   * - failing inputs
     - own-checks-bad, own-sim-bad, own-modes-xprop-bad and own-reset-bypass-bad fail their inputs, as they must

The ECO leaves the sample clock as it was: none of its nets is routed again, and the
insertion and skew equal the pilot-filter chip's at every corner.

Release schedule
----------------

In release 1.1 the top's final database came 3 h 20 min into the build and the pilot-filter
ECO took 46 minutes after it. This ECO took 39 minutes at 8 threads from the pilot-filter
chip's final database to its sealed GDS (yser_fld-decision-2), and its sign-off run 66
minutes, most of it the density deck, which runs on one core. With the two earlier chips'
sign-off runs in ``make signoff-released``, the strict antenna check in parallel runs
(about 20 minutes against 100) and the extra rules started with the GDS, the estimate is
5 h 50 min for ``make signoff``, with little margin. The ECO's steps take 12 threads in the
release build, since nothing else runs then. Not measured here: the build as one piece.

Not run to the end on these trials: ``signoff run --release`` and the kit's extra rules.
Both were started on yser_fld-decision-2 and stopped by hand two minutes later, when its
slew failure was found.
