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
