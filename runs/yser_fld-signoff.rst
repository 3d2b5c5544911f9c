Top: first whole sign-off (yser_fld-signoff-1)
==============================================

The layout of yser_fld-route-19 (halo round the rake, last antenna step), sealed and
filled by ``make gds-yser_fld``, judged by the whole run::

   signoff run signoff/yser_fld.toml -j 6 --record

in both modes (``func``, ``shift``) at the slow, typical and fast corners, with the rake by
the views of its routed layout. A first start of this run was stopped after three minutes,
since the pending list still held a row for every check, so that checks which passed
failed on their stale rows; the list was rewritten to the misses that an earlier run on
yser_fld-route-18 had shown, and the run started again.

Passed
------

lock, design, size, structure (44 lock-up latches listed), equiv (with ``scan_en`` and
``test_mode`` at 0), crossings (13 items, with the entries of the top's configuration),
placement, antenna, bench, grid, parasitics, constrained, exceptions, coverage, corners,
power, lvs (27 items), macros, rtl and mutants.

Failed, and listed in ``signoff/pending``
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause, as read from the reports
   * - slack
     - setup -1.657 ns (``u_smp_fifo.rd_hold`` to ``rd_empty``), E2 to E3 -1.534 ns,
       recovery -2.079 ns (``u_rst_sync_dp`` to the FIFO store) at slow; hold -0.029 ns
       at fast; shift hold -0.154, -0.160, -0.264 ns (16 to 25 endpoints)
     - repair on global-route estimates, before the antenna diodes; routed loads of the
       band's OR levels and the reset trees about three times the estimates (top routing
       record, Timing after routing)
   * - electrical
     - 412 pins over the slew limit, 87 over capacitance at slow; ``clkbuf_0_clk_spi``
       fanout 16 against 8
     - the same nets, and the output pads, whose own Liberty limits (2.1 pF, 1.2 ns) lie
       under the specification's 10 pF board load
   * - clocks
     - shift-mode port skew of ``clk_core`` 1.811 ns (slow), 1.303 ns (typical) against
       1.2 ns
     - the registers of the sample islands are clocked in shift through the test muxes,
       up to 4.95 ns against a mean of 3.14 ns
   * - sdc
     - sample bus [4.915, 15.92] ns against [2, 13] at the pin
     - the SDC counts port delays from the mean clock arrival; at pads sign-off reads
       them against the pin edge
   * - ir
     - 2.67% on VDD, 2.39% on VSS against 2%, inside the rake at (1225, 2053) um
     - five pads a rail, a 5 um ring and 2.2 um straps at a 75.6 um pitch over a rake
       that draws 126.3 mW in its own run
   * - gatesim
     - the modes run fails from every start: ``sym_data 07`` in test mode at 14.967 us
     - the bench holds ``sym_data[3:0]`` to 0 in test mode, as the RTL drives them; on the
       final netlist they carry the scan outputs, as the specification says
   * - drc
     - AFil.g2 in three 800 um windows; 262 NW.b1 near y = 1773 um in the east of the core;
       one M2.b; 285 M2.d and 70 M3.d (extra rules) over the rake's area
     - read from the decks that had ended when this record was written; the density
       window is short of Activ where the core holds little logic, and the extra rules'
       markers lie where the top's fill meets the rake's wiring; the bond pads' Pad.fR
       markers are the kit's own and are not counted
   * - routing
     - top_layer: 36 nets above Metal5
     - the 36 signal bond pads, the top's ports, on TopMetal2; a ``tool:`` row, and
       ``make own-top-layer`` stands in (no signal or clock wire above Metal5)

The project's own checks on this layout
---------------------------------------

- ``make own-flat-timing`` (both levels' final netlists and the run's parasitics, one
  corner a session): func setup -2.135 ns at slow, func hold -0.051 ns at fast; shift hold
  -0.209, -0.204, -0.316 ns; func at typical passes (setup +1.872, hold +0.010 ns). The
  rake's edge: setup -1.243 ns at slow, hold +0.156 ns at fast.
- ``make own-clock-sample`` on the run's parasitics: 451 sinks, insertion 2.756 to
  3.101 ns and skew 0.345 ns at slow, skew 0.367 ns at typical and 0.346 ns at fast;
  passes against 3.5 and 0.6 ns.
- ``make own-utilization``: 52.44% with the rake by its outline (42.83% by its cells);
  passes.
- ``make own-scan-shift`` (seed 2030758466) and ``own-scan-shift-rake``: pass.
- ``make own-xprop``: passes, ten control outputs known from reset to 20 us.
- ``make own-top-layer``: passes, no wire or via of 34,119 routed signal and clock nets
  above Metal5.
- ``make own-antenna-strict-yser_fld`` on the sealed GDS (99 minutes, one thread): fails.
  Two gates inside the rake, 10 um above its south edge at (802.3, 1412.9) um, reach a
  Metal4 ratio of 222.7 against 200 and the check's allowance of 220; eight more stand
  within the allowance (worst 210.2). The rake alone passes the same check, so these come
  from the top's wiring on nets that cross the rake's edge, beyond the diodes that the
  route step places beside the rake's pins. Listed.
- ``make own-checks-bad``, ``own-sim-bad``, ``antenna-strict-bad``: each check fails on
  its failing input.

A repair on the flow's own SPEF
-------------------------------

One trial, outside the flow, read the routed database with the final stage's own SPEF
(setup -1.325 ns), ran ``repair_design`` and ``repair_timing`` under an incremental global
route, and routed again. The resizer then reported +0.003 ns, but a new extraction of
the result, written and read back, gave -1.284 ns: under the incremental global route the
resizer times the nets on global-route estimates, not on the SPEF, and so it sees the
same optimistic loads as the flow. The next repair must time on extracted loads, or make
the estimates meet them (the routed length against the global route, and the layer
capacitance of the platform's estimate), before it can close this layout.

Second whole run, to its verdict (yser_fld-signoff-2)
=====================================================

The same layout (yser_fld-route-19), with three changes to the configuration and the
bench, all committed before the run:

- ``patience = 2`` and ``[decks] extra_rules = false``: the kit's extra rules are left out,
  as a release of over 10,000 cells leaves them out, since two of their parts had not ended
  after 140 minutes in yser_fld-signoff-1; signoff prints a note on every run that they
  were not run. Their markers from yser_fld-signoff-1 (285 M2.d and 70 M3.d over the
  rake's area) stand as a project row in ``signoff/pending``.
- ``[[timing.macro_pin]]`` for the output pads' ``pad`` pins, which drive the
  specification's 10 pF board load, above the pad's own Liberty limit.
- The bench's ``modes`` run holds ``sym_data[3:0]`` in test mode to known values instead of
  0: the interface gives them as the scan chains' outputs there (Yser-FLD interface,
  section Pins), and the final netlist drives them so.

Verdict: ``SIGNOFF FAIL yser_fld (not signed off): 22 passed; failed: gatesim; open:
routing, ir, drc, slack, clocks, electrical, sdc`` (83 minutes at 6 jobs). gatesim now
passes all 17 of its runs; it failed only on its stale row in ``signoff/pending``, which
was removed after the run. Every other miss is open on its row.

.. list-table::
   :header-rows: 1

   * - Check
     - yser_fld-signoff-2
   * - slack
     - recovery -2.079 ns, setup -1.657 ns at slow; hold -0.029 ns at fast; shift hold
       -0.154, -0.160, -0.264 ns (as in yser_fld-signoff-1)
   * - electrical
     - slew: 394 pins at slow (worst ``u_pad_test_mode`` p2c 3.615 ns against 1.2 and
       ``_28438_/A`` 4.634 ns against 2.507); capacitance: 69 pins at slow (worst
       ``u_smp_fifo.store[12]`` Q, 663.5 fF against 300); fanout: ``clkbuf_0_clk_spi`` 16.
       The output pads now pass as listed board pins.
   * - clocks
     - shift port skew 1.811 ns (slow), 1.303 ns (typical) against 1.2
   * - sdc
     - port delays from the mean clock arrival, read at the pin: sample inputs [4.915,
       15.92] ns against [2, 13]
   * - ir
     - 2.6745% on VDD, 2.3893% on VSS, worst inside the rake at (1225.48, 2052.54) um
   * - drc
     - main and density decks: AFil.g2 in three 800 um windows at x = 2400 um; NW.b1 132
       markers at y = 1847 um, x = 2259 um and east, on the row 2.18 um above the deskew
       SRAM (rows 2.24 um from the other SRAMs are clean); 752 Pad.fR markers inside the
       kit's pads, not counted
   * - routing
     - top_layer, the 36 bond pads on TopMetal2 (``tool:`` row; tried again with signoff
       1.6d, unchanged)

Correction to the first record: the trial repair on the flow's own SPEF (above) ran with no
parasitic estimate set, so the resizer gave every net that it changed a wire-load estimate
(EST-0027: no estimated parasitics, wire load models used), which has no wire load here.
That, and not the incremental global route, is why it read +0.003 ns against -1.284 ns
extracted.

Third whole run, after the timing ECO (yser_fld-signoff-3)
==========================================================

The layout of yser_fld-eco-2 (yser_fld-route-19 with the two passes of the timing ECO
stage), sealed and filled, by the same command and configuration as yser_fld-signoff-2.

Verdict: ``SIGNOFF OPEN yser_fld (not signed off): 23 passed; open: routing, ir, drc, slack,
clocks, electrical, sdc`` (about 57 minutes at 6 jobs). Every miss stands on its row in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - yser_fld-signoff-2 (before the ECO)
     - yser_fld-signoff-3 (after it)
   * - slack: setup at slow
     - -1.657 ns
     - -0.738 ns (``u_combiner.forward`` to ``ram_din``; 18 endpoints)
   * - slack: recovery at slow
     - -2.079 ns
     - -0.678 ns (``u_rst_sync_smp`` to the symbol FIFO store)
   * - slack: output setup at slow
     - met
     - -0.137 ns (``sym_data[1]``)
   * - slack: hold at fast, func and shift
     - -0.029 ns, shift -0.264 ns
     - -0.099 ns in both modes (``u_hbf_decim.history`` to ``outer_a``)
   * - electrical at slow
     - 394 slew, 69 capacitance pins, fanout 16
     - 20 slew, 18 capacitance pins, fanout passes
   * - clocks: shift port skew at slow
     - 1.811 ns
     - 2.050 ns
   * - drc
     - AFil.g2 in 3 windows, 132 NW.b1
     - 2 NW.b1 at the deskew SRAM's top corners; AFil.g2 passes
   * - ir
     - 2.67%
     - 2.67% (unchanged grid)
   * - sdc, routing top_layer
     - open
     - open, unchanged

The project's own checks on this layout: ``own-utilization`` 52.62% (passes),
``own-top-layer`` passes, ``own-xprop`` passes, ``own-scan-shift`` passes (seed 992101793;
4 chains, 15,037 flops). ``own-flat-timing`` fails: func setup -0.996 ns at slow, hold
-0.131 ns at fast and -0.052 ns at typical. ``own-clock-sample`` fails where it passed
before: skew 0.921 ns at slow and 0.671 ns at typical (0.578 ns at fast passes), since
routing every net again lengthened the east island's first trunk net from 3098 to 3966 um
and shortened the south-east one from 3813 to 2983 um. The next version of the stage is to
keep the clock nets' wires, and to carry the keep-out strips past the SRAMs' corners.

``make own-antenna-strict-yser_fld`` on the sealed GDS of yser_fld-eco-2 (83 minutes)
passes: no ratio above the allowance of 1.1 times the limit, two within it, the worst 218.2
against 200 on Metal4 at (2152.2, 1741.4) um.

Sign-off of the ECO on sign-off's extraction (yser_fld-signoff-4)
------------------------------------------------------------------

yser_fld-eco-3 (the timing ECO of the timing ECO record, on sign-off's extraction and routing
only the changed nets, run on yser_fld-route-19's routed database in a copy of the build),
sealed and filled, judged by a whole run of the configuration as it stood for that layout
(``signoff run signoff/yser_fld.toml -j 6``, without ``--record``). Its verdict was
``SIGNOFF FAIL``; every failure but two was a pending row that the run found stale:

.. list-table::
   :header-rows: 1

   * - Check
     - yser_fld-signoff-3
     - yser_fld-signoff-4
   * - slack
     - setup -0.738 ns, recovery -0.678 ns, hold -0.099 ns
     - passes: setup +0.079 ns, hold +0.052 ns (the stage's own figures were +0.079 and
       +0.052 ns)
   * - electrical
     - 20 slew, 18 capacitance pins
     - passes
   * - drc
     - 2 NW.b1
     - passes (main and density decks; the bond pads' Pad.fR markers are the kit's own)
   * - clocks: shift port skew at slow
     - 2.050 ns
     - 1.891 ns, typical 1.364 ns: open
   * - sdc
     - open
     - open, unchanged constraints

Two items are not valid for this layout, because of the copied build folder and not of the
design: the copy held no sign-off run of the rake, so ``levels`` and ``lvs`` (inside/rake)
failed on it, and ``ir`` ran without the rake's 126 mW (0.76% on VDD, with a top total of
50.3 mW that ``record`` also flagged). The run shows that the stage's figures now match
sign-off's on the same layout, and that routing only the changed nets keeps the trunks
and the NW.b1 keep-out. The next full run takes these changes with the others of this pass.

Whole sign-off of the closure pass (yser_fld-signoff-5)
-------------------------------------------------------

yser_fld-route-21 with its timing ECO (yser_fld-eco-4), sealed and filled by
``make gds-yser_fld``, judged by ``signoff run signoff/yser_fld.toml -j 8 --record`` in both
modes at every corner. The run found the pending rows of slack, electrical, sdc and ir
stale: each of those checks passed, and a stale row fails its check. It also failed
``levels``: the rake's own run (rake-signoff-3) predates the change to
``rtl/async_fifo.sv``, which the rake's bench reads with the rest of the RTL, so the rake
was signed off again (rake-signoff-4). The verdict read ``SIGNOFF FAIL``; the stale rows are
removed. Setup slack in the run's figures is +0.183 ns and hold +0.052 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - yser_fld-signoff-3
     - yser_fld-signoff-5
   * - slack
     - setup -0.738 ns, recovery -0.678 ns, output -0.137 ns, hold -0.099 ns
     - passes in both modes at every corner
   * - electrical
     - 20 slew, 18 capacitance pins
     - passes (antenna diodes count as capacitance, not fanout)
   * - sdc
     - port delays from the mean arrival
     - passes, budgets from the pin edge
   * - ir
     - 2.67% VDD, 2.39% VSS
     - 1.70% VDD, 1.44% VSS, with the rake's 126 mW (176 mW in all)
   * - clocks: shift port skew at slow
     - 2.050 ns, 428 registers over
     - 1.549 ns, 3 registers over (``u_smp_buf.underflow`` at 4.618 ns, mean 3.069 ns);
       typical 1.209 ns: open
   * - drc
     - 2 NW.b1
     - NW.b1 passes; 1 TM2.bR marker: the topmost 10 um TopMetal2 strap, top edge at
       y 2967.0 um, runs 4.8 um from the 5 um core ring (y 2971.8 um) from x 390.6 to
       2963.2 um, against 5.0 um where a line is wider than 2.5 um. With 2.2 um straps the
       gap was 8.7 um. Open, for the next floorplan
   * - routing top_layer
     - ``tool:`` row
     - ``tool:`` row, unchanged

Passed as before: lock, design, size, structure, equiv, crossings (with the store reset's
entry removed), placement, parasitics, corners, antenna, constrained, exceptions, bench,
grid, coverage, gatesim, power, macros, rtl, mutants and lvs.

Own checks on this layout: ``own-utilization`` 52.67% (passes), ``own-top-layer`` passes
(35,174 nets), ``own-scan-shift`` passes (seed 2041951911, 15,037 flops), ``own-xprop``
passes, ``own-clock-sample`` passes (skew 0.591 ns at slow, 0.582 ns at typical, 0.516 ns
at fast; insertion 2.830 to 3.421 ns at slow). ``own-flat-timing`` fails in func at slow
only: -0.120 ns (TNS -0.479 ns) inside the rake, ``frame_cycle`` to a finger's
``start_phase``, and -0.061 ns at the rake's edge; hold passes at every corner in both modes
(+0.021 ns at fast in shift).

``make own-antenna-strict-yser_fld`` on this GDS (70 minutes) fails: 4 gates above the
allowance of 1.1 times the limit, Ant.b_Metal4 at ratio 247.8 against 200 at (819.6, 1411
to 1413) um and 223.4 at (2148.6, 1758 to 1760) um, and 6 within it. The ECO's antenna
rounds use the kit's checker in OpenROAD, which passes them; the strict copy counts a
driver that only a higher metal joins as no protection. Listed, for the ECO's antenna step.

The rake was signed off again on its unchanged layout, since its bench reads the changed
FIFO with the rest of the RTL: rake-signoff-4, ``SIGNOFF PASS`` (28 passed, 30 minutes at
``-j 6``).

Whole run on the closure pass's layout (yser_fld-signoff-6)
-----------------------------------------------------------

``signoff run signoff/yser_fld.toml -j 6 --record`` on yser_fld-route-24 with its timing ECO
yser_fld-eco-5 (the rake of rake-final-5), 49 minutes, beside the pilot-filter ECO's flow:

::

   SIGNOFF FAIL yser_fld (not signed off): 24 passed; failed: gatesim, drc, slack, clocks,
   electrical; open: routing

drc and clocks failed only on their pending rows, which no longer had anything to hold
(the rows are gone): the back-end deck's only markers are the kit's Pad.fR where a bond pad
meets its cell (not counted), so TM2.bR passes, and the shift-mode port skew passes.

.. list-table::
   :header-rows: 1

   * - Item
     - yser_fld-signoff-5
     - yser_fld-signoff-6
   * - setup, func, slow
     - +0.183 ns
     - +0.096 ns (``u_smp_fifo.rd_empty`` to ``u_smp_buf.write_word[4]``)
   * - hold, fast, both modes
     - +0.052 ns
     - func +0.055 ns; shift -0.027 ns, 4 endpoints on the FIFO's read pointer into its
       write-side synchronizer: open
   * - shift port skew of clk_core, slow / typical / fast
     - 1.549 / 1.209 / 0.975 ns
     - 1.037 / 0.836 / 0.682 ns (latest ``u_smp_rx.fifo_data[10]`` at 4.139 ns, mean
       3.101 ns): passes
   * - electrical
     - passes
     - fanout 9 against 8 on one leaf feed of the core tree (two SRAM clock buffers and a
       split buffer): open; ``clock.tcl`` passes over full feeds from the next tree
   * - drc (main and density decks)
     - 1 TM2.bR
     - passes
   * - static drop
     - 1.70% VDD, 1.44% VSS
     - 1.71% VDD, 1.45% VSS
   * - power (workload)
     - 176.7 mW
     - 177.9 mW
   * - gatesim
     - passes
     - ``test=modes`` fails at every seed: the bench reads STATUS.FRAME_ERR after 16
       cycles of scan shift, and this layout's chains shift a 0 into it; the RTL bench
       passes; the test stays, as a listed miss
   * - routing top_layer
     - ``tool:`` row
     - ``tool:`` row, tried again: the bond pads are still counted

The shift hold miss was read by the timing ECO too: its last shift-mode repair left
+0.055 ns, and its last route, after which it times the functional mode alone, moved those
nets. The pilot-filter ECO on this database repairs the same four endpoints in its first
pass (-0.027 to +0.053 ns).

Own checks on this layout:

- ``make own-flat-timing``: func setup -0.063 ns at slow (TNS -0.239 ns) on the same
  sample path as sign-off's worst, which sign-off reads at +0.096 ns; shift hold -0.059 ns
  at fast on the FIFO pointer crossing; the rake's edge +0.067 ns setup (-0.061 ns before),
  and no path inside the rake among the worst (-0.120 ns before); other corners and modes
  pass. Fails, listed.
- ``make own-clock-sample``: skew 0.373, 0.379 and 0.331 ns, insertion at most 3.177 ns:
  passes (0.591 ns of skew before).
- ``make own-utilization``: 52.65%: passes. ``make own-top-layer``: passes (35,231 nets).

The kit's extra rules in a run of their own (yser_fld-extra-1)
--------------------------------------------------------------

``signoff run signoff/yser_fld_extra.toml --only drc -j 2`` on yser_fld-eco-4's sealed GDS,
with every time-out eight times the default, ended in 110 minutes (6,596 s)::

   FAIL  drc          3 of 4 items passed, 6596 s
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (1676.92, 2969.40)
           note: black boxes, not checked inside: rake (passed in build/signoff/rake/report.json)

The extra deck marked 285 M2.d and 70 M3.d, the minimum areas of Metal2 and Metal3
(0.144 um2). Every marker lies inside the rake's outline, spread over its interior from
x 578 to 1845 um and y 1442 to 2640 um, on shapes of about 0.2 by 0.57 um; the check takes
the rake as a black box, so none is counted, and the rake's own run passes the same rules
(rake-signoff-5, six parts of the extra deck, no marker). They are not the top's fill,
whose pieces are at least 1 um wide. Their cause is not found. The one failing item was the
main deck's TM2.bR, which this pass's floorplan moved and yser_fld-signoff-6 passes. The
extra rules were not run on this pass's GDS.

yser_fld-signoff-7
------------------

``signoff run signoff/yser_fld.toml -j 6 --record`` on yser_fld-route-25 with its timing ECO
yser_fld-eco-6 (the tree rebuilt with no leaf feed over eight pins, the timing ECO's shift
hold repaired to a 0.10 ns margin, two antenna nets given diodes beside their gates). The
run read the pending list of the last pass::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row yser_fld:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row yser_fld:slack: remove the row
   OPEN  routing      5 of 6 items passed
   OPEN  gatesim      15 of 16 items passed
   PASS  drc          3 of 3 items passed, 2891 s
   SIGNOFF FAIL yser_fld (not signed off): 26 passed; failed: slack, electrical; open: gatesim, routing

Both failures are the rows of misses that this layout no longer has, which came out of
``signoff/pending``. What remains open is the ``tool:`` row of the routing check's top layer
and gatesim's ``test=modes`` on the final netlist, a listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - yser_fld-signoff-6
     - yser_fld-signoff-7
   * - setup at slow, func
     - +0.096 ns
     - +0.111 ns (``u_rake/ds_sector[2]`` to ``u_combiner.in_hslot[1]``)
   * - hold at fast, func and shift
     - +0.055 and -0.027 ns
     - +0.100 and +0.100 ns
   * - output setup at slow
     - +1.281 ns
     - +1.070 ns (``sym_data[1]``)
   * - recovery at slow
     - passes
     - +0.499 ns
   * - shift port skew of clk_core at slow
     - 1.037 ns
     - 0.996 ns (limit 1.2 ns)
   * - clock slew, worst clock pin at typical
     - passes
     - 66.2 ps (limit 150 ps)
   * - fanout on clock nets
     - 9 on one leaf feed
     - none over 8
   * - static IR drop, VDD and VSS
     - 1.71%, 1.45%
     - 1.71%, 1.45%
   * - power, typical, workload
     - 177.9 mW
     - 177.8 mW
   * - drc (main and density decks)
     - passes
     - passes (752 markers inside pads, where a bond pad meets its I/O cell, not counted)

Own checks on this layout (``make own-flat-timing own-clock-sample own-utilization
own-top-layer own-scan-shift own-xprop``), all passing:

- flat timing, both levels' netlists and sign-off's parasitics, now with the Liberty that
  sign-off reads: func setup +0.053 ns at slow (the rake's edge), hold +0.092 ns at fast;
  shift hold +0.092 ns. The last pass's -0.063 ns on ``u_smp_fifo.rd_empty`` to
  ``u_smp_buf.write_word[4]`` came from the kit's own copy of the standard-cell Liberty
  (revision 0.1.4), 0.159 ns slower on that path than the flow platform's (0.1.3), which
  the flow and sign-off read; with the platform's the check read +0.096 ns on
  yser_fld-signoff-6, sign-off's figure.
- clk_sample: skew 0.516, 0.545 and 0.498 ns at slow, typical and fast, insertion at most
  3.309 ns.
- utilization 52.71%; top layer (35,410 nets); scan shift through four chains, 15,037 flops
  (seed 1286370619); four-state reset, 10 control outputs known.

Strict antenna deck on this pass's GDS
--------------------------------------

``make own-antenna-strict-yser_fld`` on the sealed top of yser_fld-eco-6 (73 minutes) and on
the changed chip's (71 minutes), each::

   PASS antenna_strict yser_fld: 0 violations above the allowance of 1.1 x limit (0 report items),
   4 within it (18 report items), worst ratio 203.0 against 200 (Ant.b_Metal4), 31 categories read

The last pass's one gate above the allowance (222.9 at 1663.1, 690 um in the SRAM band) is
gone with the new route; the worst now stands at (1663.1, 487.9) um, 203.0.

The kit's extra rules on this pass's GDS (yser_fld-extra-2)
-----------------------------------------------------------

``signoff run signoff/yser_fld_extra.toml --only drc -j 2`` on yser_fld-eco-6's sealed GDS,
patience 8, 93 minutes (5,591 s)::

   PASS  drc          3 of 3 items passed, 5591 s
           note: black boxes, not checked inside: rake (passed in build/signoff/rake/report.json)
           note: not counted: 752 markers inside black boxes, where a bond pad meets its I/O cell

The extra deck's report (``drc/extra.lyrdb``) still holds 295 M2.d, 66 M3.d and 1 M4.d
markers, minimum areas; all 362 lie inside the rake's outline (564.48 to 1866.24 um by
1402.38 to 2702.70 um), which the check takes as a black box, so none is counted, and the
rake's own run passes the same rules.

Cause, found afterwards from the run's own files: the layout that the check reads
(``drc/checked.gds``) keeps the rake's own wires but none of its cells, via cells included,
since the rake is a black box there. Every marked shape is a short Metal2, Metal3 or Metal4
stub of the rake's routing whose landing pad is drawn in a via cell (``VIA_Via1_XY``,
``VIA_Via2_YX`` and the like); without that cell the stub alone is 0.058 to 0.114 um2. The
probe ``scripts/marker_areas.py`` merges each marked layer with every cell of the sealed GDS
(``build/yser_fld/gds/yser_fld.gds``): all 362 shapes are then at or above the minimum of
0.144 um2, the smallest 0.1459 um2 (M2.d at 1780.22, 2435.01 um); on ``drc/checked.gds`` it
finds all 362 below it. The markers are an artefact of the black-box view and no error of
the layout, which the check already says by not counting them; the pending row is removed.

yser_fld-signoff-8 to -11 (the whole build)
-------------------------------------------

The whole build from a clean checkout (``runs/whole-build.rst``) signed the top off four
times; the reasons and the fixes between them are in that record:

- yser_fld-signoff-8 (on yser_fld-eco-7): ``SIGNOFF FAIL``, electrical (a sample trunk
  repeater at 2.848 ns of slew) and clocks (clk_sample port skew 1.064 ns); ``lvs`` in
  error and ``levels`` failed only because the rake's run had been stopped beside it.
- yser_fld-signoff-9 (on yser_fld-eco-8, the trunks round the rake): clocks pass;
  electrical fails on one OR-tree net at 2.664 ns; stopped after 17 minutes.
- yser_fld-signoff-10 (on yser_fld-eco-9): ``lvs`` in error again, since it started while
  the rake's sign-off ran; stopped before drc.
- yser_fld-signoff-11 (on yser_fld-eco-9, the same command after the rake's run had
  ended)::

     SIGNOFF OPEN yser_fld (not signed off): 28 passed; open: gatesim, routing; not applicable: frozen, rebuilt, faults, record
     OPEN  routing      5 of 6 items passed   (the tool: row, 36 bond pads on TopMetal2)
     OPEN  gatesim      17 of 18 items passed (test=modes, the listed miss)
     PASS  electrical   19 of 19 items passed
     PASS  clocks       13 of 13 items passed
     PASS  lvs          27 of 27 items passed
     PASS  drc          3 of 3 items passed, 2745 s
     figures: setup_slack_ns=0.1343 hold_slack_ns=0.0535 ir_drop_pct=1.7757 utilisation_pct=52.666
