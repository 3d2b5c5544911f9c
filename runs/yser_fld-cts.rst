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
