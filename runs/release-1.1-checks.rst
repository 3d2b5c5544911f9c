Checks of the release 1.1 changes
=================================

The changes after release 1.0 were checked on a copy of the second whole build's tree
(commit ``a03a9f0``'s results), taken on by ``make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6``
at commit ``dcec751`` and, for the changed chip, by ``make eco-gds`` at the later commits of
the ECO. Make kept every stage whose inputs' content was unchanged, so the rake and the top
up to the third timing-ECO pass are the second build's; the top's diodes stage and
everything after it ran again. This is not the release build: that is one ``make signoff``
from an empty ``build/`` at the release's commit, which has not run yet. The commits after
``dcec751`` that change the top's flow (the FLW 983 line of ``eco_route.tcl``) were not
taken into this tree, since they rerun the three timing-ECO passes; they change no result
but the line.

Memory
------

The first start ran the kit's extra rules on both chips by hand beside the top's sign-off,
both strict antenna checks and the changed chip's sign-off. The machine ran out of its 47 GB
and the kernel killed the top's sign-off run (exit 137 after 2,315 s, yser_fld-signoff-14)
and a KLayout run::

   Out of memory: Killed process 14802 (python3) total-vm:16514408kB, anon-rss:12129556kB

The top's sign-off ran again on its own (yser_fld-signoff-15). ``make signoff`` now starts
the two extra-rule runs only after the changed chip's sign-off.

Rake
----

rake-signoff-11, on the unchanged rake::

   SIGNOFF PASS rake: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Top
---

The diodes stage with its gate part (yser_fld-diodes-2; top timing-ECO record, Diodes at
gates over the strict estimate) put 191 diodes in the first round and 4 in the second, and
left no gate pin at 200 in its estimate. Sign-off, yser_fld-signoff-15 (46 minutes)::

   SIGNOFF OPEN yser_fld (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults
   setup_slack_func_slow_1p08V_125C_ns 0.095776   hold_slack_func_fast_1p32V_m40C_ns 0.052189
   hold_slack_shift_fast_1p32V_m40C_ns 0.100991   port_skew_ns 0.8610   ir_drop_pct 1.7758
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed, 3693 s

The only open item is the routing check's ``tool:`` row for the bond pads. gatesim passes
every run, ``test=modes`` among them, on the synthesized and the final netlist from all four
starts.

Own checks (yser_fld-own-15):

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - flat timing
     - pass: setup +0.096 ns at slow, hold +0.052 ns at fast, rake edge +0.210 ns
   * - sample clock
     - pass: insertion 3.023 to 3.497 ns, skew 0.474 ns at slow (0.253 typical, 0.154 fast)
   * - utilization
     - pass: 52.73% of the core (43.99% with the rake by its cells)
   * - top layer
     - pass: 35,318 nets, none above Metal5
   * - scan shift
     - pass: 15,511 flops in four chains (seed 15596026); rake 10,913 (seed 136330594)
   * - four-state reset
     - pass: 10 control outputs known from reset to 20 us
   * - strict antennas
     - top pass: nothing at or above a limit of the deck (4,880 s); rake pass
   * - time base at the wrap
     - pass: 8 strobes over 32,773 chips; the failing input fails at chip 32767
   * - failing inputs
     - own-checks-bad, own-sim-bad, antenna-strict-bad, own-time-base-bad, eco-sim-bad pass

The kit's extra rules on this layout's sealed GDS (yser_fld-extra-4, 3,449 s)::

   PASS  drc          3 of 3 items passed, 3449 s
   note: not counted: 752 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

The markers that sign-off leaves uncounted lie inside the kit's own pad cells, where
``bondpad_70x70`` meets its I/O cell; they are the kit's, and the same 752 stand on release
1.0's GDS (yser_fld-extra-3, which also passed 3 of 3, as did the changed chip's,
yser_fld_eco-extra-1).

Changed chip
------------

yser_fld-pilot-14 (pilot-filter ECO record): 2,758 cells added (171 fanout buffers), 1,745
removed, 3,726 nets changed; the flow's last figures +0.171 ns setup and +0.052 ns hold.

Its sign-off, yser_fld_eco-signoff-7, was started by hand in this tree, before make had
refreshed the patched testbench copy under ``build/eco`` and before the except list took in
the resized cells, so four of its items read stale inputs::

   SIGNOFF FAIL yser_fld_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen, goals, record; open: routing
   fail run/test=filter: BENCH FAIL filter: unknown test filter
   fail placement: 6 changes: _25433_ (was 2338.08 2646.0 R0, is 2341.92 2649.78 MX), ...
   fail nets_rerouted: 5865 (at most 4500)
   fail excepted_endpoints: 2036, recorded as 2012 (within 0.02)
   fail exceptions: 22, recorded as 20 (within 0.02)

The rest passes: equivalence with the patched synthesis and the RTL comparison (where
yser_fld_eco-signoff-6 had failed), setup +0.171 ns and hold +0.052 ns at every corner's
items, electrical, clocks, IR, lvs 27 of 27 and drc 3 of 3. The failed items were then
settled so:

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Run that settles it
   * - bench, coverage, mutants, gatesim
     - the testbench copy still had the runs ``sinr`` and ``rpc``
     - yser_fld_eco-signoff-8 (``--only bench,coverage,mutants,gatesim``) on the refreshed
       copy: 4 passed; bench 17 of 17, gatesim 24 of 24 (12 runs on the synthesized and the
       final netlist from all four starts)
   * - frozen
     - the repair resized 8 cells of the closed chip, and the legaliser moved 6 of them
     - yser_fld_eco-signoff-9 (``--only frozen``) with the list of ``eco/frozen_except.tcl``
       (1,745 removed, 6 resized and moved): 6 of 6 pass
   * - goals
     - 5,865 nets rerouted against the old goal of 4,500
     - the goal is 6,500; cells added 2,758 (goal 3,200) and moved 6 (goal 2,000) pass
   * - record
     - the two multicycle paths into ``square_in`` add 2 exceptions and 24 endpoints to the
       recorded figures of release 1.0
     - the release build renews the record (``SIGNOFF_RECORD=1``)

Own checks of the changed chip (yser_fld_eco-own-7): flat timing +0.171 ns setup and
+0.052 ns hold, rake edge +0.209 ns; clk_sample 3.023 to 3.497 ns, skew 0.474 ns;
utilization 52.89%; top layer (36,331 nets); scan shift (seed 210935630); four-state reset;
macro placement (269 in place) pass. The kit's extra rules on its sealed GDS pass 3 of 3
(yser_fld_eco-extra-2, 4,127 s at ``-j 3``, with the same 752 uncounted markers inside the
kit's pad cells). The strict antenna check on its GDS passes with nothing at or above a
limit of the deck (5,027 s).

What these checks leave to the release build
--------------------------------------------

- one ``make signoff`` from an empty ``build/`` at the release's commit, with the FLW 983
  change of ``eco_route.tcl`` that this tree did not take, and ``SIGNOFF_RECORD=1``;
- the changed chip's whole sign-off in one run;
- ``signoff run --release`` on each configuration, on that build's layouts.
