Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second time by reading the plan against the requirements. Each finding
below holds a failing case that was worked through the plan, the fix that the plan or the
specification now carries, and the test or run that covers it, with whether it has been
seen to pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 512 capture outputs, the write bus and controls (about 600 nets) crossed the 80 um gap between the bank columns, which offers about 230 usable vertical tracks.
     - high
     - The capture registers are AND-ed with the bank's one-hot select at E2 and OR-ed per channel, per column and across the gap, so one 64-bit bus leaves the band. E3 is a plain register beside the rake.
     - Run yser_fld-place-7: global route with zero overflow in the band and gap; the E2 to E3 path has 4.358 ns of slack at the slow corner with placement parasitics (top placement record). Routed (yser_fld-route-21, yser_fld-route-25, and yser_fld-route-27 of the whole build): zero overflow after repair and zero detailed-routing violations. In sign-off (yser_fld-signoff-5, yser_fld-signoff-7, and yser_fld-signoff-11 and -13 of the whole build) timing passes; on the timing ECO's extraction, which equals sign-off's, the capture flops' paths to E3 keep 2.7 ns and more, and the bank reads, which missed by up to 0.45 ns, pass after the ECO delays each bank's capture branch (timing ECO record). Closed.
   * - R2
     - The pilot burst needs 97 words for 96 chips, and a timing step one chip earlier needs a word ahead. With one read slot per stream and frame, one early or late product per burst is wrong or the stream slips a chip per half slot.
     - medium
     - Two read slots per stream and frame; the second serves run starts and catch-up after an early start event.
     - Workload bench run (passes): fingers with the on-time sample in each quarter-chip phase and two tracking fingers that step once each way, moving their word window and start event by a chip, compared with the model; FIGURE chip_cycles 96.00.
   * - R3
     - Read-modify-write of one deskew address by a finger's two antennas, or by two serving fingers less than a chip apart, lost the first term.
     - medium
     - A finger's two weighted antenna values are added before the RAM, and a forwarding register covers back-to-back updates of one address.
     - Workload bench run (passes): two serving fingers at the same delay and two at 10.25 and 10.75 chips, compared symbol by symbol.
   * - R4
     - A one-domain reset restarted only one side of a Gray-pointer FIFO, which then repeated stale words.
     - high
     - Each crossing FIFO and handshake is reset as one unit; both pointers stay at zero until both sides have seen the reset, and the outputs stay low.
     - Resets bench run (passes): each reset alone in mid-traffic with the FIFOs not empty, an access in the first cycle after it, and 26 shortest resets across 12 release phases.
   * - R5
     - Every slot strobe re-aligned system time, so a strobe one cycle either side of a frame boundary moved every finger by a chip.
     - high
     - Only the first strobe after a reset or a resync aligns; later strobes are compared, and more than a chip of difference sets STROBE_ERR. Fingers idle until aligned.
     - Strobe bench run (passes): strobes at each frame phase, a strobe moved by two chips, a datapath reset in mid-traffic. Time-base testbench (``make own-time-base``, passes): ``time_base`` alone runs 32,773 chips past the wrap; tags at system chips 32767, 0 and 1 set no STROBE_ERR and move neither ``wr_chip`` nor the frame count, and tags at 32766 and 2 set it. It fails at chip 32767 when the compare loses its modulo (``make own-time-base-bad``).
   * - R6
     - The SPI domain was released through a synchronizer clocked by ``spi_sck``, which only runs inside frames, so the first two bits after reset were lost.
     - high
     - The SPI shifter and bit counter are reset asynchronously by ``rst_n`` or a high ``spi_cs_n``, with no synchronizer; ``spi_cs_n`` is timed as a recovery check.
     - SPI bench run (passes): a write as the first access after ``rst_n`` rises, read back. In sign-off (yser_fld-signoff-13), ``spi_cs_n`` is timed into the SPI shifter's reset pins: removal +0.925 ns at slow in func (its hold report); recovery is among the same run's setup checks, which pass.
   * - R7
     - In shift mode the reset bits and ``spi_cs_n`` still drove resets, so a 1 shifting through DP_RESET cleared the core mid-load.
     - medium
     - In test mode every internal reset follows ``rst_n`` alone.
     - Scan shift simulation through all four chains on the final netlists of both levels, with random data through every reset bit (``make own-scan-shift``): passes on yser_fld-eco-4 (15,037 flops, seed 2041951911), on yser_fld-eco-6 (seed 1286370619), on the changed chip, yser_fld-pilot-4 (seed 1887100560), on the whole build's yser_fld-eco-9 (15,511 flops, seed 1195594927) and on its final yser_fld-eco-11 (seed 53963973).
   * - R8
     - A 2.45 mm die could not hold a 1.95 mm core once bond pad, seal-ring offset, pad and core ring (337 um a side) were counted.
     - medium
     - The die is the core plus 0.68 mm.
     - Top floorplan record: 340 um a side; since yser_fld-route-18 a 2628.96 um core in a 3309.60 um die. DRC of the sealed, filled top passes in yser_fld-signoff-7, yser_fld_eco-signoff-2 and the whole build's yser_fld-signoff-11 and -13.
   * - R9
     - The core was sized for 53% at the first synthesis, but scan, the tree and repair add about 30%, so the final layout would sit near 59%.
     - medium
     - 53% is measured on the final layout, and the core is sized from the area after scan and repair.
     - Utilization script on the final layout (``make own-utilization``): 52.71% with the rake counted by its outline on the whole build's final yser_fld-eco-11 (52.67% on its yser_fld-eco-9), 52.71% on yser_fld-eco-6 and 52.80% on the changed chip (pass; 52.67% on yser_fld-eco-4, 52.44% on yser_fld-route-19; yser_fld-route-17 read 54.29% before the core was sized from its cell area).
   * - S1
     - The strobe reached the time base directly while samples waited in the FIFO and the write slot, so the offset between system time and stored samples changed by up to two chips from one start to the next.
     - high
     - The strobe is synchronized into ``clk_sample`` and tags its sample group; the tag sets the decimation phase, word packing and system time zero, and later strobes are compared by their tags.
     - Workload, restart and strobe bench runs (pass) with the model's tag position, after each reset too: the same delay selects the same samples.
   * - S2
     - A sample reset alone broke the sample alignment while the fingers went on with the old system time.
     - high
     - A sample reset, and any overflow or underflow of the sample buffer, clears the alignment exactly as a datapath reset does.
     - Resets bench run (passes): sample reset in mid-traffic, outputs quiet until the next strobe, then equal to the model.
   * - S3
     - Scan capture between clock domains was timed in neither mode, because shift held ``scan_en`` at 1.
     - medium
     - Both ``clk_mux`` instances are selected by ``test_mode`` alone; the shift constraints fix only ``test_mode``.
     - Shift-mode timing at sign-off: setup and hold pass (yser_fld-signoff-7, yser_fld-signoff-11 and yser_fld-signoff-13, hold +0.101 ns at fast; missed by up to 0.264 ns in yser_fld-signoff-1 and by 0.027 ns in yser_fld-signoff-6). The shift-mode port skew of clk_core is 0.863 ns at slow against 1.2 ns in yser_fld-signoff-13 (0.848 ns in yser_fld-signoff-11, 0.996 ns in yser_fld-signoff-7), with no register over, since the late leaves' registers move to leaves near the target (1.549 ns in yser_fld-signoff-5, 2.050 ns in yser_fld-signoff-3). Closed.
   * - S4
     - A reassigned finger averaged its new path with the old path's pilot estimate, giving a weight of the wrong sign for a half slot.
     - medium
     - A count of valid history bursts per stream is cleared by reset, by loss of alignment and by a new assignment; a commit takes effect only at a start event, and its first pilot report is marked.
     - Reassign bench run (passes): three fingers moved, stopped or restarted in mid-run, every symbol and feedback word compared with the model; the model shows that keeping the history would change 1558 of 6400 symbol bytes.

The plan leaves two choices to the design, which the specification now fixes: ``pn_gen``
keeps the PN state at the start of the half slot and after the pilot burst, so the runs
after the pilot reload a saved state; and the feedback word carries the DRC cover and an
RPC and DRCLock bit per sector, cover first.

Two failing cases were found after the reviews, one by a probe of the bench's surviving mutants and one by gate-level sign-off:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Six fingers on one delay, as on co-located sectors, finish their blocks in the same frame. The last of them waits up to 48 x 6 + 16 cycles for the ``ds_`` port, while three chips arrive, and its two-entry Walsh chip queue lost chips (the queue had been sized for 16-cycle bus turns).
     - high
     - The queue holds ``(FINGERS + 3) / 2`` chips (4 at six fingers), one more than the wait needs.
     - Bench run ``colocated`` (three co-located sectors, two fingers each, compared with the model): fails on the old queue at 690.5 us (``queue_overflow``; 5594 of 6400 symbol bytes differ with assertions off), passes with the fix (testbench record).
   * - P2
     - The bench's modes run raised STATUS.FRAME_ERR in capture, shifted for 16 cycles and expected the bit to survive. A shift loads every register from its chain, so no scan-inserted netlist can keep it, and gatesim of ``test=modes`` failed on the final netlist from every start (yser_fld-signoff-6, -7, -11 and -13, yser_fld_eco-signoff-5). The specification stated no value after a shift, so the check went beyond it.
     - low
     - The interface note's Test mode section states what capture keeps, that a shift leaves no defined register value while the control outputs stay known, and that func operation starts with ``rst_n`` low for 200 ns. The run checks only that.
     - Modes bench run: FRAME_ERR from capture seen on ``irq``, kept and cleared after a return with no shift, a mid-traffic shift of 175 cycles with the seven control outputs watched, then after 200 ns of ``rst_n`` every written register at reset, alignment on the next tag and 128 symbol bytes equal to the model's. Passes on the RTL (sign-off's bench) and on both netlists of the last frozen layout from all four starts (gatesim); fails on RTL whose reset synchronizers hold their domains in reset in test mode (testbench record). The changed chip's gatesim is in its sign-off run.

Three-burst pilot filter
------------------------

The pilot-filter change (specification, Pilot estimator, Three-burst pilot filter) was
reviewed in the same way against the requirements, the specification, the frozen RTL and
the run records of the closed chip. Cases were worked for the history count at a new
assignment, a reset and a loss of alignment, the ``u_est_ram`` schedule at 12 fingers, the
word layout, the widths of A, F and E, the adder's timing beside the RAM and the room
beside it. Three findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Finger 0 alone in sector 0 with antenna 1 silent reports with c = 2 and real parts P = 2560, Pprev = -2048, Pprev2 = -4096. The frozen filter gives E0 = floor(512 / 256) = 2 and the change gives floor(-1024 / 512) = -2. A MAC code value d0 = 4064 then adds +127 to the RPC sum in the frozen chip and -127 after the change, so where it is the only term RPC of sector 0 turns from 0 to 1. The MAC decoder forms v with the combiner's E, so the statement that the RPC and DRCLock bits stay as they are does not hold.
     - medium
     - The specification states that the RPC and DRCLock bits (``fb_rpc`` and RPC_LAST) follow the new E as the symbol bytes do, in slots where a stream of the sector reports with c = 2. The MAC decoder keeps weighting its chips with the combiner's E, since the requirements give one filter for the channel weights.
     - The ECO bench case ``eco_rpc``: finger 0 alone in sector 0 with antenna 1 silent reports with c = 2 and real parts P = 2557, Pprev = 2551 and Pprev2 = -9237 (the test signal cannot give P and Pprev of one slot different values). E on I turns from 19 to -4 and the RPC sum of sector 0 in slot 1 from +242 to -324. It passes on the changed RTL (``make eco-sim``, 12 of 12 runs), and ``make eco-sim-bad`` fails the frozen RTL on that RPC bit (word 2000 for 2002) and on symbol bytes (testbench record).
   * - E2
     - The Pilot estimator section still defines F as the two-burst filter and E = sat8(floor(F / 128)), while the change takes E from A. For c = 2 with P = Pprev = 0 and Pprev2 = 25,600 (real parts) the first rule gives E = 0 and the second E = 50, so a reference model written from the first section fails the changed chip.
     - low
     - The change's subsection states that in the changed chip E comes from A, in place of the frozen rule, which stays the frozen chip's.
     - The ECO bench with the model written from the corrected text: 12 of 12 runs pass on the patched RTL (``colocated`` added after finding P1, ``filter`` after E1 and E3), and seven fail on the frozen RTL with exactly their expected kinds of mismatch (``make eco-sim-bad``).
   * - E3
     - The requirements describe one filter that gives the channel weights and the SINR, and the change makes that filter use the current and two previous bursts. The specification applied it to E only. For c = 2 with P = Pprev = 0 and Pprev2 = 16,384 the stream was combined with E = 32 while its S was 0, so the DRC was chosen on an estimate that the combiner does not use.
     - medium
     - S is formed from the same three-burst F, and N weights |Dp|16 of the current report and the two before it with the same weights. The stored report's S and N, which a take-back needs, and the older |Dp|16 are kept in words 32 + s of ``u_est_ram`` and in the freed N field of word {s, 1}, so the change adds no register; the changed chip then serves 6 to 8 fingers (E4). An earlier text kept S and N on two bursts, on the grounds of storage and of the core rising above 53%; neither held, since the 53% sets the frozen chip's outline and the RAM had room.
     - The ECO bench case ``eco_sinr``: c = 2 with P = 47, Pprev = 25 and Pprev2 = 16,392 on I gives the stream E = 32 and S = 66,049 (two-burst E = 0, S = 4). From the model, sector 0 in slot 1 has S 82,523, N 93,305 and DRC 6, against S 13,229, N 103,805 and DRC 0 for the two-burst filter. It passes on the changed RTL (``make eco-sim``, 12 of 12 runs), and ``make eco-sim-bad`` fails the frozen RTL on the DRC and cover (DRC 0, word 0000, DRC_LAST 0) and on symbol bytes (testbench record).

For the first text of the change, with S and N on two bursts, these cases held:

- History. A ``first`` report writes count 1 with a burst of the old path in bits 63..32 of
  word {s, 0}, which w2 = 0 keeps out of A. The next report writes count 2 with two bursts
  of the new path. After a reset or a loss of alignment the sweep leaves count 0 and zero
  bursts in every word, and the take-back rebuilds G by the stored count. No burst older
  than the count allows enters A.
- Schedule at 12 fingers. A finger's two reports are 41 cycles apart. The next finger's
  first report follows 80 cycles after the previous one (76 busy cycles, then frame cycle 7
  modulo 8), so the tightest gap is 39 cycles against the 24 that a report can hold the port
  behind a sector fetch. Any 96 cycles hold at most three reports, and the change adds no
  access.
- Capacity. 24 streams use words 0 to 47 and the six sector sums words 48 to 53.
- Widths. Each part of P is at most 96 x 254 = 24,384 in magnitude, so A stays within
  97,536 in magnitude, inside the 18-bit range that even full 16-bit parts fit (-131,072
  at most). F fits 16 bits, and floor(A / 512) reaches 190, which sat8 clips as in the
  frozen chip.
- Timing, an estimate from the slow Liberty. From the read register, the weight select,
  one carry-save level and an 18-bit prefix adder take about 3.8 ns with derate, against
  8.23 ns after uncertainty. Taken from ``A_DOUT`` instead, the RAM's 5.15 to 5.46 ns
  clock-to-output leaves too little, so A must stay on the read register as the step table
  has it. The estimate did not hold in the layout: the area-mapped tree from ``count``
  through the three-burst sum and the clip into the weight stores is about 40 cells deep,
  7.8 ns at slow on its own (yser_fld-pilot-1). Its operands hold from step 4 to the store
  at step 5, so the changed chip's constraints time it over two cycles, which the patched
  RTL checks in every simulation; with the fanout buffers put in with the cones and a
  repair that only resizes, it closed at +0.159 ns (yser_fld-pilot-4; pilot-filter ECO
  record).
- Room. The change adds about 6,500 um2 (36 scan flops for A and two three-input adders),
  0.09% of the 2628.96 um core, so the 52.67% of yser_fld-eco-4 becomes about 52.8%. The
  run records give no figure for the area beside ``u_est_ram`` itself, so this rests on the
  estimate. Measured on the changed layout: 52.80% against 52.71% for the frozen one
  (``make own-utilization``, yser_fld-pilot-4 and yser_fld-signoff-7), with 1,094 cells in
  and 510 out.
- Wording. The third burst is read from ``u_est_ram`` with every report, in the frozen read
  of word {s, 0} that already holds it, and fixed real weights make the complex
  multiply-accumulate two shift-and-add trees, which meets the requirements' description.

The change was reviewed again after S and N were moved to the three-burst filter, by a
reviewer who had only the requirements and the specification. Cases were worked by hand for
a take-back, a ``first`` report followed by counts 1 and 2, count 1 with an old burst in
place, a loss of alignment, 8 and 12 fingers, and E3's and E1's bursts. The arithmetic,
widths, field positions, access steps and port spacing held. Five findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E4
     - At 9 to 12 fingers stream 16 keeps its history in words 32 and 33, where streams 0 and 1 keep their stored S and N, so stream 0's step-15 write becomes stream 16's Pprev and enters E. The requirements accept 6 to 12 fingers.
     - medium
     - The specification states that the changed chip serves 6 to 8 fingers (introduction and the change's Storage part), and the patched RTL stops at elaboration above 8. At 12 fingers the spare words (54 to 63) hold 640 bits against 1,152 needed, so more fingers would need storage outside the RAM. The changed chip is built at 6 fingers on the frozen die.
     - The elaboration stop, seen on the patched RTL with ``FINGERS`` = 9. The built chip (6 fingers) is unaffected.
   * - E5
     - The specification gave no state that tells a report whether to take back the stored report, so a finger disabled after a counted report and re-enabled before the next decision could not be told from one committed after a counted report of the current slot. Taking back in the first case would wrap the 29-bit sums and make the member count 31.
     - medium
     - The specification now describes the counted flag of each stream, which the frozen design has: set or cleared by the parity of each report, cleared for every stream by the decision and by loss of alignment, read when the report arrives. The first case finds its flag cleared by the decision and takes nothing back.
     - The bench runs ``drc``, ``reassign`` and the ECO's ``assign`` pass with commits compared with the model, but a later count found no take-back in any ECO run (D8). The disable-and-re-enable case is the decision-point chip's run ``rejoin`` (D8).
   * - E6
     - With DESKEW_LAG L = 200 and the only finger of sector 0 at D = 10 (floor((D - 2) / 4) = 2), the finger's report of half slot 2n + 2 comes 79 chips before the decision at V(2n + 1) + 1000, takes back its counted report of 2n + 1, and the sector has no member: DRC 0 and cover 0 in every slot. This holds for any finger more than about 118 chips earlier than L. The fault is the frozen chip's decision point and is not introduced by the change.
     - medium
     - None in the frozen and the pilot-filter chips. The decision-point ECO decides at a fixed point between the last report of 2n + 1 and the first of 2n + 2 (specification, Fixed decision point). The exact bound is floor((D - 2) / 4) <= L - 120, not 118 (D3).
     - The decision-point chip's run ``far`` (DESKEW_LAG 200, sole finger of sector 0 at D = 10) passes on its RTL and fails the pilot-filter RTL on DRC and cover alone (``make decision-sim``, ``make decision-sim-bad``).
   * - E7
     - The order between the sweep after a loss of alignment and a report that is under way or waiting was not stated, and in one permitted order a report run after the sweep would write a burst from before the loss.
     - low
     - The specification states the design's order: loss of alignment ends a report under way and drops a waiting one, and the sweep then clears every word.
     - The ECO bench run ``history`` (RESYNC in mid-case, old bursts kept out by the clear alone) passes, compared with the model.
   * - E8
     - The interface note gave eight RAM accesses a report, against ten in the changed chip.
     - low
     - The note gives both figures.
     - Document only.

Fixed decision point
--------------------

The decision-point change (specification, Fixed decision point) was reviewed apart
from its design, with only the requirements, the specification, the frozen RTL, both
patches and the model. A copy of the bench with a monitor printed ``decide``, the
pilot reports, the MAC transfers, the take-backs and the start events, and new cases were
made with the model deciding at X(n). Eight findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first form of the change had only lint and an equivalence check. The model still decided at V(2n + 1) + 1000 and refused E6's case (DESKEW_LAG 200, sole finger at D = 10) as a report too close to the decision, so the fault that the change removes could not be simulated.
     - medium
     - The model decides at X(n) (eco/decision/model.patch), with four bench cases.
     - ``make decision-sim``: 16 of 16 runs pass on the decision-point RTL. ``make decision-sim-bad``: the pilot-filter RTL fails ``far`` and ``lag_max`` on DRC and cover alone (cover 2 where the model gives cover 1) and passes the other 14 runs.
   * - D2
     - ``decide`` is not tied to a change of ``wr_chip``. The sample buffer tolerates one frame without a ring write, and if that frame is the one at chip 538, ``wr_chip`` stays there for two frames and ``decide`` fires twice. ``drc_sel`` ignores the second pulse, but ``mac_dec`` clears its sums and the slot's word carries all RPC and DRCLock bits at 0 (2000 for 2002 in the monitored run). The frozen chip has the same exposure at its decision and in the readout triggers.
     - low
     - The combiner starts a readout and decides only in a frame in which ``wr_chip`` has changed (F7). Closed.
     - Bench run ``frame,frame_gap`` (F7).
   * - D3
     - The E6 bound was written as floor((D - 2) / 4) < L - 120 in the first text and L - 118 in the integration notes. On the pilot-filter RTL at L = 200 a sole finger at D = 325 reports 0.31 chip before the decision and never counts, and one at D = 326 counts.
     - low
     - The specification, the integration notes and E6 give floor((D - 2) / 4) <= L - 120, D <= 325 at L = 200.
     - The monitored runs at D = 325 and 326 (review record). Document only.
   * - D4
     - Margins were given as 120 chips either side, with reports at T + 97 and 400 cycles of queueing. Reports come at T + 95.3, so the first report of 2n + 2 is 118.3 chips after X(n) at D = 0 and 1 (119.3 measured at D = 2). The report scheduler adds 80 cycles a finger, about 630 cycles at 8 fingers. ``decide`` is high in frame cycle 3. The reason given for no commit between a counted report and the decision was wrong: other delays' start events do lie there, and the commit waits because its own finger still has more than one word left.
     - low
     - The specification gives the measured margins, the queueing at 8 fingers, the frame cycles and the right reason. Every margin holds.
     - Monitored run at L = 0 with three fingers at D = 1023 and three at D = 2: last MAC transfer of 2n + 1 120.0 chips before X(n), last report of 2n + 1 647.7 before, first report of 2n + 2 119.3 after, first MAC transfer of 2n + 2 536.2 after. Start events fall in [1024k + 561, 1024k + 817] under tracking steps, early and skipped events and commits from D = 0 to 1023 and back.
   * - D5
     - ``drc_sel`` reads each threshold bit in its own shift-and-add step. A DRC_THR write in the middle of a level compares 16 S with a product of old high bits and new low bits (THR(5) from 0x00FF to 0xFF00 after bits 15 to 8 gives a product of 0, so the level passes whatever S is). The interface note had no row for it. The frozen chip behaves the same.
     - low
     - The specification and the interface note's Requests that meet state the outcome, and the host writes DRC_THR outside the search, about 1,570 cycles after the decision.
     - Document only. Not simulated.
   * - D6
     - Two DESKEW_LAG writes before the reference path starts (200 at the alignment, 100 at chip 700, 0 at chip 1650) move its offset past 0 twice, so it starts at chip 2610, after X(0) = 2586. The first decision is skipped and one feedback word is missing.
     - low
     - The reference path is gone: a period counter reads each period once at the lag in use, and the decision waits only for ``wr_chip`` to reach 1024 after the alignment, so the first decision is X(0) for every write (F3). Closed.
     - Bench run ``lag`` (DESKEW_LAG 200 at the alignment, then 71, 30 and 191), which compares every feedback word with the model (F3).
   * - D7
     - The interface note gave no time for the feedback word. In the decision-point chip the word is ready about 16.3 chips after X(n) (2602 for 2586), the same for every L, and at L = 200 it sits about 13 periods earlier in the symbol stream than in release 1.1.
     - low
     - The interface note's Feedback port gives the decision time and its independence of DESKEW_LAG, and the integration notes give the host's view.
     - The bench compares words, not their times. In a one-off run the first word came 2207.95 us after the start at DESKEW_LAG 0 and 200 on the decision-point RTL, and 162.76 us (200 chips) later at 200 on the pilot-filter RTL. Not a bench check.
   * - D8
     - With the fixed point no report finds its stream counted, so the take-back path of ``pilot_est`` (steps 14 and 17) is never reached. The monitor counted no take-back in any of the 12 ECO runs on either chip, although E5 cited three of them as covering take-backs.
     - low
     - None in the design: the path is the frozen chip's and stays. E5's covered-by is corrected. Coverage and mutants in that path cannot be reached by stimulus on this chip.
     - The run ``rejoin`` disables a finger after its counted report and enables it again before the next decision, and passes compared with the model. It passes on the pilot-filter RTL too, since at DESKEW_LAG 100 both points give the same order.

These cases held. X(n) = 2048n + 2586 is chip 538 of every even half slot, and at L = 0 the
frozen compare picks the same frame and cycle. Over 34 half slots at L = 200 with D = 10 the
decisions at 31,258, 538 and 2,586 straddle the PN wrap, and all 17 feedback words match the
model. A DESKEW_LAG write from 200 to 0 at chip 4,734 leaves the decisions at 4,634 and
6,682 with the model's words, where the pilot-filter chip skips slot 1's decision. L above
200 is clamped in the readout only. Loss of
alignment beats ``decide`` in the same cycle. The MAC sums see no transfer of 2n + 2 before
X(n) + 535, so RPC and DRCLock are unchanged. The ECO's layout, the timing of the new
``wr_chip`` to ``decide`` path and a build at 8 fingers were not part of the review.

Function defects of the decision-point chip
-------------------------------------------

Eight defects were found in the chip with both changes folded in (the RTL that was to ship
as release 1.2), on legal input. Each has a bench run that fails on that RTL (commit
``c34d609``, ``make bench-bad``) and passes on the mended RTL (``make bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The Q short code used the reciprocal polynomial: ``TAPS_Q`` and the specification's recurrence had q(n-6) where the standard code has q(n-9). Every symbol, estimate, DRC and RPC bit from a real base station was wrong, and the model shared the error, so the bench passed.
     - high
     - ``TAPS_Q`` and the specification give q(n-9), the term x^e of the polynomial being the delay 15 - e. The model and every case were made again with the standard codes.
     - Run ``qcode`` (one serving finger at D = 77, PN offset 333): the old RTL differs in 3,149 symbol bytes and the first feedback word.
   * - F2
     - A ``slot_strobe`` high when ``rst_n`` ends and falling 6 to 23 sample cycles later aligned the chip: the detector opened after three edges, while the fourth stage still held its reset 0.
     - medium
     - The detector opens after four edges. No other detector behind a synchronizer has the fault.
     - Run ``strobe,strobe_reset``: STATUS must read 0x0200 until the next strobe after each of the three resets.
   * - F3
     - A DESKEW_LAG write moved the reference path by a jump, so periods were skipped or read twice, half slots were lost or merged, and a late start lost half slots and a feedback word (D6).
     - high
     - A period counter reads each period once at the lag in use, those already due after a decrease one every second chip. The decision no longer waits for the readout.
     - Run ``lag``: four writes, with every symbol byte, marker and feedback word compared with the model.
   * - F4
     - A half slot whose first serving report came after the readout of period 0 was sent from the middle, without ``sym_hslot``, because the send flag was read at every period.
     - medium
     - The send decision is taken at the readout of period 0 and kept for the half slot.
     - Run ``late_report``: fingers 34, 100 and 101 chips after the lag, and a SERVING write between an on-time and a late report.
   * - F5
     - An FCTL write near a start event left the PN seek unfinished (assertion ``seek_in_time``): a replacement commit moved the one seek register back to the running settings two chips before the event, and in the cycle in which ``wr_chip`` changed the pending lead lagged by one.
     - high
     - A next-start copy in ``pn_gen`` holds the running settings' next start, and the lead counts that cycle's increment.
     - Run ``fctl`` (replacement commit two chips before its event). The case of the lead was run on its own with a copy of that case: it fails on the old RTL and passes on the mended RTL, but it is not part of any bench run.
   * - F6
     - With no signal at all, S = N = 0 passed every threshold, so the chip asked for DRC 15.
     - medium
     - A sector with S = 0 and N = 0 counts no threshold.
     - Run ``drc,quiet``. The other case of the fault, a quiet input whose pilot sums stay within 0 to 15, has no run of its own.
   * - F7
     - A frame without a ring write at a readout chip or at X(n) read the period twice or decided twice (D2).
     - low
     - Readouts and the decision need a changed ``wr_chip``.
     - Run ``frame,frame_gap``.
   * - F8
     - The hand-off SDCs sourced the sign-off command's own script, so they did not load on a machine without it.
     - medium
     - ``make handoff`` writes them out by ``write_sdc`` from the final layout, and ``make handoff-sdc`` checks that they load alone and give the project SDC's port slacks.
     - ``make handoff-sdc`` and its failing input ``make handoff-sdc-bad``.
