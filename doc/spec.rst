Yser-FLD specification
======================

Yser-FLD demodulates the forward link of one cdma2000 1xEV-DO carrier received on two
antennas. An ADC delivers 8-bit I and Q samples of both antennas at eight samples per chip
on a system-synchronous bus. The chip decimates them to four samples per chip, stores two
half slots in a ring of eight SRAM banks, and despreads them in a rake of ``FINGERS``
fingers (planned 8). The requirements accept 6 to 12 fingers, and the chip serves 6 to 8
(section Pilot estimator). Each finger tracks its path on the pilot bursts.
The pilot estimates weight the fingers of the serving sector, which are combined into soft
symbols for the host FPGA. The MAC channel gives reverse power control (RPC) and DRCLock
for up to six sectors, and a selector maps the filtered SINR to a 4-bit DRC once a slot.

Ports, registers and the order of events that meet on one resource are in the interface
note (Yser-FLD interface, all sections). This note gives the function, the timing of the
datapath, the memories, the clocks and resets, and the floorplan.

Timing units
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Chip rate
     - 1.2288 Mcps
   * - Core clock ``clk_core``
     - 117.9648 MHz, 96 cycles a chip (SDC period 8.477 ns)
   * - Sample clock ``clk_sample``
     - 39.3216 MHz, 32 cycles a chip (SDC period 25.431 ns)
   * - SPI clock ``spi_sck``
     - 10 MHz at most (SDC period 100 ns)
   * - Scan shift
     - 25 MHz on ``clk_core`` (40 ns)
   * - Half slot
     - 1024 chips: data 0 to 399, MAC 400 to 463, pilot 464 to 559, MAC 560 to 623, data 624 to 1023
   * - Slot
     - two half slots, 2048 chips
   * - PN period
     - 16 slots, 32 half slots, 32768 chips

``clk_sample`` and ``clk_core`` come from one board reference, so they are locked in
frequency (exactly 1 to 3) but not in phase. ``spi_sck`` is unrelated to both.

Sample input
------------

Bus format
~~~~~~~~~~

One byte arrives on ``smp_data`` at each rising edge of ``clk_sample``. Four bytes form a
group in the order I of antenna 0, Q of antenna 0, I of antenna 1, Q of antenna 1, and
``smp_frame`` is high with the first byte of each group. Samples are two's complement.
Eight groups make a chip.

``smp_rx`` registers ``smp_data`` and ``smp_frame`` in the cycle they arrive and counts
bytes 0 to 3:

- ``smp_frame`` high makes the byte byte 0 of a new group.
- Without ``smp_frame`` the count goes on, and a group that starts without the strobe is
  still taken. STATUS.FRAME_MISS is set.
- ``smp_frame`` high while the count is not at 3 (a misplaced strobe) drops the partial group,
  starts a new one and sets STATUS.FRAME_ERR.
- After a sample reset or a datapath reset, bytes are discarded until the first
  ``smp_frame``.

A complete group is written into the sample FIFO as one 33-bit word
{tag, Q1, I1, Q0, I0}. If the FIFO is full the group is dropped and
STATUS.BUF_OVERFLOW is set, which also clears the alignment.

Slot strobe tag
~~~~~~~~~~~~~~~

``slot_strobe`` is asynchronous. It is synchronized into ``clk_sample`` by ``sync2``, and a
rising edge marks the next group as tagged. If the strobe meets the first synchronizer
stage at edge e0, the tag goes to the first group whose byte 3 is registered at edge e0+3
or later. A strobe must stay high for at least four ``clk_sample`` cycles and low for at
least four. The tag travels with its samples through the FIFO, so the relation between
system time and stored samples is the same after every start.

Decimation
~~~~~~~~~~

``hbf_decim`` filters each of the four components (I and Q of both antennas) with the
half-band taps h = (-1, 0, 9, 16, 9, 0, -1) and keeps every second output. With input
samples x[n] of one component, numbered so that the tagged group is n = 0, the output
sample is

   z[m] = clip(floor((sum over k = 0..6 of h[k] * x[2m + 3 - k] + 16) / 32))

where clip limits the value to -127..127. The clip is symmetric so that despreading cannot
reach +256. The filter history holds every sample since the last reset
of the decimator (zeros before that), so samples before the tag enter z[0] and z[1]. The
decimation phase is set by the tag that aligns system time. Later tags do not move it.

Ring words
~~~~~~~~~~

``smp_buf`` packs the four decimated samples of one chip of one antenna into a 64-bit word.
For chip c (c = 0 is the chip of the aligning tag) and antenna a, quarter q = 0..3 holds
z[4c + q]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 16q+7 .. 16q
     - I of antenna a, quarter q
   * - 16q+15 .. 16q+8
     - Q of antenna a, quarter q

The word address is {chip[10:0], a}. The bank is address[11:9] and the row address[8:0],
so each 512x64 bank holds 256 chips of both antennas and the ring holds 2048 chips.

System time and alignment
-------------------------

``time_base`` runs the 96-cycle chip frame ``frame_cycle`` (0 to 95) from the end of the
datapath reset, without reference to the samples. System time is the count of chips
written into the ring since alignment, as a 15-bit number ``sys_chip`` (modulo 32768). The
ring write pointer ``wr_chip`` is the system time of the last chip written, and the ring
address of chip c is c modulo 2048.

The chip is aligned when the first tag arrives while alignment is armed. Alignment is
armed, and the current alignment cleared, by:

- the end of ``rst_n``, or of the datapath reset (CTRL.DP_RESET),
- a sample reset (CTRL.SMP_RESET),
- a write of 1 to CTRL.RESYNC,
- a buffer overflow or underflow (STATUS.BUF_OVERFLOW, STATUS.BUF_UNDERFLOW).

The group that carries the aligning tag becomes input sample n = 0, its chip becomes
chip 0 and the ring address 0. STATUS.ALIGNED rises when chip 0 is written. Until then
the fingers are idle, and ``sym_valid`` and ``fb_strobe`` stay low.

Later tags are compared with system time while STATUS.ALIGNED is set (tags between the
aligning tag and the write of chip 0 are ignored). Group n falls in chip floor(n / 8). If
the tagged group falls in a chip whose ``sys_chip`` is not 32767, 0 or 1,
STATUS.STROBE_ERR is set. System time does not move. A strobe that is already high when a
reset ends is not an edge. After ``rst_n`` the rise detector opens at the fourth
``clk_sample`` edge, once both stages of the synchronizer and the two stages behind it
hold samples taken after the reset.

Chips before the aligning tag are not written into the ring, a new alignment drops any
chip left from the old one, an overflow counts only after the aligning tag and an
underflow only while aligned.

Losing the alignment stops every finger at once, clears the pilot history counts, the
combiner's accumulators and the MAC accumulators, and stops new output symbols and
feedback words. Words already in the output FIFOs are still sent.

Write slots
~~~~~~~~~~~

``smp_buf`` writes the two words of a chip (antenna 0, then antenna 1) in the cycles in
which ``frame_cycle`` is 94 and 95. It holds up to two complete chips between the sample
FIFO and these slots. A chip that completes while two are waiting is an overflow. Two
whole frames without a chip to write while aligned is an underflow. Both are status bits
and interrupts and clear the alignment, so no sample is lost silently.

The rake
--------

The hardened block ``rake`` holds ``FINGERS`` copies of ``finger`` and the read scheduler
``rake_sched``. A finger f has two streams, s = 2f (antenna 0) and s = 2f + 1 (antenna 1),
which always work on the same chip in the same frame.

Finger configuration
~~~~~~~~~~~~~~~~~~~~

Each finger has an enable, a tracking enable, a sector number (0 to 5), a delay D in
quarter chips (0 to 1023) and a PN offset o in units of 64 chips (0 to 511). FDELAY and
FPN are written into shadow registers, and a write of FCTL latches them with its own
fields as one commit; a later FDELAY or FPN write needs another FCTL write. The commit is
ready eight ``wr_chip`` changes after the write (the PN seek is done by then), and an FCTL
write before that replaces it and starts the count again. Until it is ready the start
events of the current settings count; after that only the start events of
the committed delay count, and the first one that finds the finger idle or with at most
one word left to read applies the commit. A finger that starts under a new commit marks
the first pilot reports of both its streams as ``first``. A commit with the enable clear
stops the finger at that event, after its running half slot.

Losing the alignment stops the finger but keeps its settings and a pending commit, so
an enabled finger starts again at its first start event after the next alignment.

Start events and processing order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a chip c of half slot k, the early, on-time and late samples of the path are the
quarter-chip samples e, e + 2 and e + 4 with e = 4(1024k + c) + D - 2. They lie in the two
adjacent words W = floor(e / 4) and W + 1, with r = e mod 4:

- early: word W, quarter r
- on-time: word W, quarter r + 2 when r < 2, else word W + 1, quarter r - 2
- late: word W + 1, quarter r

Half slot k of the finger starts when ``wr_chip`` becomes

   T(k) = 1024k + 560 + floor((D - 2) / 4) + 2   (modulo 32768)

which is the last word of its pilot burst plus a margin of two chips. For D < 2 the first
data run of half slot 0 reads one word before chip 0, which was never written since the
alignment. Only the early sample of chip 0 lies there, and early samples are used only in
the pilot burst, so no output depends on it. The finger then reads
three runs: the pilot burst (chips 464 to 559, 97 words), the first data and MAC part
(chips 0 to 463, 465 words) and the second part (chips 560 to 1023, 465 words). The pilot
comes first because the data on both sides of it needs this half slot's estimate.

Read slots and the read pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has two read slots in the frame. The schedule of a half slot reads two words
in the first frame of each run and one word in every other frame, so it takes exactly 1024
frames for 1027 words. A stream reads in its first slot in every frame in which it has a
word left, and also in its second slot while it is behind that schedule, which happens at
a run start and after a start event that came one frame early (a timing step one chip
earlier). A start event that finds more than one word left of the previous half slot is
skipped.

Finger f reads antenna 0 and antenna 1 in frame cycles 6 + 2f and 7 + 2f (first slots)
and 6 + 2F + 2f and 7 + 2F + 2f (second slots), with F = ``FINGERS``. Reads therefore
stay within frame cycles 6 to 53 and writes use cycles 94 and 95, so reads and writes never
meet and there is no bank arbitration. At 12 fingers the frame uses 50 of 96 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - ``rake_sched`` launches ``rd_valid`` and ``rd_addr``
   * - E1
     - the bank's SRAM samples address and enables
   * - E2
     - 64 capture flops beside the bank take A_DOUT (clock-gated by that bank's read) and are AND-ed with the bank's one-hot read select
   * - E3
     - the OR of the eight banks (per channel, per column, across the gap) is registered beside the rake
   * - E4
     - the despreader input register in the rake takes ``rd_data``

``rd_data`` carries the word for a request exactly three cycles after the cycle in which
``rd_valid`` was high. The 512x64 read takes 6.42 ns from A_CLK at the slow corner, so E1 to
E2 leaves about 1.2 ns for the capture flops' wire and setup, and E2 to E3 carries the OR
tree and the wire from the farthest strip (about 3.2 ns of the 8.2 ns left after
uncertainty).

PN generator
~~~~~~~~~~~~

The I and Q short codes are the two 15-stage sequences with the recurrences

   i(n) = i(n-2) xor i(n-6) xor i(n-7) xor i(n-8) xor i(n-10) xor i(n-15)

   q(n) = q(n-3) xor q(n-4) xor q(n-5) xor q(n-9) xor q(n-10) xor q(n-11) xor q(n-12) xor q(n-15)

(the characteristic polynomials x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1, whose term x^e is the delay 15 - e).
Position 0 of the PN period starts
with the window (x(-15), ..., x(-1)) = (1, 0, ..., 0) for both codes, positions 0 to 32766
follow the recurrence, and position 32767 is the inserted zero (both codes 0). The window
then returns to its start. A bit b maps to 1 - 2b, and the code of chip n is
c(n) = (1 - 2 i(n)) + j (1 - 2 q(n)).

A finger with PN offset o uses the position (sys_chip - 64o) modulo 32768 for system chip
sys_chip = (1024k + chip) modulo 32768. ``pn_gen`` steps one chip or 64 chips in a cycle.
The start of every half slot is a multiple of 64 chips, so a new offset is reached from
position 0 in at most 511 steps of 64 chips, well inside the eight frames that a commit
allows. The seek starts from position 0 for chip 0 or from position 16 for chip 464
(16 + 7 x 64), and the state at chip 560 is kept for the third run.

Two registers hold a seek. The next-start copy holds chip 464 of the next start event of
the running settings. It moves on 16 steps of 64 chips at every start event of those
settings, taken or skipped, is set from the seek register when a commit applies, and
seeks again from position 16 where a move would cross position 32767. The seek register
serves the pending commit, and a start without a commit takes the next-start copy. A
later FCTL write therefore never takes the running settings' code away. The copy has
first use of the 64-chip step.

Despreading and Walsh transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a sample x = xi + j xq and code c = ci + j cq, the despread value is

   y = x * conj(c) = (xi ci + xq cq) + j (xq ci - xi cq)

which lies in -254..254 for both parts (9 bits). The on-time sample gives the data and the
pilot sums, the early and late samples give the tracking sums.

The data chips of a half slot form 50 periods of 16 chips (period p = 0..24 for chips 0 to
399, p = 25..49 for chips 624 to 1023), and the MAC chips form 8 groups (g = 0..3 for chips
400 to 463, g = 4..7 for chips 560 to 623). For the chips t = 0..15 of a period or group,
``walsh16`` gives for each code w = 0..15

   d(w) = sum over t of (-1)^popcount(w and t) * y(t)

in 13 bits (-4064..4064). The codes are sent in order 0 to 15, both antennas in one
transfer, periods and groups in chip order. A finger's 16 codes go out one every third
cycle in a window of 48 cycles, and the fingers share the ``ds_`` port round-robin by
block. Pilot reports go out one finger at a time, round-robin, antenna 0 then antenna 1.

While a finished block waits for its window, the finger's next chips wait in a queue of
``(FINGERS + 3) / 2`` entries (4 at six fingers). When every finger finishes a block in the
same frame, as fingers on co-located sectors at one delay do, the last one is sent up to
48 x ``FINGERS`` + 16 cycles later, while a chip arrives every 96 cycles; that takes
``FINGERS`` / 2 entries, rounded up, and one more is kept as margin. A queue of two lost
chips of the last finger in that case (bench run ``colocated``).

Pilot sums and tracking
~~~~~~~~~~~~~~~~~~~~~~~

Over the pilot chips 464 to 559 of antenna a, a finger forms the on-time sum P = sum y, the
half sums P1 (chips 464 to 511) and P2 (chips 512 to 559), and the early and late sums PE
and PL. It reports P and Dp = P1 - P2 (16 bits each part) on the ``pil_`` port, with the
stream, sector, half slot and the ``first`` flag.

With tracking enabled, the finger compares

   e = |Re PE0| + |Im PE0| + |Re PE1| + |Im PE1| and l = the same of PL0 and PL1.

If e > l + floor(l / 4) the delay D decreases by one quarter chip (not below 0); else if
l > e + floor(e / 4) it increases by one (not above 1023). The new delay holds from the
next start event, so one pilot burst steers the next half slot's reads. FSTAT shows the
new delay as soon as the pilot is processed. One tracker in ``rake_sched`` serves every
finger in turn from its early and late sums; the delay register stays in the finger.

Pilot estimator
---------------

``pilot_est`` receives the pilot report of each stream and keeps, in ``u_est_ram``, the
stream's two previous bursts, the previous report's Dp, S and N, the |Dp|16 of the report
before it and a count of valid history bursts. The count is cleared by reset, by loss of alignment and by a report marked
``first``, and saturates at 2. The estimate E serves the data and MAC chips of the same half
slot, which the finger reads after its pilot. S and N are kept for the DRC selector.

Three-burst pilot filter
~~~~~~~~~~~~~~~~~~~~~~~~

The channel weight of each stream is filtered over the current burst and the two bursts
before it. Let P, Pprev and Pprev2 be the bursts of the report, of the report before and of
the one before that, and c the count of valid history bursts, taken as 0 for a report
marked ``first``. Per part (I and Q separately) the filter forms

   A = w0 P + w1 Pprev + w2 Pprev2,   F = floor(A / 4),   E = sat8(floor(A / 512))

where sat8 and sat16 limit a value to the two's-complement range of 8 and 16 bits
(-128..127 and -32768..32767). The weight of the stream is conj(E), and the weights w0, w1
and w2 are fixed by the count:

=======  ==========  ==================================
Count c  w0, w1, w2  F
=======  ==========  ==================================
0        4, 0, 0     P
1        2, 2, 0     floor((P + Pprev) / 2)
2        2, 1, 1     floor((2P + Pprev + Pprev2) / 4)
=======  ==========  ==================================

The weights are 3-bit unsigned constants that sum to 4, so every product is a shift of a
16-bit part and the complex multiply-accumulate is two shift-and-add trees. A is an 18-bit
signed accumulator, which holds any three 16-bit parts without overflow. The magnitude of F
never exceeds that of the largest operand part, so F fits 16 bits and is not saturated.
Both divisions are arithmetic shifts (floor).

The requirements name no fading rate, so we keep half the weight on the current burst.
Against a single burst, the noise power in F drops to 3/8 (1/2 for two equal bursts, 1/3
for equal thirds), and the filter's delay is 0.75 burst spacings, 0.625 ms (0.5 for two
equal bursts, 1.0 for equal thirds). Equal thirds would need a true multiplier for little
more averaging at a third more delay. The weights are fixed because no requirement asks the
host to set them, and a weight register would change the register map and the host's
software.

S and N follow the same filter. With Dp, Dpprev and Dpprev2 the differences of the same
three reports and |v|16 = floor(Re v / 16)^2 + floor(Im v / 16)^2,

   S = floor(Re F / 16)^2 + floor(Im F / 16)^2

   N = floor((w0 |Dp|16 + w1 |Dpprev|16 + w2 |Dpprev2|16) / 4)

so count 2 gives N = floor((2 |Dp|16 + |Dpprev|16 + |Dpprev2|16) / 4). The combiner and the
MAC decoder weight with E, and the DRC selector sums the S and N of the same F, so weights
and SINR rest on one estimate of the channel.

Sector sums
~~~~~~~~~~~

The sector sums of S and N are kept as the reports come. Each stream has a counted flag,
which its report sets when the report is of an odd half slot and clears when it is of an
even one, and which the decision and loss of alignment clear for every stream. A report of
an odd half slot adds its S, N and one member to its sector's sums. A report whose stream
was counted first takes the stored report's S, N and member back out of the stored report's
sector, exactly as they were added, so the sums always hold the streams whose latest report
is of the odd half slot. The flag is read and set when the report arrives, so a report that
waits behind another job meets the decision in arrival order. Loss of alignment ends a
report that is under way, drops one that is waiting, and starts the sweep that writes zero
to every word.

Storage
~~~~~~~

The 64x64 RAM holds the history of each stream s and the sums of each sector j. A stored
report's S and N are kept with it, since forming them again for a take-back would need a
burst that is no longer stored.

========  ==============================  ==================================================
Word      Bits                            Content
========  ==============================  ==================================================
{s, 0}    31..0                           Pprev (I in 15..0, Q in 31..16)
{s, 0}    63..32                          Pprev2, in the same order
{s, 1}    31..0, 33..32, 57..34, 60..58   Dpprev, count, |Dpprev2|16 and sector
32 + s    23..0, 47..24                   N and S of the stored report
48 + j    28..0, 57..29, 62..58           S, N and member count of sector j
========  ==============================  ==================================================

Streams 0 to 15 use words 0 to 31 and words 32 to 47, so the chip serves ``FINGERS`` from 6
to 8, and the RTL stops at elaboration for more than 8 fingers. The built size (6 fingers,
12 streams) uses words 0 to 23, 32 to 43 and 48 to 53.

Each report writes word {s, 0} as {Pprev, P}, so the burst that it read as Pprev moves to
bits 63..32, and word {s, 1} with |Dpprev|16 in bits 57..34, so the value that it squared as
|Dpprev|16 becomes the next report's |Dpprev2|16. Both history bursts therefore arrive with
the step-1 read of word {s, 0}, which stays in the read register from step 4 to step 12. One
squarer serves three pairs in turn: Dp, the stored Dp and F. The weighted sum of N is formed
in the squarer's accumulator after the stored Dp's square, and stays below 2^25 because no
part of Dp exceeds 24,384 in magnitude. The stored report's S and N are read from word
32 + s in step 11, while the estimator waits for the sector word, and the report's own S and
N are written there in step 15. Step n of a report is cycle n + 2 after ``pil_valid`` when
the estimator is idle, and at most 4 cycles later when a sector fetch is under way.

======  ==========================================  ===================================
Step    ``u_est_ram``                               Filter
======  ==========================================  ===================================
0       read {s, 1}
1       read {s, 0} (Pprev and Pprev2)
3                                                   c and the stored Dp from {s, 1}
                                                    (c = 0 for ``first``)
4                                                   A from P and word {s, 0}
5                                                   E stored, |Dp|16 kept
8       write {s, 1}: Dp, min(c + 1, 2),            N summed (steps 8 and 9)
        |Dpprev|16, sector
9       write {s, 0}: {Pprev, P}
10, 13  read, write sector word (odd half slot)     N formed (step 10)
11      read 32 + s (stored S and N)
12                                                  S formed
14, 17  read, write the stored report's sector
        word (taken back only)
15      write 32 + s (S and N of the report)
18      last step, one idle cycle follows
======  ==========================================  ===================================

A report holds the port for 20 cycles with up to 10 accesses, and its last step comes at
most 24 cycles after its ``pil_valid``. A finger's two reports are 41 cycles apart and the
first reports of two fingers at least 76, so a finger's antenna-1 report and the next
finger's antenna-0 report are at least 35 cycles apart and every report finds the port
free. At most three reports start in a 96-cycle frame (30 accesses), and at 8 fingers the
16 reports of a half slot take 8 turns of the report scheduler.

The count is cleared by reset and by loss of alignment, when the sweep writes zero to every
word, and a report marked ``first`` uses c = 0 whatever is stored. A ``first`` report
leaves the older burst in place, so bits 63..32 of word {s, 0} hold a burst of the old path
while the count is 1, and w2 = 0 keeps it out of F. Such a report also writes the |Dpprev|16
of the Dp that it finds stored, which the next report (count 1, w2 = 0) leaves out of N. The
second report after the clear writes count 2 together with {Pprev, P} and the |Dpprev|16 of
the first, all of the new path, so Pprev2 and |Dpprev2|16 enter F and N only once they are
valid. Word 32 + s always holds S and N of the stream's stored report, whatever its count,
and the sweep clears it with the rest.

Combiner
--------

The combiner takes the data transfers of fingers whose sector is the serving sector
(register SERVING). For a transfer (finger f, half slot k, period p, code w) with the
antenna values d0, d1 and the estimates E0, E1 of the finger's two streams for half slot k:

   v = d0 * conj(E0) + d1 * conj(E1)

   u = sat16(floor(v / 64)) per part

and u is added, with 16-bit saturation per part, into the deskew RAM at address
{(50k + p) mod 16, w}. The antennas are added before the RAM, so an address sees one
update per finger, and a forwarding register covers back-to-back updates of one address,
so no update is lost when two fingers sit at the same delay.

Readout runs at the deskew lag L (register DESKEW_LAG, in chips, 0 to 200; larger values
count as 200). A counter holds the next period to read, (k, p), from (0, 0) at the
alignment. Period p of half slot k is due when ``wr_chip`` - L has reached
R(k, p) = 1024k + 562 + Q(p), with Q(p) = 116 + 16p for p < 25 and Q(p) = 644 + 16(p - 25)
for p >= 25 (modulo 32768, compared over half the range). The check is made in frame cycle
1 with L as it stands then, and a due period is read in frame cycle 2 of a frame in which
``wr_chip`` has changed and no readout runs. The counter then moves to p + 1, or to
(k + 1, 0) after period 49. With L unchanged, period p is read when ``wr_chip`` becomes
V(k) + Q(p), V(k) = 1024k + 562 + L. That is four frames after a finger with
floor((D - 2) / 4) = L has finished the period, so a finger with floor((D - 2) / 4) <= L is
always combined. Each readout sends the 16 codes in order, each as
sat8(floor(acc / 2^SYM_SHIFT)) for I and Q, and clears the address. A later finger may lose
transfers. A transfer for a period before the counter is dropped and sets
STATUS.LATE_SYMBOL.

A DESKEW_LAG write moves the readout of the periods not yet read. After a larger L they
wait for their new time. After a smaller L the periods already due are read in order, one
every second chip from the chip after the write, since a readout takes longer than a
frame: each is read at the later of V(k) + Q(p) at the new L and two chips after the
readout before it. A write after frame cycle 1 of chip c counts from chip c + 1. Every
period of every half slot is therefore read once and in order, whatever the writes.

A half slot is sent whole or not at all. It is sent when, by the readout of its period 0, a
finger whose sector was SERVING when its report arrived has reported its pilot for it. A
report of half slot k sets a flag of parity k mod 2, which the readout of period 49 of
half slot k and a loss of alignment clear, and the readout of period 0 takes the flag once
for the half slot. A finger reports about 1024k + 657 + floor((D - 2) / 4), and period 0 is
read at V(k) + 116 = 1024k + 678 + L, so a serving sector whose fingers all lie more than
about 20 chips after L sends nothing. The first byte of period 0 carries ``sym_hslot``.

MAC decoder and DRC selector
----------------------------

Each sector j has a MAC index i (register MAC_INDEX). With i = 16 r1 + r2, the finger's code
r2 of group g contributes with the sign (-1)^popcount(r1 and (g mod 4)), which completes the
64-point Walsh transform over the four 16-chip groups of a burst. For a MAC transfer of a
finger of sector j the decoder forms v as the combiner does and adds
sign * floor(Re v / 64) to the RPC sum and sign * floor(Im v / 64) to the DRCLock sum of
sector j, over both half slots of a slot and all fingers of the sector.

The MAC decoder and the DRC selector decide for slot n when ``wr_chip`` becomes

   X(n) = 1024(2n + 1) + 1562   (modulo 32768)

which is chip 538 of half slot 2n + 2 (subsection Fixed decision point). The decoder decides
for each sector: RPC = 1 when the RPC sum is negative, DRCLock = 1 when the DRCLock sum is
not negative. Sectors without a finger give 0 and 0, and a sector has a finger when a MAC
transfer of it was added since the last decision. The sums are then cleared.

At the same point the DRC selector sums S and N of the streams whose latest pilot report is
of half slot 2n + 1, per sector. For sector j, DRC(j) is the number of thresholds k = 1..15
(register DRC_THR, 16 bits) with 16 S(j) >= THR(k) N(j), or 0 when the sector has no finger
or when S(j) and N(j) are both 0, since a sector that hears nothing has no SINR. The best
sector is the one with the highest DRC (the lowest number on a tie). The chip sends
DRC = DRC(best) and cover = best + 1, or DRC 0 and cover 0 when that DRC is 0.

Fixed decision point
~~~~~~~~~~~~~~~~~~~~

Decision n must come after the last MAC transfer and the last pilot report of half slot
2n + 1, and before any report of 2n + 2, since a report of 2n + 2 takes back the counted
report of 2n + 1 and can leave its sector without a member (design review, E6). A finger reports half slot k about 95 chips
after its start event T(k). X(n) lies between the last work of slot n and the first report
of slot n + 1 for every delay from 0 to 1023 and every L from 0 to 200:

.. list-table::
   :header-rows: 1

   * - Event
     - Latest or earliest ``wr_chip``
     - Distance to X(n)
   * - last MAC group of half slot 2n + 1 read (D = 1023, T = 1024(2n + 1) + 817)
     - T + 625 = 1024(2n + 1) + 1442
     - 120 chips before
   * - last pilot report of half slot 2n + 1 (D = 1023)
     - T + 95 = 1024(2n + 1) + 912
     - 650 chips before
   * - first pilot report of half slot 2n + 2 (D = 0 or 1, T = 1024(2n + 2) + 561)
     - T + 95 = 1024(2n + 2) + 656
     - 118 chips after

A report that waits behind the reports of other fingers comes up to 80 core cycles a finger
later, about 7 chips at 8 fingers, and a MAC transfer that waits for its Walsh window up to
48 x ``FINGERS`` + 16 cycles, about 4 chips. Both only move the first two rows away from X(n),
so the margins stay above 110 chips. The decision depends on no L, SERVING or finger
setting, so the feedback word of slot n leaves at the same system time for every L, and its
DRC and cover count every finger that reported half slot 2n + 1.

The combiner compares in frame cycle 2 of a frame in which ``wr_chip`` has changed and
``wr_chip[10:0]`` is 538, once ``wr_chip`` has reached 1024 since the alignment, and
``decide`` is high in frame cycle 3. The first decision after an alignment is therefore
X(0) = 2586 for every L and every DESKEW_LAG write, and a frame that repeats ``wr_chip``
(a frame without a ring write) neither reads a period again nor decides again.

The order of events around the decision follows from the table:

- Every report of half slot 2n + 1 arrives before X(n) and every report of 2n + 2 after it,
  so decision n counts exactly the streams that reported half slot 2n + 1. A report of an
  even half slot finds its flag cleared by the decision, and a report of an odd half slot
  finds it cleared by the even report or by the decision. No report takes anything back in
  steady operation.
- A finger disabled after its counted report of 2n + 1 stops at its start event of 2n + 2,
  which comes at least 23 chips after X(n), so its streams count in decision n and not in
  n + 1. Enabled again, the finger's first reports carry ``first`` and find the flags
  cleared by decision n, so they take nothing back (design review, E5). A commit never takes
  effect between a counted report and its decision. The finger reads its half slot 2n + 1
  until at least 1024(2n + 2) + 560, 22 chips after X(n), and a start event that finds more
  than one word left does not apply a commit.
- A write of DESKEW_LAG or SERVING while symbols flow changes the readout and the combined
  symbols only. The decision, the sector sums and the feedback words do not change.
- Loss of alignment returns the period counter to (0, 0) with the rest (section Pilot
  estimator), so no decision follows until the next alignment, whose first decision again
  comes at X(0). If the loss and ``decide`` fall in one cycle, the loss wins and no feedback word
  is sent for that slot.
- The decision meets no report, MAC transfer or start event in one cycle. The threshold
  search takes about 1,570 core cycles after ``decide`` and reads each threshold bit in its
  own shift-and-add step. A DRC_THR write during the search can therefore leave one level
  compared with a product of old and new bits, which is neither threshold, so the host
  writes DRC_THR outside the 17 chips after X(n) (interface note, Requests that meet).

Feedback port
~~~~~~~~~~~~~

``fb_tx`` receives the 16-bit word {cover[2:0], 0, RPC5, LOCK5, ..., RPC0, LOCK0} and the
DRC through a held-data handshake. It changes ``fb_drc`` and raises ``fb_strobe`` for one
``clk_sample`` cycle, in which ``fb_rpc`` carries bit 15. Bits 14 to 0 follow in the next
15 cycles. ``fb_drc`` holds its value until the next word.

Symbol port
-----------

``sym_tx`` sends each symbol as two bytes on ``sym_data``, I then Q, with ``sym_valid`` high
for both. ``sym_hslot`` is high with the I byte of the first symbol of a half slot. Symbols
pass from the combiner through a 16-entry asynchronous FIFO. A symbol that finds the FIFO
full is dropped and sets STATUS.SYM_OVERFLOW.

Register access
---------------

``spi_slave`` shifts 32-bit frames, most significant bit first, while ``spi_cs_n`` is low:
bit 31 is 1 for a write, bits 30 to 24 the address, bits 23 to 16 a turnaround, bits 15 to 0
the data. ``spi_mosi`` is sampled and ``spi_miso`` launched on the rising edge of
``spi_sck``. A read request crosses into the core after the address, and the read data is
launched from the rising edge that samples bit 16, so bit 15 is taken by the host at the
next rising edge. A write crosses after bit 0. Both cross through a held-data handshake.
The registers are listed in the interface note.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Reaches
   * - ``clk_core``
     - north pad
     - core logic, the rake, all ten SRAMs
   * - ``clk_sample``
     - west pad, then ``clk_mux``
     - ``smp_rx``, the FIFO ends, ``sym_tx``, ``fb_tx`` (three islands)
   * - ``spi_sck``
     - north pad, then ``clk_mux``
     - ``spi_slave``

Every crossing goes through ``sync2``, a Gray-coded FIFO or a held-data handshake:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - sample groups, ``clk_sample`` to ``clk_core``
     - ``async_fifo``, 8 x 33 bits, Gray pointers, words without reset
   * - symbols, ``clk_core`` to ``clk_sample``
     - ``async_fifo``, 16 x 17 bits, Gray pointers, words without reset
   * - feedback word, ``clk_core`` to ``clk_sample``
     - held data, toggle through ``sync2``
   * - SPI read and write, ``spi_sck`` and ``clk_core``
     - held data, toggles through ``sync2`` both ways
   * - sample-domain status events to ``clk_core``
     - toggles through ``sync2``
   * - ``slot_strobe``, ``rst_n``, reset bits
     - ``sync2`` or ``rst_sync``
   * - each side's reset into the other side of the feedback handshake (``drc_sel``, ``fb_tx``)
     - ``rst_sync`` of the receiving side

Resets
~~~~~~

``rst_n`` asserts asynchronously and is released through ``rst_sync`` in each clock domain.
The SPI shifter and bit counter have no synchronizer: they are reset while ``rst_n`` is low
or ``spi_cs_n`` is high, and ``spi_cs_n`` is timed as a recovery check against ``spi_sck``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - everything but the FIFO words. It alone clears DRC_LAST and RPC_LAST, which the datapath and sample resets keep.
     - the FIFO words
     - 200 ns (covers two synchronizer stages and the FIFO reset handshake of the slower clock)
   * - CTRL.DP_RESET (datapath)
     - time base, decimator, ring writer, rake (finger settings too), pilot estimator, combiner, MAC and DRC, the core side of every FIFO and handshake, alignment
     - registers, status, the sample domain, the FIFO words
     - 16 ``clk_core`` cycles of the bit set (any SPI write sequence is far longer)
   * - CTRL.SMP_RESET (sample)
     - ``smp_rx``, ``sym_tx``, ``fb_tx``, both sides of every FIFO and handshake to the sample domain, alignment
     - registers, status, the rest of the core, the FIFO words
     - 8 ``clk_sample`` cycles of the bit set

Each crossing FIFO and handshake is reset as one unit. A reset on either side is
synchronized into the other, both pointers are held at zero until both sides have seen it,
and ``sym_valid`` and ``fb_strobe`` stay low meanwhile. No port accepts a transfer while
the logic behind it is in reset.

A reset released in one clock domain reaches registers of the other only through an
``rst_sync`` clocked there, so those registers see the release in their own clock. The word
stores of the two FIFOs take no reset at all. A clear of the words while both sides are in
reset would be released by whichever side leaves reset first, which for 536 flops is a
release from the other clock domain across the die. In an early layout of the top such a
release missed recovery by 0.678 ns on 70 endpoints (yser_fld-signoff-3).

The words need no reset, for these reasons:

- the reader takes a word only below the write pointer that its ``sync2`` brings over, and
  the writer holds its pointer at zero until the reset handshake of both sides is done, so
  every word taken was written in the writer's own clock since the last reset;
- a reset of either side leaves the words as they are, so a word never changes under a
  reader that has not yet seen the hold flag;
- while a FIFO is empty its output shows an unwritten word, which may be unknown after
  power-up. ``sym_tx`` loads it only on a pop, and ``hbf_decim`` carries it only in
  pipeline stages that are not marked valid.

In the four-state reset simulation of the synthesized netlist (``make own-xprop``) every
control output stays known from reset on, while the symbol FIFO's words stay unknown and
the sample FIFO's words are unknown until their first write.

Modes
~~~~~

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode ``test_mode`` is 1,
the two ``clk_mux`` instances select ``clk_core`` (they are selected by ``test_mode`` alone,
so capture uses the same clock), every internal reset follows ``rst_n`` alone (``rst_sync``
bypassed, reset bits and ``spi_cs_n`` gated off), and ``rst_n`` is held inactive. Four scan
chains run from ``smp_data[3:0]`` to ``sym_data[3:0]``, through the top and the rake.

Scan chains
~~~~~~~~~~~

Every flip-flop at both levels is a scan flop. The rake's flow stitches its own four
chains between its ``scan_in`` and ``scan_out`` ports; the top's flow stitches the rest
after global placement:

- chain i enters on ``smp_data[i]``, passes the rake's chain i, then a quarter of the
  top's flops of each clock branch, and leaves on ``sym_data[i]`` through a mux on
  ``test_mode`` (the RTL drives 0 there in test mode);
- the top's flops are taken branch by branch (SPI, core, the eight capture gates, sample),
  each branch split into four strips from west to east;
- a lock-up latch (``sg13g2_dllrq_1``, open while its launching clock is low, reset tied
  inactive) stands at every change of clock branch, the step out of the rake included,
  so 11 in each chain and 44 in all;
- no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Rake flops
     - Top flops
     - Lock-up latches
     - Length
   * - 0
     - 2786
     - 1149
     - 11
     - 3935
   * - 1
     - 2787
     - 1149
     - 11
     - 3936
   * - 2
     - 2787
     - 1149
     - 11
     - 3936
   * - 3
     - 2787
     - 1150
     - 11
     - 3937

The lengths are those of the final netlist of the mended build (``make own-scan-shift``,
yser_fld-own-18): 15,744 flops, 11,147 of them in the rake. They are written again whenever
the layout changes.

Clock trees
~~~~~~~~~~~

``clk_core`` enters through a buffer beside its pad. The tree builder sees the registers
only: the SRAM clock pins and the rake's pin leave the net before the tree is built, since
the builder put them on a macro tree of their own, which clocked the SRAMs 10.9 ns late in
an early layout of the top (yser_fld-cts-1). After
the tree each SRAM gets a buffer beside its clock pin, fed from the net that feeds the
nearest leaf buffer. The rake's pin takes the tree net whose arrival leaves the rake's
registers at the median of the top's (the rake's own mean latency comes with its views),
with delay cells for what no nearby net gives. Leaf nets that arrive
early, the capture gates' branches among them, get a delay cell ahead of their driver.

``clk_sample`` serves three islands by its pads: the sample input and the write side of
the sample FIFO west of the rake, ``sym_tx`` by the east pads, and ``fb_tx`` by the
south-east pads. The flow moves those units into their islands after global placement.
Its clock mux stands beside the pad and drives a trunk of repeaters to each island's root,
each island gets a tree of its own, and the nearer islands' roots wait behind delay cells
until their registers meet the farthest island's. ``spi_sck`` has its mux beside its pad
and one tree.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Content
   * - ``rake``
     - fingers and read scheduler, a hardened block; grid of Metal1 rails and TopMetal1 straps, pins on Metal2 to Metal5, supply pins on TopMetal1
   * - ``yser_fld``
     - pads, ten SRAMs, all other units, ``rake`` as a block; ring and grid on TopMetal1 and TopMetal2, Metal5 straps over the SRAMs

Signals route on Metal1 to Metal5 at both levels. The 3% static drop is shared as 2% at the
top and 1% inside the rake.

Floorplan
---------

The eight 512x64 strips form a band along the south edge of the core, in two columns of
two facing pairs. In each pair the upper strip is R0 (pins down) and the lower one MX (pins
up), and the two face a channel of at least 80 um that holds the capture flops and the
first OR level. The columns are split by a gap of about 80 um that carries the one 64-bit
read bus north, with the write bus and controls (review finding R1). ``rake`` sits north
of the E3 read register with its ``rd_*`` pins on its south edge. ``pilot_est`` and
``u_est_ram``, and ``combiner`` with ``u_deskew_ram``, sit to the east of the rake. The
sample input sits by the
west pads, the symbol port by the east pads, and ``fb_tx`` by the south-east pads, so
``clk_sample`` reaches three islands without crossing the band.

Sizes from the first synthesis (``FINGERS`` = 6), as the floorplan scripts derive them:

- band: two columns of 784.5 um strips and a gap of 100.8 um, 1670 um wide; four strips of
  191.3 um and two channels of 113.4 um per column, 992 um high; the channels and gap are
  wider than the 80 um that their nets need, because global routing overflowed at the
  channel mouths with less (top floorplan record);
- rake: 34,400 cells without buffers, 0.877 mm2 after the scan swap, on a 1292 um core at
  62% after routing, a 1302 um block;
- core: 0.54 mm2 of top cells after scan, tree and repair, 1.30 mm2 of SRAM and the
  1.69 mm2 rake block, 3.54 mm2 in all, at 53% give a core of 2582 um square; the plan's
  2.05 mm counted the rake's cells instead of its block;
- die: each side adds 70 um of bond pad, 70 um of seal-ring offset, 180 um of pad and 20 um
  of core ring (review finding R8), so the die is the core plus 0.68 mm, 3263 um square.
