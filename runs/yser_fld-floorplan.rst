Top level floorplan
===================

The top holds the pad ring, the ten SRAMs, the rake as a hardened block and about 25,000
cells of its own. The floorplan is written by ``flow/yser_fld/floorplan.tcl``, which finds
each pad by the port on its pad pin, each SRAM by master and instance name, and the rake by
master. These runs took the RTL of ``FINGERS`` = 6. Runs 1 to 5 were made with ORFS directly on
the settings in ``flow/yser_fld/config.mk``, in work folders of their own, while the rake
flow was still changing its block; runs 1 and 2 had a stand-in view of the rake's planned
806.40 x 801.36 um block with its ports, and their figures say nothing about the rake's
timing.

Core and die
------------

The synthesis of yser_fld-place-3 gave these cells once the ABC buffers are removed::

   cells 23,315   area 391,392 um2   flops 4,598 (225,000 um2)

Every flop becomes a scan flop (63.5 against 49.0 um2, 0.067 mm2 in all), and the tree
and repair add about 18%, so 0.541 mm2 of cells are expected on the final layout. The core
is sized for 53% of the cells, the SRAMs and the rake's block together:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - standard cells, final estimate
     - 0.541
   * - eight 512x64, one 64x64 and one 256x32 SRAM
     - 1.301
   * - rake block (1301.76 x 1300.32 um)
     - 1.693
   * - sum
     - 3.535
   * - core at 53%
     - 6.668

The core is 2581.92 x 2581.74 um (on the 0.48 x 3.78 um cell grid) and the die 3262.56 x
3262.14 um, 340 um more on each side (70 bond pad, 70 seal-ring offset, 180 pad, 20 core
ring). Runs 3 to 5 had a 2578.56 um core from an earlier synthesis. The plan's 2.05 mm
core counted the rake's cells rather than its block, which the rake flow sizes at 62%
after routing. The config computes the side from the rake's LEF, so a new rake abstract
resizes the top. At detailed placement the cells and macros cover 51.4% of this core
(yser_fld-place-6).

Pad ring
--------

Each side has 14 pads at a 90 um pitch, so every pad has an I/O filler on both sides and
no supply pad abuts another pad. Output pads are ``sg13g2_IOPadOut16mA``: at the slow
corner into 10 pF the 4 mA pad takes 8.72 ns, the 16 mA pad 4.35 ns and the 30 mA pad
4.19 ns, so 16 mA leaves the sample outputs about 6.9 ns of their 11.28 ns budget for
clock-to-output and wire, and 30 mA would buy little for its switching noise.

* West: the sample bus with ``clk_sample`` in its middle, centred on ``smp_rx`` north of
  the band as far as the pad row allows.
* East: the symbol port, IOVDD and IOVSS between its two halves.
* North: ``clk_core`` near the middle, SPI, reset, strobe, test pins.
* South: the six ``fb_*`` pads at the east end by the east column, and six supply pads
  spread under the band, where the SRAMs draw their current.

SRAM band
---------

The eight strips form two columns of two facing pairs along the south edge. In each pair
the upper strip is R0 and the lower MX, so both face their channel. The channels are 30
rows (113.4 um) and the gap between the columns 100.8 um. The band stands 40.32 um off the
core's west edge. Each bank's 64 capture flops are placed by ``flow/yser_fld/place.tcl`` in
the two rows along the bank's pin edge, each beside its ``A_DOUT`` pin, and stay fixed.

Global routing of the placed design decided these sizes:

.. list-table::
   :header-rows: 1

   * - Run
     - Rake view
     - Band
     - Overflow
     - Where
   * - yser_fld-place-1
     - stand-in, 806 um
     - flush west, gap 80.64, channels 90.72
     - 615
     - 354 in the pad ring west of the band, 205 over the strips
   * - yser_fld-place-2
     - stand-in, 806 um
     - 40.32 um west margin, Metal2 reserve 0.15 in the gap
     - 0
     -
   * - yser_fld-place-3
     - abstract, 1302 um
     - as run 2
     - 176
     - 175 at the mouth of channel 3 (banks 6 and 7)
   * - yser_fld-place-4
     - abstract, 1302 um
     - channels 113.4, gap 100.8
     - 50
     - all at the mouth of channel 3

In yser_fld-place-1 the write bus and addresses could reach the lower west channel only by
crossing the strips, which block Metal2 to Metal4 (Metal5 runs across), or by leaving the
core, since the band touched its west edge. The router took the pad ring, where there is
no capacity::

   violation type: Horizontal congestion
        srcs: net:net11443
        comment: capacity:0 usage:1 overflow:1
        bbox = (144.0000, 979.2000) - (151.2000, 986.4000) on Layer -

``net11443`` is ``A_DIN[23]`` of banks 4 to 7. The west margin gives those nets their way
around the band's end, as the east column has past its east end. In the gap Metal2 keeps a
reserve of 0.15 instead of 0.65, since the gap holds few cells; the rest of the core keeps
0.65 on Metal2 and 0.50 on Metal3 for pin access.

With the rake's abstract (yser_fld-place-3) the block is 1302 um wide and the placer gathered
the OR levels that join the channels at the mouth of channel 3, where the gap meets the
upper west channel. Wider channels and gap cut the overflow to 50 (yser_fld-place-4). A
reserve of 0.30 on Metal3 over the whole band, tried as a global route on that placement,
raised it to 225 and was dropped. The place record follows the rest to zero.

The capture flops were first given to placement regions (``dbRegion`` with a group per
channel). The global placer then stopped with ``GPL-0301 Utilization 253.816 % exceeds
100%`` for a 72,298 um2 channel holding 5,713 um2 of cells, and a region for ``fb_tx`` in
the east column stopped it with ``GPL-0305``. The capture flops are therefore placed by
script, and ``fb_tx`` goes where its connections take it.

SRAM keep-out and the empty south-east
--------------------------------------

Every SRAM now has a hard placement blockage 2.2 um deep along its top and bottom edges,
running 2.2 um past both corners, made by the floorplan script. The timing ECO had kept
cells out of strips of the same depth over the SRAMs' own x range only, which left two
NW.b1 markers at the deskew memory's top corners (yser_fld-signoff-3). Rows 2.24 um and
more from an SRAM passed, as did cells beside its left and right edges, so those sides stay
open. The ECO's strips now run past the corners too, and find no cell on a floorplan that
has the blockages.

The routed pictures show the core's south-east quarter, about 1 mm2 east of the bank band
and south of the deskew memory, almost empty. Nothing there connects to much: the band's
east column, the feedback pads on the south edge and the south-east sample island
(``u_fb_tx``, 27 registers) are its only neighbours. The top's other logic is pulled to the
rake's pins (west and south edges of the block), the bank channels, the pilot and deskew
memories in the north-east and the symbol pads on the east edge, and the core was sized
for 53% of the final layout, the requirements' target, so the area is left over rather than
taken by anything. Moving the deskew memory and the combiner into it would shorten their
path to the symbol island, but the combiner's worst paths end at the memory's own pins, and
after the timing ECO on sign-off's extraction those paths pass (yser_fld-eco-3), so the
macros stay where they are for now.

Grid offset and the gap's region (this pass)
--------------------------------------------

- The TopMetal2 straps keep their 10 um width and start at an offset of 13.0 um instead of
  13.6 um. The topmost one (VDD, centred on the offset plus half the 75.6 um pitch) then ends
  at y 2966.4 um, 5.4 um from the ring's inner VSS rail at 2971.8 um; TM2.bR asks 5.0 um
  beside lines wider than 2.5 um, and the 13.6 um offset left 4.8 um (yser_fld-signoff-5).
- The gap's Metal2 region in ``setup.tcl`` is snapped inward to whole gcells (15 Metal2
  pitches, 7.2 um, from the die's corner). A trial placement with the run-21 rake (a copied
  build, 4 threads) showed no ``GRT-0114`` warning and a placement-probe overflow of 0;
  the full run's probe read 4 (3 in the band) with the new rake.
