Top level through placement
===========================

The top is synthesized with the rake's Liberty view standing in for ``rake.sv``, floorplanned
as in the floorplan record, globally placed timing-driven and legalized. After legalization
``flow/yser_fld/report.tcl`` writes the slack at the slow corner, the E2 to E3 path and a
global route kept in memory, whose overflow it counts over the band and the gap. The last
run, yser_fld-place-7, was made with ``make dplace-yser_fld gate-yser_fld
check-floorplan-yser_fld`` on the rake abstract of 1301.76 x 1300.32 um, with 4 threads.

Read tree
---------

In yser_fld-place-4 and yser_fld-place-5 the overflow sat at the mouth of channel 3
(banks 6 and 7), and most nets there were capture outputs of other channels::

   violation type: Horizontal congestion
        srcs: ... net:u_smp_buf.g_capture\[2\].capture\[61\] net:u_smp_buf.g_capture\[4\].capture\[38\]
              net:u_smp_buf.g_capture\[5\].capture\[34\] net:u_smp_buf.select_e2\[6\] ...

ABC had merged the eight-way AND-OR of each bit into one tree (``nand2``, ``nand3``,
``a221oi``, ``nand4``) that mixed banks of both columns, so all 512 capture outputs ran to
wherever that tree was placed. Letting the gap hold half its area in cells
(yser_fld-place-5) moved the tree but left 114 of overflow. Synthesis now keeps the
channel and column sums of ``smp_buf`` (``flow/yser_fld/synth.tcl``), so each channel
drives 64 wires into the gap, and the gap's OR drives the 64 wires of the read bus. The
worst E2 to E3 path of yser_fld-place-6 shows the three levels::

   0.259  u_smp_buf.g_capture[1].capture[55]/Q (sg13g2_dfrbpq_1)
   1.278  _27580_/Y (sg13g2_o21ai_1)      channel
   2.380  _28386_/X (sg13g2_or2_1)       column
   3.352  _28568_/X (sg13g2_or2_1)       gap
   slack 4.373 ns at u_smp_buf.rd_data[55]

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - In band
     - In gap
   * - yser_fld-place-3
     - rake abstract, gap 80.64, channels 90.72
     - 176
     - 175
     - 0
   * - yser_fld-place-4
     - gap 100.8, channels 113.4
     - 50
     - 50
     - 0
   * - yser_fld-place-5
     - gap filled to 50%
     - 114
     - 114
     - 1
   * - yser_fld-place-6
     - channel and column sums kept
     - 0
     - 0
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - yser_fld-place-6
     - yser_fld-place-7
   * - core, die (um)
     - 2581.92 x 2581.74, 3262.56 x 3262.14
     - same
   * - cells without buffers, area
     - 25,698, 408,153 um2
     - 25,698, 408,144 um2
   * - buffers
     - 3,123, 26,400 um2
     - 3,112, 26,347 um2
   * - cells and macros over the core
     - 51.4%
     - 51.4%
   * - setup WNS, TNS (slow)
     - 0.321 ns, 0 ns
     - 0.174 ns, 0 ns
   * - hold (fast, ideal clocks)
     - -0.315 ns
     - -0.315 ns
   * - E2 to E3 slack (slow)
     - 4.373 ns
     - 4.358 ns
   * - global-route overflow
     - 0, 0 in the band and the gap
     - 0, 0 in the band and the gap

yser_fld-place-7 differs from yser_fld-place-6 only in the west and east pad groups, which
are now centred between the band as built and the core's top, 22 um further north. The
cells include 1,978 ties on the SRAMs' BIST and mask pins.

Slack is at the slow corner with placement parasitics, ideal clocks and 5% derates, in
the functional constraints with ``scan_en`` free. The worst paths are the MAC sums, 34 to
39 cells deep (yser_fld-place-7)::

   0.174  36  u_mac_dec.decide_now$_DFF_PN0_/Q -> u_mac_dec.lock_sum[67]$_DFFE_PN0P_/D
   0.193  36  u_mac_dec.decide_now$_DFF_PN0_/Q -> u_mac_dec.lock_sum[43]$_DFFE_PN0P_/D

In yser_fld-place-3 the worst path was ``scan_en`` to ``u_rake/scan_en`` (-0.686 ns), with
4.0 ns of input delay in the flow and a pad and a wire to the rake's north edge ahead of
the rake's own 70%. The flow now gives ``scan_en`` 2.0 ns; the sign-off modes fix it or
give it the tester's 15 ns of 40. ``smp_data[0]`` to ``u_rake/scan_in[0]`` missed the
first bound of 16 ns by 0.076 ns and now has 21 ns, the input's 13 ns and one core period.

Stage run times of yser_fld-place-6: synthesis 58 s, floorplan 21 s, global placement
3 min 30 s, resizing 20 s, legalization with the report and its global route 1 min 44 s.
yser_fld-place-7 took 9 min 20 s from floorplan to the checks, with global placement at
5 min 8 s beside the rake's own runs.
The global route of yser_fld-place-3 alone took 11 minutes, most of it in congestion
iterations.

Checks
------

* ``make gate-yser_fld`` (yser_fld-place-7): both modes pass on the global placement (no constraint that
  matches nothing, no unconstrained endpoint, macros on the grid, every supply pin on the
  grid).
* The early sign-off, run from a copy of ``signoff/yser_fld.toml`` that names the rake's
  abstract as a macro, passes ``sdc``, ``constrained`` and ``exceptions`` in both modes on
  the synthesized netlist and on the placed databases of yser_fld-place-6 and -7. The
  configuration itself names no rake view yet, and the early run on it stops with
  ``ORD-2013 instance u_rake LEF master rake not found``.
* ``make check-floorplan-yser_fld`` (yser_fld-place-7) passes aspect, utilization, macros, keep-outs and
  layers. It fails pins, since it takes a port on the die's edge and the top's ports are
  bond pads 70 um inside it, and it fails scan, since the top has no chains yet.

A first tree
------------

One tree was built on yser_fld-place-6 with the stock settings and ``flow/yser_fld/clock.tcl``
(yser_fld-cts-1), to try the script that reads the constraints again for the port budgets.
It showed that the tree is not ready. The builder put the ten SRAMs, the rake and the
capture clock gates on one macro tree of 21 sinks, and one leaf buffer drove SRAMs across
the die::

   3.141  clkbuf_leaf_1_clk_core_in/X (sg13g2_buf_16)
  14.044  u_pilot_est.u_est_ram.u_macro/A_CLK
  27.567  u_pilot_est.u_est_ram.u_macro/A_DOUT[63]
  -16.307 slack at u_pilot_est.ram_q[63]

Repair ended at -16.306 ns of setup and -37.231 ns of hold (at ``A_ADDR[2]`` of the same
SRAM) after 3,551 hold buffers. Clustering each macro on its own leaf
(``-macro_clustering_size 1``) made the tree builder crash (signal 11 in
``checkUpstreamConnections``), so the settings were put back. The next step is to take the
SRAMs' clock pins off the net before the tree and hang them on the register tree after it.

What was not run
----------------

Routing and extraction were not run, and no usable tree exists yet, so hold, the clock
latencies, the sample clock's 3.5 ns insertion target and the port budgets after the tree
are open. The top's own flops are not yet swapped for scan flops
or stitched, which the 17% in the core's size allows for. Shift-mode hold between the
clock domains, which the shift constraints time once both muxes pass ``clk_core``, gets
no repair from the flow's functional constraints yet. Of the cells in the band's area,
563 share no net with a named ``smp_buf`` cell; they are mostly buffers, ``o21ai`` and
``nand2`` gates and were not traced one by one. ``fb_tx`` sits by the register file rather
than by its south-east pads.
