Top placement after the fold
============================

The first layout of the RTL with the three-burst filter and the fixed decision point folded
in (yser_fld-route-28, commit ``858b53e``, rake and scripts as in release 1.1) overflowed at
global route, where the release 1.1 RTL had routed. The fold adds 523 logic cells, all in
``pilot_est`` and ``combiner`` in the north-east, far from the congestion.

Symptom
-------

The placement probe of ``flow/yser_fld/report.tcl`` and the flow's global route::

   f17a58c  [INFO FLW-0906] Global-route overflow: 10, in the band 0, in the gap 0.      (461 s)
   858b53e  [INFO FLW-0906] Global-route overflow: 3986, in the band 2477, in the gap 62. (1713 s)
   858b53e  5_1_grt: Total 4318015 780192 18.07%  10 / 5 / 5645

Almost all of the overflow sat in gcells of capacity 0, over the band's top bank row and
inside the rake's outline, one track each (``capacity:0 usage:1``). That is spill: with the
channels round the blocks full, a detour through a blocked gcell costs the router about as
much as a full edge. Only 387 of the 5,645 were on edges with capacity, in the 16-row channel
between the band and the rake (the E3 channel), at its mouth by the gap and at the foot of
the west channel. Two trial changes stopped the probe on a 16-bit wrap of an edge's usage
(GRT-0228 and GRT-0229, usage 65535) under the same congestion: the rake 8 rows further
north (yser_fld-place-11), and islands grown by every cell whose inputs all come from the
island (yser_fld-place-12). Splitting the nets showed no single net behind the wrap.

Cause
-----

``islands.tcl`` moves the sample domain's named cells into their island boxes after global
placement, but the unnamed logic round them stays where the first placement put it. The
sample FIFO's store write multiplexers and its read multiplexer stayed east of the rake or
in the gap, so each of its 264 store bits crossed the rake. The resizer then put repeaters
on those nets on straight lines inside the rake's outline, and detailed placement moved them
a median of 425 um (up to 660 um) to the nearest free rows, in the E3 channel and the west
channel, which already carry the read bus (all 77 of the rake's south pins lie at its
south-west corner).

.. list-table::
   :header-rows: 1

   * - At the resizer's placement (3_4)
     - f17a58c
     - 858b53e
     - present RTL
     - present RTL, fixed
   * - cells inside the rake's outline
     - 489
     - 728
     - 485
     - 8
   * - ``wire*`` repeaters
     - 631
     - 898
     - 581
     - 12
   * - probe overflow (band, gap)
     - 10 (0, 0)
     - 3,986 (2,477, 62)
     - 9,521 (3,708, 68)
     - 0 (0, 0)
   * - placed setup WNS (slow)
     - -1.658 ns
     - -2.813 ns
     - -1.603 ns
     - -0.318 ns

The release 1.1 RTL has the same mechanism, but its first placement put ``smp_rx`` at the
rake's north-west corner, so its repeaters went north and west, with 51 in the E3 channel.
The 523 extra cells moved that spread south.

Fix
---

After the islands are moved, their cells are held FIRM and the flow's own global placement
runs once more (``do_placement $::global_placement_args`` from the flow's global_place.tcl),
so that the logic round the islands follows them; the cells are then set back to PLACED. It
costs 105 s. On the present RTL (yser_fld-route-29, a scratch build with the rake views of
``858b53e``, whose outline and pins are the present rake's), the probe read 0 in 35 s, the
first global route 0, with 3.17 m of wire against 6.69 m, and detailed route ended with 0
violations in 646 s. The build of ``runs/mended-build.rst`` gives the same probe and global
route figures with the present rake.

Not tried: a placement region for the decimator, 259 of whose 476 cells still sit east of
the rake; the worst path at global route runs from ``u_smp_fifo.rd_bin[2]`` to
``u_hbf_decim.edge_a[8]``. The fix relies on two names inside the flow's global_place.tcl.
