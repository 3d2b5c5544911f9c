Top: global routing
===================

The first global routes of the top (yser_fld-route-10 and -11) ended with overflow in one
or two cells under the rake's south edge, and the router's resource table showed why the
earlier placement-time checks had read zero::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical      1456590       7421069          -409.48%
   Metal3     Horizontal    1742556      23960252          -1275.01%   (with a strip of its own)

``set_global_routing_region_adjustment`` raised the derated capacity of the region
instead of lowering it. The gap between the bank columns had carried such an adjustment
for Metal2 since the floorplan runs, so the zero overflow in the band and the gap that
yser_fld-place-6 and -7 reported for review finding R1 was measured against an inflated
Metal2 in the gap. The routing step now sets layer adjustments alone. The placement-time
check (``flow/yser_fld/setup.tcl``) still has the region adjustment, so its figure is no
evidence; the routed runs below are.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Overflow
     - Where
   * - yser_fld-route-10
     - region adjustment in the gap (Metal2 0.15)
     - 2
     - two cells at x 1109 to 1152 um, just under the rake's south edge
   * - yser_fld-route-12
     - layer adjustments alone, Metal5 0.15
     - 1
     - one Metal5 cell at the mouth of the gap (1145, 1339), where the bank addresses turn
   * - yser_fld-route-13
     - Metal5 0.10
     - 0 after the first route
     - the flow's incremental route after hold repair then stopped on congestion
   * - yser_fld-route-15
     - own repair step, incremental routes allowed to finish
     - 0 after repair
     - (FLW-0960)

With Metal5 at 0.10 the first route of the band, the gap and the rest of the core ends at
zero overflow (Metal2 21.9%, Metal3 21.9%, Metal4 12.2%, Metal5 11.0% of the derated
capacity), and after setup and hold repair on the global routes it is still zero. That is
the R1 evidence, on the routed top rather than at placement.

The flow's own repair after global routing ends with an incremental route that errors on
any overflow and writes no report, so the top does that repair in its own post-route step
(``route_post.tcl``), which lets the incremental route finish, counts the overflow and
writes the timing summary. Antenna repair at global routing broke the step twice: before the
timing repair, ``repair_design`` stopped (EST-0104); after it, the database kept no global
routes (EST-0005, and detailed routing found none). Antennas are therefore repaired after
detailed routing only, besides the diodes placed on the nets that cross the rake's edge.

Detailed routing (yser_fld-route-17)
------------------------------------

With the repairs on global routes and no antenna repair there, detailed routing took 15
minutes on 8 threads and ended with no violations. The flow's antenna check then found 488
violations; three rounds of diodes and incremental routing brought them to 21, 4 and 0
(``ANT-0002 Found 0 net violations``). The flow's own drop estimate reads 4.40%
(``Worstcase IR drop: 5.28e-02 V``) against the top's 2% share; sign-off's ir check, with
the pads as sources, has not been run yet. The GDS merge first stopped because the rake's
GDS was not among the flow's additional GDS files (``LEF Cell 'rake' has no matching
GDS/OAS cell``); it is now.

``make own-utilization`` on this layout::

   FAIL utilization 6_final.odb: 54.29% of the core (limit 53.00%); 44.34% with partitions by their cells

``make own-scan-shift SIM_SEED=11`` on the final netlists of both levels::

   PASS scan_shift yser_fld: 4 chains, 15037 flops, seed 11

A larger core, a halo round the rake and a last antenna step (yser_fld-route-18, -19)
---------------------------------------------------------------------------------------

The machine was replaced and the build folder was empty, so both levels were built again
from the committed files. The top's core was first sized for 0.541 mm2 of cells, while the
routed top of yser_fld-route-17 held 0.627 mm2 and 54.29% of its core. The cell area in
the core formula is now 0.670 mm2, which gives a 2628.96 x 2627.10 um core in a
3309.60 x 3307.50 um die (2_floorplan.odb); every stage ran again from synthesis.

yser_fld-route-18 (no halo). Global routing and the repairs on it ended with zero
overflow (Metal2 21.0%, Metal3 21.4%, Metal4 11.8%, Metal5 10.9% of the derated capacity),
setup +0.005 ns and hold -0.017 ns against a 0.03 ns margin at the estimates. Detailed
routing reached 0 violations in 15 minutes. The flow's antenna check then found 512 nets,
and the first routing after their diodes stalled: two passes of the router's guide tiles
took 23 and 26 minutes on one thread each, with 35 shorts left. Its report
(``5_route_drc.rpt-5.rpt``) puts all of them within 30 um of the rake's north-west corner
(x 562 to 595 um, y 2702 to 2715 um), on Metal2 to Metal5, between the FIFO store nets
and the repeaters that the repair on global routes had put in the row along the rake's
north edge: the nets from the west island to the logic east of the rake turn there, over
the rake's first pins, and one short was against the rake's own obstruction
(``inst:u_rake``). That run did end, after 67 minutes of that routing step, with 0
violations and one net over the antenna rule (``u_sym_tx.u_sym_fifo.store[109]``).

yser_fld-route-19 (with the halo). The route step now puts a hard placement blockage of
four rows and 32 sites (15.12 x 15.36 um) round the rake before its edge diodes, and
legalises the cells out of it (largest move 65.6 um)::

   [INFO FLW-0943] Halo of 15.36 x 15.12 um round u_rake.
   [INFO FLW-0960] Global-route overflow after repair: 0.

At the estimates after the repairs on global routes: setup +0.012 ns, hold +0.032 ns.
Detailed routing reached 0 violations; the antenna rounds went 512, 21, 4, 1, 1 with no
stalled pass, and the whole route step took 31 minutes at 8 threads. The flow's repair
stops after five rounds, and each round adds diodes up to the bare limit, so one net was
left (``_01708_``, Metal2 ratio 211.24 against 200). A last step after the flow's route
step (``flow/yser_fld/antenna_eco.tcl``, run by the route stage's recipe) takes the fill
out, repairs what is left with a 20% margin, routes again and puts plain fill back::

   [INFO FLW-0945] Nets that break the antenna rule after the flow's route step: 1.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0946] Antenna round 1: 0 nets break the rule.

The final stage's own drop estimate reads 1.48% on VDD and 2.51% on VSS. The layout of
yser_fld-route-19 is the one that sign-off judged (yser_fld-signoff-1).

Timing after routing
~~~~~~~~~~~~~~~~~~~~

The repair ends at global routing, and sign-off times the routed layout on extracted
parasitics. An early whole run on yser_fld-route-18, stopped once its timing checks had
ended, found setup -1.92 ns on ``u_smp_buf.select_e2[1]`` to ``u_smp_buf.rd_data[33]`` (the
E2 to E3 path of review finding R1, which had 4.358 ns at placement), recovery -1.45 ns on
the joint FIFO store reset, and 494 pins over the slew limit at slow. Two causes show in
its paths and in a session on yser_fld-route-19 with the flow's own SPEF:

- the antenna diodes come after the last repair, and some nets took dozens of them: the
  net of ``test_mode`` into the scan-out muxes reads 7.3 ns of slew with placement
  estimates alone;
- on the E2 to E3 path the OR levels that cross the gap drive 0.23 to 0.29 pF routed
  against 0.08 pF estimated from placement (``_27651_``, an ``o21ai_1``, at 4.26 ns of
  slew), and buffer chains left by the timing-driven placement sit far from the FIFO
  flops that the west island took away from them.

The routed top with the flow's own SPEF reads -1.32 ns of setup. A repair on extracted
parasitics after the antenna step, as an ECO on the routed database, is the next step.

Full run with the closure changes (yser_fld-route-21)
-----------------------------------------------------

A run from synthesis with the changes of this pass: the FIFO word stores without reset
(the specification's Resets section), port budgets counted from each clock's pin edge,
the scan output muxes placed by their pads, the SRAM keep-out in the floorplan, TopMetal2
straps of 10 um, the test clocks of the sample islands (clock record), and ``rc.tcl`` in
the repair after the tree and after global routing. The first start stopped at detailed
placement, whose congestion probe's global route ended on an underflowed edge
(``GRT-0229 Vertical edge usage exceeds the maximum allowed. (248, 159) usage=65535
limit=2800``, after 106 ``GRT-0114 Underflow in reduce`` warnings) with a wider grid
(20 um ring, 10 um straps on TopMetal1 and TopMetal2). With the committed grid and every
other change the same stage passed (overflow 1, in the band), and so did this run with
10 um straps on TopMetal2 only. In a session of its own the failing route was rebuilt and
shapes were taken out in memory: the cause is the via stack under each 10 um TopMetal1 strap,
24 cuts and 9.7 um wide on every layer, which covers a whole 7.2 um gcell column on Metal2
and Metal4, the vertical routing layers. Where a rail crosses a gcell boundary under such a
strap the vertical edge has no capacity left, and rip-up and reroute drives its usage below
zero (removing only those stacks let the route finish; the SRAMs' Metal5 to TopMetal1 arrays
and the fill were not the cause). ``add_pdn_connect -layers {Metal1 TopMetal1}
-max_columns 5`` keeps five cuts a layer, as under the 2.2 um straps, and detailed placement
then passed with overflow 1, as here. The placed estimate of that grid is 1.43% on VDD and
1.21% on VSS against 1.63% and 1.39% for this run's grid; sign-off reads this run's grid at
1.70% and 1.44%, under the 2% limit, so the wider TopMetal1 is left for a later run.

The same session showed a second fault, present on every grid so far: the Metal2 region
adjustment over the gap in ``setup.tcl`` starts inside gcell column 161 (1159.2 to
1166.4 um), which is 82% under banks 4 to 7 and has no Metal2 capacity; taking 15% off zero
wraps to 65534 (106 ``GRT-0114 Underflow in reduce`` warnings), so those edges look almost
unlimited to the global router. A region snapped to whole gcells (x 1166.4 to 1260.0 um)
gave no warning in that session. It is not in this run; the detailed route was clean, and
the fix goes in with the next floorplan change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - detailed placement
     - 26,386 cells without buffers, 481,152 um2; global-route overflow 1 (in the band)
   * - global route, after repair
     - overflow 0; setup -1.004 ns on the estimates of ``rc.tcl`` (LEF via resistances,
       capacitance scaled 1.12 at slow), worst ``u_time_base.frame_cycle`` to
       ``u_smp_buf.write_word``; hold +0.029 ns
   * - detailed route
     - 16.6 minutes, 0 violations; antenna rounds 18, 1, then 0 nets

Routing after the closure changes (yser_fld-route-22 to -24)
------------------------------------------------------------

The full run of this pass (the rake of rake-final-5, the TopMetal2 offset and the snapped gap
region of the floorplan record, the late-leaf steps of the clock record, the SRAM clock
diodes of the strict antenna item) stopped twice at the first global route, which the flow
ends on any overflow (``GRT-0116``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Demand
     - Overflow after 30 extra iterations
   * - yser_fld-route-22
     - late leaves fed from earlier tree nets up to 600 um away
     - 631,759
     - 122: the channel between the band and the rake's south edge (x 800 to 1150 um,
       y 1300 to 1400 um, horizontal) and the west island (x 300 to 600 um, y 2500 to
       2700 um, vertical)
   * - yser_fld-route-23
     - without those feeds
     - 622,250
     - 47, 38 of them in the channel (Metal5 32, Metal3 11)
   * - yser_fld-route-24
     - Metal5 reserve 0.05 (0.10 before); the first route and the flow's incremental routes
       may end over capacity
     - 618,698
     - 25 after the first route, 0 after the repair (``FLW-0960``)

The feeds added 9,500 units of demand, most of it clock wire across the channel, and left
the latest leaf later (4.494 ns against 4.426 ns before them), so they went. The channel
carries the sample path: the FIFO stores in the west island, the decimator, whose 476
cells global placement spreads round the rake (x 377 to 2032 um, y 1236 to 2495 um), and the
write side of the sample buffer. The same spread gave this run -2.784 ns of setup at global
route (``u_smp_fifo.store[1][32]`` to ``u_smp_buf.write_bank[0]``, depth 21) on rc.tcl's
estimates; extracted, the routed database read -0.275 ns. A placement region for the
decimator between the island and the band is the cause-level fix; it is not in this run.

The Metal5 reserve of the channel's first overflow record (route-12) was 0.15; Metal5 runs at
10% of its capacity overall. The route step's own wrapper lets the flow's incremental routes
finish over capacity, and the repair's routes in ``route_post.tcl`` decide (0 here).

.. list-table::
   :header-rows: 1

   * - Stage
     - yser_fld-route-21
     - yser_fld-route-24
   * - detailed placement probe
     - overflow 1
     - overflow 4 (3 in the band)
   * - global route after repair
     - overflow 0, setup -1.004 ns
     - overflow 0, setup -2.784 ns (estimates)
   * - detailed route
     - 16.6 min, 0 violations
     - 15.6 min, 0 violations
   * - antenna after routing
     - 18, 1, 0 nets
     - 0 nets (flow's check)

yser_fld-route-25
-----------------

From the tree (`clock.tcl` passes over leaf feeds with eight pins) on the placement of
yser_fld-route-24. The first global route ended with 38 cells over capacity (31 on Metal5),
the repair's routes with 0 (``FLW-0960``); setup at global route -1.744 ns on rc.tcl's
estimates, all of it on ``scan_en`` paths that the flow's SDC leaves free, and -0.626 ns on
``fb_strobe``'s output budget. Detailed routing took 23 minutes and ended with 0 violations.

The last antenna step then stopped (``FLW-0947``): two nets broke the rule after three rounds
of the repair, each round adding two diodes::

   _02133_    u_smp_fifo.store[3][20]/D   Metal2 cumulative ratio 210.95 against 200
   net16205   hold18451/A (scan_en tree)  Metal2 cumulative ratio 763.85 against 200

The store rows of the sample FIFO are full: the repair's diodes were legalized 34 to 50 um
from the D pin, and the router joined them on Metal3, above the gate's Metal2 run from its
driver 220 um away, so they counted nowhere below Metal3. The delay cell on the ``scan_en``
tree abuts a hard blockage's edge with no free site within three rows. The step now puts a
diode on the free sites nearest each gate that the check still names (within three rows and
25 um, then eight rows and 60 um), takes the net's wires off and routes it again:

::

   [INFO FLW-0951] Diode beside u_smp_fifo.store\[3\]\[20\]$_DFFE_PP_/D at 405.6 1871.1 um.
   [INFO FLW-0951] Diode beside hold18451/A at 1923.84 2056.32 um.
   [INFO FLW-0948] Diodes beside failing gates, round 1: 2 placed; 0 nets break the rule.

A first version stopped on two overlaps at the fill (``DPL-0005``): the detailed placer keeps
its map of the rows from its last call, the repair's legalization, so the fill went over the
two new diodes. A legalization with every cell locked renews the map and moves nothing; a
scratch session showed the overlap without it and none with it.
