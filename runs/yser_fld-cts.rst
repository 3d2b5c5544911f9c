Top: clock trees and scan chains
================================

The first tree of the top (yser_fld-cts-1, stock settings) put the ten SRAMs, the rake's
clock pin, the eight capture gates and both clock muxes on one macro tree of their own.
Its clustering found no solution (``CTS-0204 ... clustering size of 0``), so those pins
hung on an unbuffered net: the SRAMs were clocked 10.9 ns late and setup missed by
16.3 ns. The runs below rebuilt the tree step by step. All figures are mean clock arrivals
at the slow corner from the pad's input port, with placement parasitics, so they are
estimates until the routed run.

Scan (yser_fld-place-8 onwards)
-------------------------------

The top's flops are swapped for scan flops at the floorplan (``scan_replace`` crashes on
IHP once the grid exists) and stitched after global placement::

   [INFO FLW-0928] Swapped 4598 flops for scan flops.
   [INFO FLW-0925] Scan chain 0: rake chain 0, then 1148 flops and 11 lock-up latches, ...
   [INFO FLW-0926] Stitched 4 chains with 44 lock-up latches.

Scan adds 66,700 um2 (408,062 to 474,803 um2 of cells without buffers), as the core was
sized for. The first stitch placed each lock-up latch beside the flop after it, so the
latch sat far from its own clock branch and was clocked 5.4 to 5.7 ns late; the latch now
stands beside the flop that launches into it.

Tree
----

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core registers
     - clk_sample registers
     - Note
   * - SRAM and rake pins taken off before the tree (yser_fld-cts-8)
     - 0.95 (rake pin) to 4.85, median 3.80
     - 1.54 to 4.55
     - capture gates and muxes still on a shallow macro tree
   * - buffer every 200 um instead of 100, mux beside its pad, root buffer at the pad
     - 2.91 to 5.69, median 3.58
     - 2.70 to 4.12
     - the tree builder moved the clock mux back towards its sinks until it was held FIRM
   * - early leaves padded to the median, inner nets' registers on leaf buffers of their own
     - 3.41 to 4.59, median 3.56
     - 3.60 to 4.21
     - the sample H-tree spans the whole core
   * - sample islands, trunks of repeaters, island roots balanced (yser_fld-cts-12)
     - 3.25 to 4.50, median 3.39
     - 2.90 to 3.09
     - used for routing

The sample domain had been placed across the core (FIFO storage from x = 360 to
2015 um), so its H-tree root stood in the middle and its leaves had long wires. The global
placer diverged with fences for the islands (``GPL-0305``, ``GPL-0307`` at densities 0.6
and 0.75), so the flow moves each island's cells into a box by its pads after global
placement, and legalization follows. The trunks first had a ``buf_8`` every 300 um, which
took 0.2 ns a stage; a ``buf_16`` every 600 um halved the trunk to the south-east island::

   [INFO FLW-0951] clk_sample east: 48 sinks, trunk of 4 repeaters over 2466 um.
   [INFO FLW-0951] clk_sample west: 376 sinks, trunk of 0 repeaters over 136 um.
   [INFO FLW-0951] clk_sample south_east: 27 sinks, trunk of 6 repeaters over 3980 um.
   [INFO FLW-0952] clk_sample west: latest leaf 1.686 ns before, 3.148 after, against 3.149.
   [INFO FLW-0938] rake clock from net16505: pin at 1.929 ns against 2.039 (median 3.564, rake 1.453).

``make own-clock-sample`` on that tree (placement parasitics, so an estimate)::

   PASS clk_sample slow_1p08V_125C: 451 sinks, insertion 2.814 to 3.008 ns, skew 0.194 ns
   PASS clk_sample typ_1p20V_25C: 451 sinks, insertion 1.808 to 2.181 ns, skew 0.373 ns
   PASS clk_sample fast_1p32V_m40C: 451 sinks, insertion 1.223 to 1.717 ns, skew 0.494 ns

The skew grows towards the fast corner because the delay cells that hold back the west
island shrink less than the trunk's buffers do.

Repair after the tree: functional setup +0.001 ns with 375 hold buffers; shift-mode hold,
repaired in a session of its own because one session can't replace the functional port
delays with the shift ones, went from -1.74 ns at 65 endpoints to +0.03 ns with 312 hold
buffers.

Still open: the clk_core registers spread over 1.25 ns (3.25 to 4.50 ns), with 66 sinks
above 3.75 ns on long leaf wires; repair covers it, but the spread costs hold buffers.

Test clocks of the sample islands (yser_fld-cts-13)
---------------------------------------------------

In test mode the sample domain takes clk_core at ``u_clk_sample_mux``, beside the
clk_sample pad on the west edge. Its clk_core input came from the core pad on the north
edge about 2 mm away, and the sample trunks then took it 4 mm on to the east island, so
the islands' registers were clocked about 2 ns after the core registers' mean in shift:
the shift-mode port skew of clk_core was 2.050 ns at slow against 1.2 ns
(yser_fld-signoff-3; ``u_sym_tx.sym_data[1]`` at 5.098 ns, mean 3.048 ns).

The clock stage now gives each island trunk a copy of the mux in place of its root buffer
(``u_clk_sample_mux.u_cell_west``, ``_east``, ``_south_east``). Its A0 takes the trunk, its
S the same ``test_mode`` net, and its A1 a point of the core tree near the island, chosen
by arrival after the tree is built: the latest core-tree net from which a tap buffer and
repeaters still reach the mux in time, with delay cells added until the island's registers
meet the core registers' mean. The SPI mux is fed the same way, and the original sample
mux's A1 shares the nearest island's feed, since in test mode its output reaches only the
copies' A0 pins, which test mode does not select. A mux is slower than the buffer it
replaces; repeaters placed at each edge of a macro that a trunk crosses, and leaf buffers
built by hand for the east (48 sinks) and south-east (27 sinks) islands, take that back.

Sign-off's structure, equiv and crossings items passed on the tree stage's database with
these copies (a scratch configuration pointed at it). Equivalence is proved with
``test_mode`` = 0 only; a trace shows that each copy's A1 comes from the clk_core pad
through buffers only and its S from the ``test_mode`` pad, which is the RTL's function. The
functional constraints disable the A1 to X arc of every copy, as of the original.

Figures at the tree stage, estimated parasitics (``rc.tcl``), max |arrival - mean| over
the 4,598 flops in shift; the script read the committed layout 0.32 ns under sign-off at
slow (1.728 against 2.050 ns, same worst register):

.. list-table::
   :header-rows: 1

   * - 
     - slow, before
     - slow, after
     - typical, after
     - fast, after
   * - shift port skew of clk_core (ns)
     - 1.728
     - 0.959
     - 0.833
     - 0.759
   * - flops over 1.2 ns
     - 451
     - 0
     - 0
     - 0
   * - islands and SPI, worst distance from the mean (ns)
     - 1.72
     - 0.12
     - 0.13
     - 0.16
   * - func clk_sample insertion from the pad (ns)
     - 2.799 to 2.969
     - 2.724 to 2.882
     - 1.734 to 2.109
     - 1.177 to 1.639
   * - func clk_sample skew (ns)
     - 0.170
     - 0.158
     - 0.375
     - 0.462

The core tree's own registers, apart from the SRAMs and the rake pins hung after it, spread
from 3.178 to 4.316 ns at slow (mean 3.364 ns), 2.269 to 3.254 ns at typical and 1.723 to
2.631 ns at fast, at the same stage. That late tail, 144 flops more than 0.6 ns after the
mean in the rake and SRAM channel at y 1340 to 1420 um and on the core side of
``u_smp_fifo``, now sets the shift-mode port skew; it is not useful skew, and it is open.

Late leaves of the core tree (this pass)
----------------------------------------

Shift-mode port skew is the late tail of the core tree: in yser_fld-signoff-5 three
registers north of the rake (``u_smp_buf.underflow``, ``u_smp_buf.missed``,
``u_time_base.wr_chip[14]``) hung on a leaf 1.1 mm from its parent, behind a long-wire buffer
of 0.80 ns and a leaf buffer of 0.92 ns, 1.55 ns after the mean. Two steps were tried after
the leaf balance, on trials from a copied build (yser_fld-cts-14 to -16, 3 threads) and in
the full run:

- Registers of a leaf more than 0.5 ns after the target move to the nearest leaf within
  200 um whose arrival is within 0.25 ns of the target and that has room under the fanout
  limit (``rehang_late_leaves``, kept): 107 registers on the trial, 39 in the full run.
- Late leaves fed from an earlier tree net within 600 um (``refeed_late_leaves``): on the
  trial the latest leaf went from 4.594 to 4.341 ns, but some leaves overshot to 2.45 ns,
  and with a lower bound in the full run the latest leaf went from 4.426 to 4.494 ns while
  the extra clock wire across the channel under the rake added 9,500 units of routing
  demand (yser_fld-route-22). It was removed.

.. list-table::
   :header-rows: 1

   * - Tree stage, slow, estimates
     - trial, moves only (cts-14)
     - trial, both steps (cts-16)
     - full run, moves only
   * - latest leaf after the leaf balance (ns)
     - 4.594
     - 4.594
     - 4.426
   * - latest leaf after the steps (ns)
     - not printed
     - 4.380
     - not printed
   * - target, the registers' median (ns)
     - 3.502
     - 3.502
     - 3.507
   * - latest register in shift mode, against the mean (ns)
     - 4.666 against 3.608
     - 4.460 against 3.602
     - read at sign-off (yser_fld-signoff-6)

Sample trunks round the rake (yser_fld-cts-17)
----------------------------------------------

The whole build's first top sign-off (yser_fld-signoff-8, on yser_fld-eco-7) failed on the
sample clock::

   FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst clkbuf_smp_south_east_trunk_2/A 2.848 ns (at most 2.507)
   FAIL  clocks       10 of 13 items passed
        fail port_skew/func/slow_1p08V_125C/clk_sample: 1.0636 ns (at most 0.76293),
             u_fb_tx.fb_drc[2]$_DFFE_PN0P_/CLK at 4.233, mean 3.169; 16 of 25 port registers over

Sign-off's register arrivals at slow put the west island at 2.96 to 3.09 ns, the east island
at 4.03 to 4.05 ns and the south-east island at 4.21 to 4.25 ns, so the far islands were
also over the 3.5 ns insertion limit. Cause: both far trunks ran straight across the rake,
with a repeater at each of its edges, and the rake's abstract takes Metal1 to Metal5 over its
whole outline. The router took each 1.34 mm span round the rake instead: 4,366 um for the
east trunk and 5,247 um for the south-east one (0.742 and 0.875 pF), where the layout of
the RTL before the queue change had 3,260 and 3,399 um. The tree stage's estimates had seen
a straight 1.34 mm wire and put the far islands at 3.36 ns.

``trunk_points`` (``flow/yser_fld/sample_tree.tcl``) now takes the shortest path that
crosses no macro: the L either way round, or a path that turns onto a level or a column
25 um outside a macro's side, with a repeater at each of its turns. A first version went
round each macro in the L's way, which took the south-east trunk over the rake's north side
(10 repeaters) and put its estimated insertion at 3.777 ns; it was stopped at the tree
stage. The tree stage of the kept version::

   [INFO FLW-0956] Sample trunk from (351, 2201) um turns at (351, 2728), (2854, 2728) um.
   [INFO FLW-0951] clk_sample east: 48 sinks, trunk of 6 repeaters for an L of 2554 um, 6 leaf buffers.
   [INFO FLW-0956] Sample trunk from (351, 2201) um turns at (351, 1377), (2652, 1377) um.
   [INFO FLW-0951] clk_sample south_east: 27 sinks, trunk of 7 repeaters for an L of 4039 um, 4 leaf buffers.
   [INFO FLW-0952] clk_sample west: latest leaf 2.180 ns before, 3.592 after, against 3.548.
   [INFO FLW-0952] clk_sample east: latest leaf 3.305 ns before, 3.512 after, against 3.548.
   [INFO FLW-0952] clk_sample south_east: latest leaf 3.548 ns before, 3.544 after, against 3.548.

The south-east trunk runs in the channel between the rake and the SRAM band, at the L's
own length; the east one goes over the rake's north side, since its island lies level with
the rake.

On the routed layout (yser_fld-eco-9) the trunks kept their paths: global route's guides
of each trunk net stay within a box the size of its span, and the south-east ones within
the channel (y 1339 to 1397 um). Sign-off and the own check read:

.. list-table::
   :header-rows: 1

   * - At slow
     - straight across (yser_fld-signoff-8)
     - shortest free path (yser_fld-signoff-11)
   * - worst trunk repeater input slew (ns)
     - 2.848 (limit 2.507)
     - under the limit; no pin over
   * - clk_sample port skew (ns, limit 0.763)
     - 1.064
     - 0.270
   * - insertion, all sinks (ns, limit 3.5)
     - 2.96 to 4.25 (sign-off's register arrivals; the own check did not run)
     - 2.975 to 3.441 (``make own-clock-sample``)
   * - skew, all sinks (ns, limit 0.6)
     - 1.29 (the same arrivals)
     - 0.466 (``make own-clock-sample``)

The latest sinks are now the west island's, which the balance delays to meet the far
islands' estimate; the far islands land 0.3 to 0.5 ns under their tree-stage estimates.
