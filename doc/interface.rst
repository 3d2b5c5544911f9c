Yser-FLD interface
==================

This note gives what is seen at the pins and in the registers of Yser-FLD, and the outcome
wherever two requests can meet on one address or resource. The function behind it is in
the specification (Yser-FLD specification).

Pins
----

All signal pins go through IHP SG13G2 pad cells. Times are at the pads, at the slow corner
with on-chip variation, and count from the clock's edge at its own pad, as the board sees it.
The on-chip clock tree's delay is inside the chip's share of each budget.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Timing
     - Function
   * - ``clk_sample``
     - in
     - W
     - 39.3216 MHz clock
     - sample clock, also clocks ``sym_*`` and ``fb_*``
   * - ``smp_data[7:0]``
     - in
     - W
     - ``clk_sample`` rising, input delay 13 ns max, 2 ns min
     - sample bytes; scan inputs on [3:0] in test mode
   * - ``smp_frame``
     - in
     - W
     - as ``smp_data``
     - high with byte 0 (I of antenna 0) of each group
   * - ``sym_data[7:0]``
     - out
     - E
     - ``clk_sample`` rising, 12 ns clock-to-out into 10 pF (output delay 13.4 ns)
     - soft symbol bytes, I then Q; scan outputs on [3:0] in test mode
   * - ``sym_valid``
     - out
     - E
     - as ``sym_data``
     - ``sym_data`` holds a byte
   * - ``sym_hslot``
     - out
     - E
     - as ``sym_data``
     - with the I byte of the first symbol of a half slot
   * - ``fb_drc[3:0]``
     - out
     - S
     - as ``sym_data``
     - DRC, changes with ``fb_strobe``
   * - ``fb_rpc``
     - out
     - S
     - as ``sym_data``
     - serial feedback word, bit 15 first
   * - ``fb_strobe``
     - out
     - S
     - as ``sym_data``
     - one cycle, with bit 15 of the feedback word
   * - ``clk_core``
     - in
     - N
     - 117.9648 MHz clock
     - core clock and scan clock
   * - ``rst_n``
     - in
     - N
     - asynchronous, low at least 200 ns
     - chip reset
   * - ``spi_sck``
     - in
     - N
     - up to 10 MHz
     - SPI clock
   * - ``spi_cs_n``
     - in
     - N
     - ``spi_sck`` rising, input delay 40 ns
     - frame select, low during a frame, high at least 100 ns between frames
   * - ``spi_mosi``
     - in
     - N
     - ``spi_sck`` rising, input delay 40 ns
     - serial data in
   * - ``spi_miso``
     - out
     - N
     - launched on ``spi_sck`` rising, output delay 45 ns
     - serial data out, 0 outside the data phase of a read
   * - ``slot_strobe``
     - in
     - N
     - asynchronous, high and low at least 4 ``clk_sample`` cycles
     - start of slot 0 of the PN period
   * - ``irq``
     - out
     - N
     - asynchronous level
     - interrupt, high while STATUS and IRQ_MASK share a set bit
   * - ``test_mode``
     - in
     - N
     - static
     - 1 in test (scan) mode
   * - ``scan_en``
     - in
     - N
     - static in shift
     - scan shift enable

Supply pads: VDD, VSS, IOVDD and IOVSS, one each on the north, west and east sides and two
each on the south side.

Outputs in reset
~~~~~~~~~~~~~~~~

While the sample domain is in reset ``sym_data``, ``sym_valid``, ``sym_hslot``,
``fb_drc``, ``fb_rpc`` and ``fb_strobe`` are 0. The held DRC belongs to the feedback
handshake, so a datapath reset, which resets that handshake as a unit, also sets
``fb_drc`` to 0. ``spi_miso`` is 0 while ``rst_n`` is low or
``spi_cs_n`` is high. ``irq`` is 0 while ``rst_n`` is low.

Test mode
~~~~~~~~~

With ``test_mode`` high the chip runs on ``clk_core`` alone. Both clock muxes select it,
every internal reset follows ``rst_n`` directly, ``smp_data[3:0]`` are the four scan inputs
and ``sym_data[3:0]`` the four scan outputs.

With ``scan_en`` low (capture) every register takes its functional next state, as in func
mode, with the sample domain clocked by ``clk_core``. Events set STATUS bits as they do in
func mode; a byte with ``smp_frame`` high in a wrong place of its group sets FRAME_ERR, and
``irq`` rises when IRQ_MASK enables it. When the chip returns to func mode with no shift in
between, every register keeps its value, so STATUS reads back as it was left and clears by
a write of 1.

With ``scan_en`` high (shift) every flip-flop of both levels takes the value of the flip-flop
before it in its chain at each rising edge of ``clk_core``. The content of every register
after a shift is chain data, not a functional state, and no value of STATUS, the finger
settings or the RAM pointers is defined after it. During and after a shift the control
outputs (``sym_valid``, ``sym_hslot``, ``fb_strobe``, ``fb_rpc``, ``fb_drc``, ``irq`` and
``spi_miso``) stay at known levels, 0 or 1. The 272 store bits of the symbol FIFO have no
reset, so the first shift after power-up, before any symbol has been written, unloads their
power-up content on the scan outputs and passes it through the chains to those outputs. The
tester ignores that first unload, as for any register whose power-up value is undefined.

After a shift, functional operation starts with ``test_mode`` low and ``rst_n`` low for at
least its minimum of 200 ns. After that reset every register holds its reset value, as after
power-up (no sticky STATUS bit set, ALIGNED low, alignment armed, IRQ_MASK and the finger
settings cleared), and the chip aligns on the next ``slot_strobe`` tag. A shift can also
write the RAMs, whose enables come from registers, so their content afterwards is as
undefined as at power-up, which the chip does not rely on.

Sample bus
----------

One byte per ``clk_sample`` cycle, groups of four (I0, Q0, I1, Q1), eight groups a chip,
``smp_frame`` with I0. A misplaced ``smp_frame`` drops the partial group and sets
FRAME_ERR. A group without ``smp_frame`` is taken and sets FRAME_MISS. After any reset that
reaches ``smp_rx`` bytes are ignored until the first ``smp_frame``.

Symbol port
-----------

Each symbol is two bytes on consecutive or separate cycles with ``sym_valid`` high, I first.
Symbols of a half slot come in order of period (0 to 49) and code (0 to 15), 800 symbols, 1600
bytes, with ``sym_hslot`` on the first byte. The gap between bytes is free. A half slot is
sent whole or not at all: it is sent when, by the readout of its period 0, a finger whose
sector was SERVING when its report arrived has reported its pilot for it (specification,
Combiner).

Feedback port
-------------

Once a slot, ``fb_strobe`` is high for one cycle. In that cycle ``fb_drc`` takes the new DRC
and ``fb_rpc`` carries bit 15 of the word, and bits 14 to 0 follow in the next 15 cycles.

The decision for slot n falls when ``wr_chip`` becomes 1024(2n + 1) + 1562, chip 538 of half
slot 2n + 2, for every DESKEW_LAG (specification, MAC decoder and DRC selector). The word is
ready about 16.3 chips later, after the threshold search, and ``fb_strobe`` follows once the
word has crossed into the sample domain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15..13
     - DRC cover: 0 null, 1 to 6 for sectors 0 to 5
   * - 12
     - 0
   * - 2j+1
     - RPC of sector j (1 when the decoded sum is negative)
   * - 2j
     - DRCLock of sector j (1 when the decoded sum is not negative)

SPI
---

32-bit frames, most significant bit first, while ``spi_cs_n`` is low. ``spi_mosi`` is
sampled and ``spi_miso`` launched on the rising edge of ``spi_sck``; the host samples
``spi_miso`` at the next rising edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 write, 0 read
   * - 30..24
     - register address
   * - 23..16
     - turnaround, ignored
   * - 15..0
     - write data, or read data on ``spi_miso``

A frame ends when ``spi_cs_n`` rises. A frame cut short does nothing. A write frame takes
effect in the core after its last bit, within 10 ``clk_core`` cycles. A read frame returns
the register as it was at most 10 ``clk_core`` cycles after the address was complete.
``spi_cs_n`` must stay high at least 100 ns between frames, and ``rst_n`` must rise at
least 100 ns before ``spi_cs_n`` falls. The first frame after ``rst_n`` rises is served in
full.

Registers
---------

16-bit registers. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5946
     - chip identity
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] DP_RESET, datapath held in reset while 1; [1] SMP_RESET, sample domain held in reset while 1; [2] RESYNC, a write of 1 clears the alignment and arms it (reads 0)
   * - 0x02
     - STATUS
     - RW1C
     - 0x0200
     - [0] FRAME_ERR, [1] FRAME_MISS, [2] BUF_OVERFLOW, [3] BUF_UNDERFLOW, [4] STROBE_ERR, [5] LATE_SYMBOL, [6] SYM_OVERFLOW: sticky, a write of 1 clears; [8] ALIGNED, [9] ARMED: read-only levels, ARMED also reads 1 while CTRL.DP_RESET is held
   * - 0x03
     - IRQ_MASK
     - RW
     - 0
     - [6:0] enable of the STATUS bits [6:0] to ``irq``
   * - 0x04
     - SERVING
     - RW
     - 0
     - [2:0] serving sector, 0 to 5
   * - 0x05
     - DESKEW_LAG
     - RW
     - 64
     - [7:0] deskew lag L in chips, 0 to 200 (larger values act as 200)
   * - 0x06
     - SYM_SHIFT
     - RW
     - 4
     - [3:0] right shift of the combined symbol before the 8-bit clip
   * - 0x07
     - SYSTIME
     - RO
     - 0
     - [14:0] ``wr_chip``, the system time of the last chip written
   * - 0x08 + j
     - MAC_INDEX j
     - RW
     - 0
     - [5:0] MAC index of sector j, j = 0 to 5
   * - 0x0E
     - DRC_LAST
     - RO
     - 0
     - [3:0] last DRC, [6:4] last cover, [7] a decision was made
   * - 0x0F
     - RPC_LAST
     - RO
     - 0
     - [11:0] last RPC and DRCLock bits, as in the feedback word
   * - 0x10 + k
     - DRC_THR k
     - RW
     - 0
     - [15:0] threshold of DRC k, k = 1 to 15 (0x11 to 0x1F)
   * - 0x40 + 4f
     - FCTL f
     - RW
     - 0
     - finger f: [0] enable, [1] tracking enable, [4:2] sector; a write commits FDELAY and FPN too
   * - 0x41 + 4f
     - FDELAY f
     - RW
     - 0
     - [9:0] delay in quarter chips (shadow value)
   * - 0x42 + 4f
     - FPN f
     - RW
     - 0
     - [8:0] PN offset in 64-chip units (shadow value)
   * - 0x43 + 4f
     - FSTAT f
     - RO
     - 0
     - [9:0] delay of the settings in use, from the start event that applies a commit (also one with the enable clear), as moved by tracking when the pilot is processed; [15] high from a start event to the last read of that half slot

Finger registers exist for f = 0 to ``FINGERS`` - 1. They sit in the rake and are cleared
by the datapath reset; while it is asserted they read 0 and ignore writes. DRC_THR 0x10
reads 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write of a finger register while the finger runs
     - the shadow changes at once; the running half slot is unchanged; an FCTL write latches the shadow, and the commit applies at the first start event of the new delay after eight ``wr_chip`` changes that finds at most one word left
   * - two FCTL writes before the commit takes effect
     - the last one counts, and its eight ``wr_chip`` changes count from its own write; the running settings keep their start events until then
   * - SPI write of SERVING, SYM_SHIFT or MAC_INDEX while symbols flow
     - used from the next transfer or readout that reads it; symbols of one half slot may mix old and new values, the order is free; a SERVING write changes the send decision only of half slots whose period 0 is read after it
   * - SPI write of DESKEW_LAG while symbols flow
     - periods not yet read are read at the new lag, those already due after a decrease one every second chip; every period is read once and in order, and the decision and feedback words do not move
   * - SPI write of DRC_THR during the threshold search (about 1,570 ``clk_core`` cycles after the decision)
     - each threshold bit is read in its own step, so one level of that decision can be compared with a mix of old and new bits; the host writes DRC_THR outside the search
   * - STATUS write of 1 in the same cycle as a new event of that bit
     - the event wins, the bit stays set
   * - two serving fingers update one deskew address back to back, or in one frame
     - both terms are added; the forwarding register gives the second update the first one's sum
   * - a finger's transfer after its period was read out
     - dropped, LATE_SYMBOL set
   * - ``slot_strobe`` while not armed and not aligned
     - ignored
   * - ``slot_strobe`` while aligned
     - compared; more than one chip off sets STROBE_ERR, time does not move
   * - CTRL.RESYNC while aligned
     - fingers stop at once, outputs stop after the words already in the output FIFOs, next tag aligns
   * - sample reset in mid-traffic
     - the symbol FIFO and the feedback handshake are cleared as units (their words are lost), alignment is cleared, nothing is repeated or stale after the reset
   * - datapath reset in mid-traffic
     - the sample-group FIFO and both output crossings are cleared as units, finger settings are cleared, alignment is cleared
   * - SPI read of a register that the core writes in the same cycle
     - the old or the new value, never a mix of bits of one register
   * - buffer overflow or underflow
     - status bit set, alignment cleared; after the next tag the chip runs again

Rake ports
----------

The hardened block ``rake`` is instantiated once in the top. All its signal pins are
clocked by ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - datapath reset, asynchronous assert, synchronous release
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; the chains are stitched after synthesis
   * - ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 16
     - finger register write: address {finger[3:0], register[1:0]}
   * - ``cfg_rdata``
     - out
     - 16
     - finger register at ``cfg_addr`` of the previous cycle
   * - ``tb_aligned``
     - in
     - 1
     - system time is valid; low stops all fingers at once
   * - ``tb_frame_cycle``
     - in
     - 7
     - frame cycle 0 to 95
   * - ``tb_wr_chip``
     - in
     - 15
     - ``wr_chip``; changes only at the start of frame cycle 0
   * - ``rd_valid``, ``rd_addr``
     - out
     - 1, 12
     - ring read, in frame cycles 1 to 90
   * - ``rd_data``
     - in
     - 64
     - the word, three cycles after ``rd_valid``
   * - ``pil_valid``, ``pil_stream``, ``pil_sector``, ``pil_hslot``, ``pil_first``
     - out
     - 1, 5, 3, 5, 1
     - pilot report of one stream; half slot k modulo 32
   * - ``pil_sum_i``, ``pil_sum_q``, ``pil_diff_i``, ``pil_diff_q``
     - out
     - 16 each
     - P and Dp of the report
   * - ``ds_valid``, ``ds_finger``, ``ds_sector``, ``ds_mac``, ``ds_hslot``, ``ds_period``, ``ds_code``
     - out
     - 1, 4, 3, 1, 5, 6, 4
     - one despread transfer: data period 0 to 49 (``ds_mac`` 0) or MAC group 0 to 7 (``ds_mac`` 1)
   * - ``ds_i0``, ``ds_q0``, ``ds_i1``, ``ds_q1``
     - out
     - 13 each
     - code value d(w) of antennas 0 and 1

``ds_valid`` is high at most once in three cycles, so that the combiner can finish the
read-modify-write of one transfer before the next: a block of 16 codes takes a window of 48
cycles. A finger's two pilot reports come 41 cycles apart, and reports of different fingers
at least 76 cycles apart, which covers the estimator's RAM accesses, up to ten a report.
