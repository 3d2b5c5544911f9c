Yser-FLD integration notes
==========================

These notes are for the board and the package. The pins, registers and their timing are
in the interface note (Yser-FLD interface), the function in the specification.

Pad list
--------

Pads sit at a 90 um pitch, 14 a side, in the order below (north and south from west to
east, east and west from south to north). Signal pads are ``sg13g2_IOPadIn`` and
``sg13g2_IOPadOut16mA``; each has a 70 um bond pad outside it.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - West
     - VDD, VSS, IOVDD, smp_data[0], smp_data[1], smp_data[2], smp_data[3], clk_sample, smp_frame, smp_data[4], smp_data[5], smp_data[6], smp_data[7], IOVSS
   * - East
     - VDD, VSS, sym_data[0], sym_data[1], sym_data[2], sym_data[3], IOVDD, IOVSS, sym_data[4], sym_data[5], sym_data[6], sym_data[7], sym_valid, sym_hslot
   * - North
     - VDD, VSS, test_mode, scan_en, rst_n, slot_strobe, clk_core, IOVDD, IOVSS, spi_sck, spi_cs_n, spi_mosi, spi_miso, irq
   * - South
     - VSS, VDD, IOVSS, IOVDD, VSS, VDD (under the SRAM band), fb_drc[0], fb_drc[1], fb_drc[2], IOVSS, IOVDD, fb_drc[3], fb_rpc, fb_strobe

Board timing
------------

All times are at the pads, at the slow corner (1.08 V core, 125 C) with 5% on-chip
variation, and hold at the fast corner as well.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget at the pads
   * - ``smp_data``, ``smp_frame``
     - ``clk_sample`` rising
     - valid from 13 ns after the edge (input delay, maximum) until 2 ns after the next one (minimum)
   * - ``sym_*``, ``fb_*``
     - ``clk_sample`` rising
     - valid at most 12 ns after the edge into 10 pF (13.4 ns output delay), held at least 0 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` rising
     - input delay 40 ns, at most 10 MHz
   * - ``spi_miso``
     - ``spi_sck`` rising
     - launched on the rising edge, output delay 45 ns
   * - ``rst_n``, ``slot_strobe``
     - none
     - asynchronous; minimum widths in the interface note
   * - ``irq``
     - none
     - asynchronous level

The ADC and the FPGA run on ``clk_sample``, so the sample clock's delay from its pad to the
port registers eats into their clock-to-output. The tree target is 3.5 ns of insertion,
pad included, with 0.6 ns of skew over the sample-domain registers. It is not yet measured
on a routed top (see the README's table).

Clocks and modes
----------------

``clk_sample`` and ``clk_core`` must come from one reference (1 to 3 in frequency), with
any phase. ``spi_sck`` is free. ``test_mode`` and ``scan_en`` are tied low in the
application. In test mode both clock muxes pick ``clk_core``, four scan chains run from
``smp_data[3:0]`` to ``sym_data[3:0]`` through the top and the rake, and shift runs at
25 MHz on ``clk_core``.

Supplies
--------

Five pads each of VDD, VSS, IOVDD and IOVSS. The core ring and grid are on TopMetal1 and
TopMetal2, with Metal5 straps over the SRAMs; the rake's supply pins are on TopMetal1 and
are joined from TopMetal2. The static-drop target is 3% a rail, shared as 2% at the top and
1% inside the rake.

Hand-off views
--------------

The Makefile builds the GDS, LEF, Liberty, netlist, SPEF and SDC of each level under
``build/``. At this point both levels are placed and the rake is routed; the top is not
routed, so its GDS, SPEF and final netlist do not exist yet.
