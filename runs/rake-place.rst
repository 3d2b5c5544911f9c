Rake block runs
===============

The rake is synthesized with slang and hierarchy kept for the finger units, swapped to scan
flops before the grid, stitched into four chains after the first global placement, and
placed timing-driven at the slow corner. Apart from rake-place-1, these runs take the RTL
of ``FINGERS`` = 6 and were made with ``make ci-flow dplace-rake abstract-rake cts-rake``
and then ``make route-rake``.

Synthesis and size
------------------

The floorplan stage of rake-place-3 counts the cells once the ABC buffers are removed::

   class           cells     area_um2
   logic           23781     212362.8
   flop            10439     511394.1
   tie               180       1306.4
   without_buffers 34400     725063.3

The scan swap raises the flop area to 662918 um2, so 0.877 mm2 of cells enter placement.
With 18% for the tree and repair and 62% utilization after routing, the core is
1292.16 x 1292.76 um and the die 1301.76 x 1300.32 um. A first run with eight fingers
(rake-place-1, 13763 flops, 1.157 mm2 after scan) had a 1579 um core. The same RTL of
six fingers in that core would sit at 47%, so the core was sized again for rake-place-2.

Reset and scan enable
---------------------

In rake-place-2 every failing endpoint was a recovery check on ``rst_n`` or a scan
enable, both through eight buffer levels to about 10400 flops::

   wns_ns -0.194
   tns_ns -15.362
     -0.194      8  rst_n -> g_finger[1].u_finger/u_walsh16/ring[312]$_DFF_PN0_/RESET_B
     -0.079      8  scan_en -> g_finger[1].u_finger/u_pn_gen.seek_q[0]$_DFFE_PN1P_/SCE

Both ports had half of the period outside, like the data ports. The top drives each of them
from one net, while the rake has to fan it out to every register, so the budget was moved
to 30% outside and 70% inside (rake-place-3). The reset tree then has 0.95 ns to spare
after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
   * - rake-place-2
     - detailed placement
     - -0.194
     - -15.362
     - 0.114
     - 924299
   * - rake-place-3
     - detailed placement
     - 0.516
     - 0
     - 0.109
     - 923181
   * - rake-cts-3
     - clock tree, repaired
     - 0.342
     - 0
     - 0.031
     -

Slack is at the slow corner with placement parasitics and 5% derates, hold at the fast
corner. Placement runs with ideal clocks. Area counts standard cells with buffers.

Worst paths
-----------

Between registers the worst paths of rake-place-3 start at the time base register
``frame_cycle`` and end in the read bookkeeping of the fingers, 12 to 16 cells deep::

   0.516  12  frame_cycle[1]$_DFF_PN0_/Q -> g_finger[2].u_finger/start_phase[1]$_DFFE_PN0P_/D
   0.669  15  frame_cycle[1]$_DFF_PN0_/Q -> g_finger[1].u_finger/rd_word[4]$_DFFE_PN0P_/D
   0.820  16  frame_cycle[1]$_DFF_PN0_/Q -> g_finger[2].u_finger/rd_run[0]$_DFFE_PN0P_/D

After the tree the register read path from ``cfg_addr`` to ``cfg_rdata`` comes first
(0.342 ns, 12 cells), since ``cfg_addr`` arrives at half the period. In rake-place-1 the
worst path was the complex adder of ``pilot_acc`` (0.130 ns, 26 cells from
``u_despread.term_i[0]`` to ``u_pilot_acc.ring[31]``).

Routing
-------

The same database was routed with ``make route-rake`` (rake-route-3). Global routing
ended with no overflow::

   Metal2          150077         92141           61.40%             0 /  0 /  0
   Metal3          262280        122351           46.65%             0 /  0 /  0
   Metal4          370911         68630           18.50%             0 /  0 /  0
   Metal5          445087         15191            3.41%             0 /  0 /  0

Detailed routing took 22 minutes and left no violations (``DRT-0199 Number of
violations = 0``), and antenna repair left none (``ANT-0002 Found 0 net violations``).
With parasitics from OpenRCX and the flow's IHP rules, read for both corners, setup slack
was 0.606 ns and hold slack 0.039 ns, and the clock latency spread from 0.70 to 1.84 ns.

Full rebuild and sign-off timing
--------------------------------

From an empty build folder, ``make ci-flow`` took 6 minutes at 8 threads, and
``make dplace-rake abstract-rake cts-rake route-rake final-rake`` another 44 minutes, 28 of
them in detailed routing (rake-final-4). Placement and tree gave the figures of
rake-place-3 and rake-cts-3 again, and routing those of rake-route-3.

``signoff run --only timing`` on the final database, with the port budgets of the
constraints entered as ``[[timing.port]]``, passed in both modes at all three corners::

   PASS  slack        36 of 36 items passed, 143 s
   PASS  clocks       10 of 10 items passed, 290 s
   figures: period_ns=8.477 setup_slack_ns=0.028271 hold_slack_ns=0.036728

The setup figure is a recovery check at the slow corner. ``rst_n`` enters through a port
buffer ``input262`` of size 1 that drives 229 fF with a slew of 1.45 ns, and the reset tree
that repair built below it is mostly of size 1. Register paths keep 0.26 ns or more. The
mean clock arrival is 1.74 ns at the slow corner and the port skew 0.14 ns.

The flow's own drop estimate in the final report gave 0.75% on VSS and 1.34% on VDD
against a 1% share for the rake. The average drop is 0.03%, and the worst VDD nodes sit in
one stretch of row 77 (x 860 to 900 um, y 295 um) between straps at 812.2 and 887.8 um,
whose vias are all present. The cause is not found yet.

Checks and what was not run
---------------------------

The gate passed both modes on the global placement, and the floorplan check passed with
chains of 2609 and 2610 flops. The sign-off run above covered timing only, from a
configuration kept in the build folder. Drop with the real supply sources, DRC, LVS and
the rest of sign-off were not run.
