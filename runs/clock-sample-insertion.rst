Sample clock insertion in release 1.1
=====================================

The own check of the sample clock read 3.023 to 3.497 ns of insertion at slow in the
release 1.1 build (yser_fld-own-16), against 2.977 to 3.441 ns in release 1.0
(yser_fld-own-13) and the board's budget of 3.5 ns. We measured the tree at each stage of
the release 1.1 build after routing, with the check's method (extracted parasitics, slow
corner, every sink of ``clk_sample``), on copies of the build's databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Max (ns)
     - Min (ns)
     - Skew (ns)
   * - route and antenna repair (``5_route_drt.odb``)
     - 3.409
     - 2.920
     - 0.489
   * - rake output buffers
     - 3.409
     - 2.920
     - 0.489
   * - timing ECO passes eco, eco2, eco3
     - 3.441
     - 2.977
     - 0.464
   * - diodes stage, round 1 (115 rake and 187 gate diodes)
     - 3.497
     - 3.023
     - 0.474
   * - diodes stage, round 2, and the final database
     - 3.497
     - 3.023
     - 0.474

The database after eco3 gives release 1.0's figures exactly, at slow, typical (skew
0.251 ns) and fast (0.167 ns), so the 56 ps come from the diodes stage, which is new in
release 1.1.

Cause
-----

No diode went on the tree. Its 96 nets, 654 pins and 559 cells are the same before and after
the stage, and only ``clknet_0_clk_smp_west`` grew, by 0.4 um. What changed is the tree's
neighbours. The stage took the wire off every net that it gave a diode and routed it again.
Three of those nets run 2.7 mm through the core's west channel, and their new routes took
the track next to the tree's root net and its east trunk:

.. list-table::
   :header-rows: 1

   * - Net
     - Diode, estimate ratio
     - New route
   * - ``net17740``
     - ``gate_diode_20``, 194.6
     - Metal4 at x = 368 um, beside ``clk_smp``
   * - ``net17731``
     - ``gate_diode_125``, 162.1
     - Metal4 at x = 363 um, beside ``clk_smp``
   * - ``net17728``
     - ``gate_diode_176``, 151.6
     - Metal3 at y = 2816 um, beside the east trunk

Coupling on ``clk_smp`` rose from 163.8 to 178.8 fF in the sign-off extraction and its wire
load from 0.1835 to 0.2003 pF. The root mux ``u_clk_sample_mux.u_cell`` (``sg13g2_mux2_2``)
then took 1.114 ns for 1.077 (+37.4 ps), and its slower edge cost ``clkdly_smp_west_0``
another 13.4 ps, 55.7 ps in all on the worst sink (``u_smp_fifo.store[0][2]``). The west
island went from 3.441 to 3.497 ns, the east from 3.021 to 3.120 ns and the south-east from
3.012 to 3.058 ns. The stage's own guards did not see it: ``gate_antennas.py`` exempts clock
nets but not their neighbours, and the clock-length comparison (FLW-0989, 15 of 1,876 clock
nets, at most 1.9 um longer) reads lengths alone.

Fix tried, and not taken
------------------------

A prototype put a routing obstruction on the free track on each side of every tree wire of
10 um or more (Metal3 to Metal5) for the stage's routes, cut back wherever a routed shape
lies within spacing, and took them off after the detailed route (319 obstructions over
12.7 mm). A control run of the same stage without them repeated the build's extraction
exactly, so the differences below are the keep-out's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 build
     - With the keep-out
   * - clk_sample insertion, slow
     - 3.023 to 3.497 ns
     - 2.946 to 3.413 ns
   * - skew, slow, typical, fast
     - 0.474, 0.253, 0.154 ns
     - 0.467, 0.267, 0.179 ns
   * - setup, func
     - +0.096 ns
     - +0.104 ns
   * - hold, func
     - +0.052 ns
     - +0.052 ns
   * - gate diodes of round 2
     - 5
     - 1
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

The keep-out removes the cause, but it does not leave the other figures in place: the
insertion falls 28 ps below release 1.0's, the skew at typical and fast rises by 14 and
25 ps, setup moves, and the diodes and the wires of the frozen chip change. Release 1.2 keeps
the frozen and the pilot-filter chips' layouts as released (``make layouts-as-released``),
so the fix is not in the flow. It is the first change for a later revision of the frozen
chip's diodes stage. Not run on the prototype: the strict antenna deck, sign-off DRC and
LVS, the kit's extra rules, sign-off's port skew, hold in shift mode and IR drop.

The decision-point ECO routes none of these nets again. Its own check of the sample clock
is given in the decision-point ECO's record.
