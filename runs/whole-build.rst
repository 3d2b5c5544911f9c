Whole build from a clean checkout
=================================

The Walsh chip queue change (testbench record, Co-located fingers) moves every layout: the
rake gains 474 registers, and the top and the changed chip read the rake's new views. We
built all of it again from a clean checkout with an empty ``build/`` folder::

   make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1

Every flow stage runs at 8 threads, each sign-off run at ``-j 6``, and ``SIGNOFF_RECORD``
renews ``runs/signoff.csv``, since the change moves the recorded figures by more than 2%.

Starts
------

The build was started at commit ``6e910a9`` and resumed three times by the same command,
each time after a change that touched neither the design nor a flow stage's inputs but the
last. Make kept every stage whose inputs' content was unchanged.

- 22:08, ``6e910a9``: the first start. Its rake sign-off failed only on ``record``, whose
  figures the change had moved (cell area +6%, 39,748 synthesized cells against 36,832).
- 23:02 and 23:04, ``c703a14`` and ``c285440``: the sign-off steps take ``--record`` on
  request, and the layouts come first among ``signoff``'s prerequisites. Under ``make -j``
  the quick input-hash steps of the top's stage chain had waited behind long sign-off steps,
  so no stage of the top ran.
- 01:17, ``ab7f9a3``: the second timing-ECO pass stopped at 00:28 on
  ``timing_eco.tcl, 325 invalid command name "NULL"``. Bank 3 needed more delay cells
  ahead of its capture gate in the second pass than in the first, and the new cell took a
  name that the first pass's cell already had, so ``dbInst_create`` returned nothing. The
  second pass now numbers on after the first pass's cells. The timing-ECO stages ran again.
- 02:26 (next day), ``e909b88``: the build was stopped by the end of a working session
  while the top's sign-off and the ECO's route ran, and resumed. The top's sign-off
  (yser_fld-signoff-8) failed on the sample clock: slew at a trunk repeater and the port
  skew of clk_sample (record of the tree stage, Sample trunks round the rake).
- 02:47, ``59ae406``: the trunks go round the rake. The tree stage ran again, and was
  stopped after it, since its estimates put the south-east island at 3.777 ns.
- 02:56, ``33a52b6``: the trunks take the shortest path that crosses no macro. The tree
  stage and every stage after it ran again (yser_fld-cts-17, yser_fld-route-27,
  yser_fld-eco-8). Its top sign-off (yser_fld-signoff-9) passed clocks and failed
  electrical on one net of the SRAM band's OR tree, and was stopped after 17 minutes.
- 04:58, ``c5066a0``: a third timing-ECO pass (``eco3``) on the second pass's database.
  Its top sign-off (yser_fld-signoff-10) started while the rake's sign-off ran again, found
  no finished rake run and reported ``lvs`` in error; it was stopped and run again with the
  same command once the rake's had ended (yser_fld-signoff-11, at 05:57). ``make signoff``
  now makes both chips' sign-off steps wait for the rake's (commit ``1caa6b4``).

Each restart stopped the sign-off steps that were running, the rake's among them; the top's
sign-off of 02:29 found no finished run of the rake and reported ``lvs`` in error and
``levels`` failed for that reason alone.

Results
-------

The figures below come from the build's last start, at commit ``c5066a0``, with every
stage kept by content and every sign-off step run at that commit.

Rake (rake-signoff-8, 33 minutes; the same layout and figures as rake-signoff-6)::

   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=39748 cell_area_um2=1.0891e+06 setup_slack_ns=0.43806 hold_slack_ns=0.029589

Top flow. The tree stage with the new trunks (yser_fld-cts-17; record of the tree stage),
global route with 40 over capacity and none after the repair, detailed route with no
violation in 49 minutes and no antenna net left (yser_fld-route-27), then three timing-ECO
passes on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
   * - before the first pass (yser_fld-eco-8)
     - -0.424
     - -0.071
   * - after the first pass's route
     - +0.036
     - +0.054
   * - after the second pass's route
     - +0.111
     - +0.053
   * - after the third pass's route (yser_fld-eco-9)
     - +0.113
     - +0.053

The -0.424 ns before the first pass were the SRAM reads, which the delay cells ahead of the
capture gates mend (four at most, bank 3). The second pass's route left one net over its
slew limit, which the third pass mended with two buffers.

Top sign-off (yser_fld-signoff-11, 46 minutes)::

   SIGNOFF OPEN yser_fld (not signed off): 28 passed; open: gatesim, routing; not applicable: frozen, rebuilt, faults, record
   slack setup/func/slow_1p08V_125C 0.1343 ns, u_time_base.frame_cycle[0]$_DFF_PN0_/Q to u_smp_buf.write_word[40]$_DFFE_PN0P_/D
   slack hold/func/fast: +0.0535 ns; hold/shift/fast: +0.1001 ns; output_setup/func/slow: +0.736 ns
   clocks port_skew/func/slow_1p08V_125C/clk_sample 0.27036 ns (at most 0.76293)
   clocks port_skew/shift/slow_1p08V_125C/clk_core 0.848 ns (at most 1.2)
   electrical: 0 pins over slew, capacitance or fanout in either mode
   ir drop/VDD 1.7757 % (at most 2); ir drop/VSS 1.5067 % (at most 2)
   drc 3 of 3 items passed; lvs 27 of 27 items passed

The two open items are the ones that ``signoff/pending`` lists: gatesim's ``test=modes``, a
listed miss of the testbench, and the routing check's top layer, a ``tool:`` row.

Own checks on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - utilization (``make own-utilization``)
     - pass, 52.67% of the core (43.93% with the rake by its cells)
   * - top layer (``make own-top-layer``)
     - pass, no wiring above Metal5 on 35,185 nets
   * - scan shift, top and rake
     - pass, 15,511 flops in four chains (seed 1195594927); rake 10,913 (seed 635150794)
   * - four-state reset
     - pass, 10 control outputs known from reset to 20 us
   * - sample clock (``make own-clock-sample``)
     - pass: insertion 2.975 to 3.441 ns and skew 0.466 ns at slow, 0.247 ns at typical,
       0.151 ns at fast
   * - flat timing (``make own-flat-timing``)
     - **fails** at slow in func, -0.035 ns (TNS -0.084 ns), from ``u_rake/ds_sector[0]``
       through the top's decode to ``u_combiner.in_i0[0]``; hold +0.292 ns there, every other
       corner and mode passes. Sign-off of the top, on the rake's view, reads the same
       path through ``ds_sector[0]`` at +0.222 ns (its worst path to that register comes
       from ``ds_sector[2]``). The two differ at the first gate after the rake's pin: the
       pin drives 0.522 pF of top wiring, and the view gives it 0.637 ns of slew and
       ``_28402_`` (``sg13g2_inv_2``) 0.368 + 0.782 ns, where the flat netlist has the
       rake's ``sg13g2_buf_4`` drive that load and reads 1.508 ns from its output to the
       inverter's. The view's output slew is the optimistic part.
   * - strict antennas, rake
     - pass, no ratio at a limit
   * - strict antennas, top (``make own-antenna-strict-yser_fld``, 74 minutes)
     - **fails**: two gates above the allowance, ratio 402 on Metal4 against 200, both at
       (1892.5, 2413) um, and 18 within it (worst 202.3). The gate is ``_34374_``
       (``sg13g2_nor2_1``) on the rake's output ``pil_sum_q[1]``; its diode
       ``rake_edge_diode_223`` stands 22 um away and the router joined it to the net on
       Metal5 only, so while Metal4 is made the gate sees the net's Metal2 to Metal4 wiring
       without it. Of the 366 diodes that the route stage puts beside the rake's pins, the
       gates that the rake drives and the SRAMs' clock pins, legalisation left 197 more than
       10 um and 149 more than 20 um from the pin they guard (up to 89 um), in the crowded
       strip along the rake's edge; on the other nets the router still joined the diode
       below the gate's top layer.
   * - failing inputs of the simulation, antenna, utilization, clock, timing and top-layer
       checks
     - each fails as it must

Changed chip (yser_fld-pilot-5, yser_fld_eco-signoff-3). The ECO's first route took 67
minutes: its detailed router held 4 to 8 Metal2 violations from the 13th to the 42nd
iteration and ended at none on the 43rd. Its timing repair, on the routed extraction, went
from -0.006 ns to +0.128 ns and +0.130 ns. Sign-off (45 minutes)::

   SIGNOFF OPEN yser_fld_eco (not signed off): 29 passed; open: gatesim, routing; not applicable: rebuilt, faults, record
   frozen ports, pins, pin_order, outline: 0 changes
   goals cells_added 1096 (at most 1600), cells_moved 1 (at most 2000), nets_rerouted 2327 (at most 3000)
   bench: 11 of 11 runs pass, test=colocated among them; 96 core cycles a chip
   setup +0.1308 ns at slow; hold +0.0535 ns in func and +0.1014 ns in shift at fast; IR 1.78% VDD

Its own checks: flat timing fails as the frozen chip's does (-0.043 ns at the rake's edge,
TNS -0.115 ns); the sample clock (insertion 2.975 to 3.441 ns, skew 0.466 ns), utilization
(52.76%), the top layer, scan shift (seed 469687408), four-state reset and the macro check
(269 macros and pads in place) pass. Its strict antenna run (70 minutes) ended after this
record was first written, and fails as the frozen chip's does: the same two violations
above the allowance, ratio 402.0 on Metal4 at (1892.5, 2413) um, and 18 within it.

Second build: the rake's outputs
--------------------------------

The two own checks that failed above share a cause at the rake's outputs (timing-ECO record,
Buffers at the rake's outputs). The same tree (``/var/cache`` clean clone, every stage kept
by content) was taken on by the same command after each fix:

- 08:26, ``0c7c126``: a buffer of the top's own at each rake output whose loads lie more
  than 100 um from its pin (115 of 188), placed and routed at the start of the first
  timing-ECO pass. The three passes ran again (yser_fld-eco-10), then the final stage, the
  pilot-filter ECO and every sign-off step. The rake's sign-off ran again on its unchanged
  layout (rake-signoff-9, SIGNOFF PASS, the same figures).
- 10:49, ``a03a9f0``: the strict antenna deck found the fault moved to two of the new
  buffers; a diode at each buffered rake pin, in a stage of its own after the third pass
  (``diodes``, yser_fld-eco-11). The build was stopped while the changed chip's sign-off
  (on yser_fld-pilot-6) and its strict antenna run were under way, and resumed.

On yser_fld-eco-10, at ``0c7c126`` (top sign-off yser_fld-signoff-12, 47 minutes)::

   SIGNOFF OPEN yser_fld (not signed off): 28 passed; open: gatesim, routing; not applicable: frozen, rebuilt, faults, record
   setup +0.1140 ns at slow (func), hold +0.0522 ns in func and +0.1011 ns in shift at fast
   clocks port_skew/func/slow_1p08V_125C/clk_sample 0.26244 ns (at most 0.76293)
   clocks port_skew/shift/slow_1p08V_125C/clk_core 0.86353 ns (at most 1.2), 0 of 4598 port registers over
   ir drop/VDD 1.7758 %, drop/VSS 1.5068 % (at most 2); drc 3 of 3, lvs 27 of 27 passed

Own checks on it: flat timing passes in both modes at every corner (setup +0.114 ns at
slow in func, +0.225 ns at the rake's edge, where it had read -0.035 ns; hold +0.052 ns at
fast); the sample clock passes (insertion 2.977 to 3.441 ns, skew 0.464 ns at slow);
utilization 52.70%, the top layer (35,318 nets), scan shift (seed 464752795) and four-state
reset pass; the strict antenna deck fails with 6 violations at the inputs of two of the
new buffers, ratio 387.9 and 370.5 on Metal4 (74 minutes).

The pilot-filter ECO on yser_fld-eco-10 (yser_fld-pilot-6) put in the same cones (1,096
cells in, 60 of them fanout buffers, 510 out); its first route took 33 minutes and two
detailed-routing rounds, and its repair went from -0.244 ns after that route to +0.161 ns
after the first pass and +0.161 ns after the second, hold +0.052 ns. Its sign-off was
stopped with the build.

Release runs on that layout (``signoff run --release``, each with its own ``--out``):

- ``signoff/rake.toml``: SIGNOFF PASS, 28 passed (rake-release-1).
- ``signoff/yser_fld.toml`` on yser_fld-eco-10: gatesim and routing FAIL, since a release
  run takes no pending row; every other group that had ended when the build was resumed
  passed (yser_fld-release-1).

On yser_fld-eco-11, at ``a03a9f0`` (the diodes stage: 115 diodes at the buffered rake
pins, routed in one round with no antenna net; setup +0.114 ns and hold +0.052 ns after its
route, as before it). Rake sign-off rake-signoff-10 (28 minutes)::

   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Top sign-off yser_fld-signoff-13 (56 minutes, beside the changed chip's route)::

   SIGNOFF OPEN yser_fld (not signed off): 28 passed; open: gatesim, routing; not applicable: frozen, rebuilt, faults, record
   setup/func/slow_1p08V_125C 0.11363 ns, u_time_base.frame_cycle[0]$_DFF_PN0_/Q to u_smp_buf.write_word[40]$_DFFE_PN0P_/D
   hold +0.0522 ns in func, +0.1011 ns in shift at fast; output_setup/func/slow +0.8138 ns
   port_skew/func/slow_1p08V_125C/clk_sample 0.26251 ns (at most 0.76293)
   port_skew/shift/slow_1p08V_125C/clk_core 0.86328 ns (at most 1.2), 0 of 4598 port registers over
   drop/VDD 1.7758 %, drop/VSS 1.5068 % (at most 2); drc 3 of 3, lvs 27 of 27; mutants 90.0% and 85.0%

Own checks on it, every one passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - flat timing (``make own-flat-timing``)
     - pass in both modes at every corner: setup +0.114 ns at slow in func, +0.213 ns at the
       rake's edge; hold +0.052 ns at fast
   * - strict antennas, top (81 minutes)
     - pass: no gate above the allowance, 18 within it (worst ratio 202.3 on Metal3, at the
       same places as on yser_fld-eco-9)
   * - strict antennas, rake
     - pass, no ratio at a limit
   * - sample clock
     - pass: insertion 2.977 to 3.441 ns, skew 0.464 ns at slow, 0.251 ns at typical,
       0.167 ns at fast
   * - utilization
     - pass, 52.71% (43.97% with the rake by its cells)
   * - top layer
     - pass, no wiring above Metal5 on 35,318 nets
   * - scan shift, top and rake
     - pass, 15,511 flops (seed 53963973); rake 10,913 (seed 759471040)
   * - four-state reset
     - pass, 10 control outputs known from reset to 20 us
   * - failing inputs
     - each fails as it must

Release 1.0's layout picture (``runs/yser_fld-final.png``, since redrawn from the release
1.1 build's GDS by the same command) was drawn from the sealed, filled GDS of this layout by ``python3 scripts/picture.py build/yser_fld/gds/yser_fld.gds
runs/yser_fld-final.png --lyp $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
--layers 10/0,30/0,50/0,67/0,126/0,134/0,39/0`` (Metal2 to Metal5, the top metals and the
seal ring's outline layer), with the kit's klayout module.

The changed chip on yser_fld-eco-11 (yser_fld-pilot-7; pilot-filter ECO record) and its
sign-off yser_fld_eco-signoff-5 (60 minutes)::

   SIGNOFF OPEN yser_fld_eco (not signed off): 29 passed; open: gatesim, routing; not applicable: rebuilt, faults, record
   frozen ports, pins, pin_order, outline: 0 changes
   goals cells_added 1096 (at most 1600), cells_moved 0 (at most 2000), nets_rerouted 2376 (at most 3000)
   setup/func/slow_1p08V_125C 0.10562 ns; hold +0.0522 ns in func, +0.1011 ns in shift at fast
   port_skew clk_sample 0.26264 ns, shift clk_core 0.85895 ns at slow; drop/VDD 1.776 %, drop/VSS 1.5069 %
   bench 11 of 11 runs, 96 core cycles a chip; drc and lvs pass

Its own checks: flat timing passes (+0.106 ns at slow, +0.212 ns at the rake's edge, hold
+0.052 ns at fast), the sample clock (insertion 2.977 to 3.441 ns, skew 0.464 ns),
utilization (52.80%), the top layer (35,904 nets), scan shift (seed 680533234), four-state
reset, the macro check (269 macros and pads in place) and the strict antenna deck (80
minutes; none above the allowance, 18 within it, worst 202.3 on Metal3) pass.

A first ``signoff run --release`` of the changed chip (yser_fld_eco-release-1) was started
a few seconds before the changed chip's sealed GDS had been written in full, and compared
the database of yser_fld-pilot-7 with a GDS that was not its own: drc and lvs failed on
22,055 shapes and 2,234 cells that differ between the two, and gatesim and routing on the
two pending rows. Its drc and lvs outcome says nothing of the layout; the run was repeated
on the finished GDS (yser_fld_eco-release-2, 53 minutes)::

   SIGNOFF FAIL yser_fld_eco (not signed off): 30 passed; failed: gatesim, routing; not applicable: rebuilt, faults
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed

So on both chips a release run fails on the two pending rows alone.
