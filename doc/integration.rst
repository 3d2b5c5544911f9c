Yser-FLD integration notes
==========================

Yser-FLD sits between the RF/ADC chip and the host FPGA. It takes the sample bus and the
sample clock from the ADC side, a core clock from the board's reference, and SPI and a slot
strobe from the host, and it sends soft symbols and the feedback word to the FPGA on the
sample clock. These notes give what the board and the host software need. The per-pad table,
with lead numbers, budgets and slacks, is the pad list (Yser-FLD pad list), which is generated
from the layout. Pins and registers are specified in the interface note (Yser-FLD interface).

Supplies
--------

The 56-lead ring has five pads of each supply. The core supply feeds the core ring and
grid on TopMetal1 and TopMetal2, which are joined to the vdd and vss rails of the pad ring.
The pad supply feeds the iovdd and iovss rails, which serve the I/O stages of the pad cells.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Rail
     - Nominal
     - Timed at
   * - ``VDD``
     - 5 (``sg13g2_IOPadVdd``)
     - core supply, core ring and the pad ring's vdd rail
     - 1.2 V
     - 1.08 V (slow), 1.32 V (fast)
   * - ``VSS``
     - 5 (``sg13g2_IOPadVss``)
     - core ground
     - 0 V
     -
   * - ``IOVDD``
     - 5 (``sg13g2_IOPadIOVdd``)
     - pad ring supply
     - 3.3 V
     - 3.0 V (slow), 3.6 V (fast)
   * - ``IOVSS``
     - 5 (``sg13g2_IOPadIOVss``)
     - pad ring ground
     - 0 V
     -

There is one pad of each supply on the north, east and west sides and two of each on the
south side, six of them along the SRAM band. The pad list gives their leads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source on the board
     - Relation
   * - ``clk_core``
     - 117.9648 MHz (96 times the chip rate)
     - board reference
     - locked to ``clk_sample`` at exactly 3 to 1, any phase
   * - ``clk_sample``
     - 39.3216 MHz (32 times the chip rate)
     - board reference, shared with the ADC and the FPGA
     - locked to ``clk_core``, any phase
   * - ``spi_sck``
     - up to 10 MHz
     - host
     - unrelated, runs only while ``spi_cs_n`` is low

Both fast clocks must come from the same reference, because the chip counts exactly 96 core
cycles a chip and 32 sample cycles a chip. No phase relation is needed, since every crossing
between them is synchronized. The ADC and the FPGA run on ``clk_sample`` as it arrives at
their own pins, so the sample clock's tree delay inside the chip, from its pad to the port
registers, comes out of their share of the budget. The target for that delay is 3.5 ns,
pad included, with 0.6 ns of skew over the sample-domain registers. The README's table gives
the measured figures and their run.

Reset and power-up
------------------

The logic makes no demand on the order in which the core and pad supplies come up. Every
register that matters is set by ``rst_n``, and the FIFO words, which take no reset, are never
read before they are written. The pad cells' behaviour while only one supply is up is the
kit's, and these notes do not cover it.

The board must:

- hold ``test_mode`` and ``scan_en`` low (tied low in the application);
- hold ``rst_n`` low until both supplies are in range and ``clk_core`` and ``clk_sample``
  run, and then for at least 200 ns, which covers the synchronizers and the FIFO reset
  handshake of the slower clock;
- keep ``spi_cs_n`` high during reset and for at least 100 ns after ``rst_n`` rises;
- hold ``slot_strobe`` low or high for at least four ``clk_sample`` cycles at a time.

``rst_n`` asserts asynchronously and is released through a synchronizer in each clock
domain. While it is low ``sym_*``, ``fb_*``, ``spi_miso`` and ``irq`` are 0. The datapath and
the sample domain can also be held in reset on their own by CTRL.DP_RESET and
CTRL.SMP_RESET (interface note, Registers), which the start-up below does not need.

Starting the demodulator
------------------------

SPI frames are 32 bits, most significant bit first, with ``spi_cs_n`` low for the whole
frame and high for at least 100 ns between frames. Bit 31 is 1 for a write, bits 30 to 24
are the address, bits 23 to 16 are ignored and bits 15 to 0 carry the data. A write takes
effect within 10 ``clk_core`` cycles of its last bit.

After reset the registers hold their reset values, the datapath runs and alignment is
armed. We start the chip with these frames, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Address
     - Register
     - Value
   * - 1
     - 0x00
     - ID (read)
     - expect 0x5946
   * - 2
     - 0x04
     - SERVING
     - serving sector, 0 to 5
   * - 3
     - 0x08 to 0x0D
     - MAC_INDEX 0 to 5
     - MAC index of each sector in use
   * - 4
     - 0x11 to 0x1F
     - DRC_THR 1 to 15
     - DRC thresholds
   * - 5
     - 0x05, 0x06
     - DESKEW_LAG, SYM_SHIFT
     - only where the reset values (64 chips, shift 4) do not suit
   * - 6
     - 0x41 + 4f, 0x42 + 4f
     - FDELAY f, FPN f
     - delay in quarter chips and PN offset in 64-chip units of each finger f to be used
   * - 7
     - 0x40 + 4f
     - FCTL f
     - enable, tracking enable and sector; this write commits FDELAY and FPN
   * - 8
     - 0x02
     - STATUS
     - write 0x007F to clear the sticky bits
   * - 9
     - 0x03
     - IRQ_MASK
     - the status events that raise ``irq``
   * - 10
     - 0x01
     - CTRL
     - write 0x0004 (RESYNC), which arms alignment again
   * - 11
     - 0x02
     - STATUS (read)
     - poll until ALIGNED (bit 8) is set

Step 10 makes the next ``slot_strobe`` align system time after every setting is in place.
Without it the first strobe after reset aligns the chip, and the fingers then start at
their first start event after their commit. A half slot of symbols is sent only once a
finger of the serving sector has reported its pilot for it, so ``sym_valid`` stays low until
then. Settings may be changed while the chip runs, with the outcomes that the interface
note gives (Requests that meet).

DRC thresholds
--------------

The DRC of a sector counts the thresholds k with 16 S >= THR(k) N, where S and N are the
sector's sums over the streams of its fingers. On a steady channel |Dp|16 carries only the
noise of a whole pilot burst, so N estimates the burst's noise power, while S holds the
filtered pilot's power together with the noise that the filter leaves in F. With g the
burst's SINR (pilot power over noise power of one burst sum), 16 S / N is close to
16 (g + b), where b is the share of a burst's noise left in F:

.. list-table::
   :header-rows: 1

   * - History count of the streams
     - b
   * - 0 (first report after a commit or a clear)
     - 1
   * - 1
     - 1/2
   * - 2 (steady state)
     - 3/8

To report DRC k from a burst SINR g(k) on, THR(k) is set to 16 (g(k) + b) with the
steady-state b, that is 16 g(k) + 6. E, S and N come from one filter, so the DRC is chosen
on the channel estimate that the combiner weights with. That filter spans 0.75 burst
spacings (0.625 ms), so on a fast-fading channel S lags the channel by about that much.

The chip decides at a fixed system time, chip 538 of every even half slot (specification,
MAC decoder and DRC selector). Each decision counts every finger that reported the odd half
slot before it, whatever its delay and whatever DESKEW_LAG, so DESKEW_LAG can take any value
from 0 to 200. The feedback word leaves at the same system time for every DESKEW_LAG, and a
DESKEW_LAG write does not move it.

Sample and symbol interfaces
----------------------------

Every signal of these interfaces is timed against ``clk_sample`` rising, at the pads:

- ``smp_data[7:0]`` and ``smp_frame`` must be valid from 13 ns after one edge until 2 ns
  after the next (input delay 13 ns maximum, 2 ns minimum), and the constraints assume a
  driver like ``sg13g2_buf_4``;
- ``sym_data[7:0]``, ``sym_valid``, ``sym_hslot``, ``fb_drc[3:0]``, ``fb_rpc`` and ``fb_strobe``
  change no earlier than the edge and at most 12 ns after it into 10 pF, so the FPGA has
  13.4 ns of setup before the next edge and no hold demand beyond 0 ns;
- ``spi_mosi`` and ``spi_cs_n`` are sampled on ``spi_sck`` rising with 40 ns of input delay,
  and ``spi_miso`` is launched on ``spi_sck`` rising and leaves the host 45 ns of setup
  before the next rising edge;
- ``slot_strobe`` and ``rst_n`` are asynchronous, and ``irq`` is a level that the host may read
  at any time.

The byte order, the strobes and the feedback word are in the interface note (Sample bus,
Symbol port, Feedback port). The pad list gives each pad's budget and its worst setup and
hold slack on the final layout, in both modes.

Scan test
---------

The tester runs the chip in shift mode:

- ``test_mode`` high for the whole test, which makes both clock muxes pass ``clk_core`` and
  bypasses the reset synchronizers;
- ``rst_n`` high (inactive) for the whole test;
- ``scan_en`` high to shift and low to capture, both on ``clk_core``;
- ``clk_core`` at 25 MHz (40 ns) for shift and capture; ``clk_sample`` and ``spi_sck`` are not
  used.

Four chains run through the top and the rake, each with lock-up latches where it changes
clock branch. The chain lengths are in the specification (Scan chains).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
   * - 0
     - ``smp_data[0]``
     - ``sym_data[0]``
   * - 1
     - ``smp_data[1]``
     - ``sym_data[1]``
   * - 2
     - ``smp_data[2]``
     - ``sym_data[2]``
   * - 3
     - ``smp_data[3]``
     - ``sym_data[3]``

The tester drives every input with 15 ns of input delay at most and 5 ns at least, and
strobes every output with 15 ns of output delay, all against the ``clk_core`` pin. The other
outputs stay timed in shift mode but carry no test data.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``, with a
SHA256SUMS file over them, from the final layouts and their sign-off runs. The project's
SDCs take some port budgets from the sign-off command's own script, so the hand-off SDCs
are written out by ``write_sdc`` with those budgets as values and register pins. ``make
handoff-sdc`` requires each to give every port path the project SDC's slack, to 1 ps, on
the final database, and to load in a plain STA session on the sign-off netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``yser_fld``)
     - Rake
   * - Layout
     - sealed and filled GDS
     - GDS of the block
   * - Netlist
     - the netlist that sign-off exports from the final layout, without and with supply pins
     - as the top
   * - LEF
     - abstract of the final database
     - the block's abstract
   * - Liberty
     - slow, typical and fast, each from the final database, extracted as sign-off extracts it, with the functional constraints
     - slow, typical and fast
   * - SPEF
     - the sign-off extraction at each corner
     - as the top
   * - SDC
     - ``func`` written out from the final layout (one file, sourcing nothing), ``shift`` as the project has it, and the flow's final SDC
     - ``func`` and ``shift`` written out from the final layout for each corner, since its port budgets count from the mean clock arrival at its registers, and the flow's final SDC
   * - Pad list
     - Yser-FLD pad list
     -

``make pad-list PAD_LIST_RUN=<run>`` writes the pad list again from the chip's final
database, the named sign-off run's parasitics and the constraints of both modes. The
committed list still comes from yser_fld_eco-signoff-10, the changed chip's sign-off in the
release 1.1 build; it has not been written again from the mended build.

Open items
----------

The chip is laid out from its present RTL once (yser_fld-final-2) and is not signed off.
Its sign-off (yser_fld-signoff-19) ends with one item open, routing's ``top_layer`` item,
which is a ``tool:`` row for the bond pads that are the ports. The pending row names that
item alone (``yser_fld:routing:top_layer``), so any other routing item fails, and the other
five pass. The project's own check of the top layer stands in for it and passes
(yser_fld-own-18). Setup, hold, port budgets, clocks, IR drop, DRC, LVS and the project's
own checks pass. The rake is signed off (rake-signoff-15). ``signoff run --release``, which
takes no pending row, has not run on this layout. The README gives each figure and the run
that measured it, and the pad list states the run whose layout and parasitics its slacks
come from.
