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

Each restart stopped the sign-off steps that were running, the rake's among them; the top's
sign-off of 02:29 found no finished run of the rake and reported ``lvs`` in error and
``levels`` failed for that reason alone.

Results
-------

Rake (rake-signoff-6, 29 minutes)::

   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=39748 cell_area_um2=1.0891e+06 wire_length_um=2.3037e+06 power_mw=132.96
            setup_slack_ns=0.43806 hold_slack_ns=0.029589 timed_endpoints=54927

Top flow (yser_fld-route-26, yser_fld-eco-7). Global route placed 356 diodes on the nets
across the rake's edge and ended with no overflow after its repair, and detailed routing
with no violation (46 minutes). The timing ECO's two passes, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
   * - before the first pass
     - -1.635
     - -0.109
   * - after the first pass's route
     - -0.150
     - +0.035
   * - after the second pass's route
     - +0.128
     - +0.050

The last previous layout read -1.244 ns before the first pass and +0.111 ns at sign-off.
The flow's report still lists the repeater ``clkbuf_smp_south_east_trunk_2`` at 2.85 ns
of input slew against its 2.51 ns limit: the sample trunk's span across the rake now
carries 0.875 pF, where the previous route of the same net carried 0.635 pF. Sign-off's
electrical check will judge it.

Own checks that had ended at this record's writing, all passing: the rake's scan shift and
strict antennas, four-state reset on both chips, the failing inputs of the simulation and
antenna checks, utilization, the top layer, and the moved-macro input of the ECO's macro
check.

Not yet run at this record's writing: the top's sign-off, the ECO on the new database, the
changed chip's sign-off, and the own checks that read their results.
