Testbench and mutants
=====================

The self-checking testbench runs nine times under ``signoff run signoff/yser_fld.toml
--only lock,design,bench,mutants`` (runs listed in ``tb/runs.txt``). This record covers
the RTL of ``FINGERS`` = 6 at the commit that adds the modes and drc runs.

Bench
-----

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 117 s
   figures: bench_chip_cycles=96

The workload run measures 96.00 core cycles a chip between every pair of half-slot
markers, over three whole half slots, with every symbol byte and feedback word equal to
the model's and no LATE_SYMBOL.

Two faults of the first integration were found here. The rake sent a finger's 16 codes in
16 back-to-back cycles and pilot reports one cycle apart, faster than the combiner's
read-modify-write and the estimator's RAM accesses, which their assertions stopped. The
rake now spaces transfers three cycles apart and reports 41 and 76 cycles apart. And the
bench still held DRC_THR to its old 8-bit field after the specification widened it.

Mutants
-------

The first draw caught 22 of 30 mutants over all modules (73%, against 85%) and 14 of 20 in
control logic. Three runs were added: ``modes`` (test mode, in which the sample domain
follows ``clk_core``), ``drc`` (thresholds one LSB either side of 16 S = THR N, and a
tracking finger just below its step point) and a dropped chip in ``frame``. That gave 26 of
30 and 14 of 20 at the top (693 s).

The rake's own draw (``signoff/rake.toml``) is run on the ``workload`` run alone, and it
caught only 21 of 30. Its survivors all sat in fingers or cases that the workload case never
exercises, so the workload run now goes on, after its figure, with a second case
``finger_mix`` (three half slots, all six fingers) that replays under mid-run commits like
``reassign``:

- fingers 3 and 5 at the same delay, so their second read slots are used in the same frames,
- finger 0 tracking one step later and finger 2 one step earlier across a chip boundary, so
  its next start finds one word left,
- finger 1 alone in sector 1, whose DRC is the best and is not saturated, so its pilot
  half slot and its Dp both reach the feedback word,
- a commit of finger 0 with pilot history, whose first report must clear the count,
- a commit of finger 5 to a delay 70 chips later, written so that it is ready between the
  old and the new start events of the half slot before. The new event finds the finger
  running and must be skipped. ``model/gen_case.py`` gives this write its own span
  (``early_write``), and the expected vectors are the model's for the commit at half slot 2.

Two checks were added elsewhere. The ``spi`` run reads back a second pass, written in
descending address order with a value of its own at each address (the random patterns of
seed 1 happened to leave MAC_INDEX 3 equal to the last write in both passes). The
``strobe`` run writes 0 to CTRL while aligned and expects ALIGNED to stay. ``test=reassign``
now uses the same task and also checks DRC_LAST.

Runs with the default seed, ``-j 3``::

   signoff run signoff/yser_fld.toml --only bench     --out build/mut-dev/bench   131 s
   signoff run signoff/rake.toml     --only mutants   --out build/mut-dev/rake    839 s
   signoff run signoff/yser_fld.toml --only mutants   --out build/mut-dev/top    1335 s

The bench passes all eight runs. Its simulation time (``rtl_simulation_s``) went from
32.8 s (build/signoff-bench-final) to 36.1 s (build/mut-dev/bench), and the workload run
alone from 5.4 s to 11.2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all modules
     - Top, control logic
     - Rake, all modules
     - Rake, control logic
   * - first draw
     - 22 of 30
     - 14 of 20
     -
     -
   * - with the modes and drc runs
     - 26 of 30
     - 14 of 20
     - 21 of 30
     - 17 of 20
   * - with finger_mix and the two checks (build/mut-dev/top, build/mut-dev/rake)
     - 26 of 30
     - 17 of 20
     - 26 of 30
     - 18 of 20

Caught by the new tests: rake 3, 12, 18, 20, 24 and control 92 (all in ``finger_mix``),
top control 99 (``finger_mix``), 107 (``spi``) and 110 (``strobe``). The rake passes its bars,
so the ``rake:mutants`` row in ``signoff/pending`` no longer holds and the check fails on it
until the row is removed.

Survivors left, with the reason no port shows them:

- top 7, the symbol FIFO's storage never reset: ``sym_tx`` loads ``sym_data`` from the FIFO
  only on a pop, which needs a written entry, so a stale entry never reaches a port.
- top 19, ``decide_now`` in the MAC decoder's base sum: it needs a MAC transfer in the
  decision cycle. The decision comes at ``wr_chip`` mod 1024 = 538 + L (L >= 0), and a
  finger's MAC transfers end at 163 + floor((D - 2) / 4) <= 418, so no legal setting makes
  them meet.
- top 21, the core reset synchronizer's first stage never reset: the core leaves reset one
  cycle early. The specification fixes no port latency to that cycle, so a test would have
  to compare timing with the RTL itself.
- top 32, the tracker deciding at report count 21 instead of 17: every add is in by count
  16, so the same decision is made four cycles later, inside the report. Only an FSTAT read
  landing in those 34 ns could see it.
- top control 95, a finger's pending-match flag never reset: it is reloaded every cycle
  from reset logic, so the first clock of any ``rst_n`` pulse (200 ns at least) clears it.
- top control 100, ``take_diff`` inverted for ``pil_first``: the flag is then taken one
  cycle before the report, from the same finger, and a finger's ``first`` changes only at
  its next pilot, a half slot later.
- top control 103, ``aligned`` stuck for ``best_sector``: a search starts only while
  aligned and clears ``best_sector`` first, so a value left from before a loss of
  alignment is never used.
- rake 9, finger 5's ``return_first`` taken in every cycle of ``pilot_start`` but the first
  word's: it then follows ``start_first`` from the start event on, which already holds the
  value the first word would take, and the previous report is done long before.
- rake 14 and 15, bit 2 of a finger's half-slot number (``ds_hslot`` of finger 5, and the
  PN seek target of finger 1): both show from half slot 4 on, which needs a case of five
  half slots, about 6 s more of bench time. Left to a longer run.
- rake 16, a Walsh queue never reset: an entry is read only while ``count`` covers it,
  and ``count`` is reset, so every read follows a write.
- rake control 95, ``start_first`` of finger 5 inverted: with the inversion on its own
  hold path the flag toggles every cycle after a start, and the first pilot word always
  returns an even number of cycles after the start (read slots sit on even frame cycles,
  frames are 96 cycles), so ``return_first`` takes the right value.
- rake control 97, ``start`` inverted for ``start_phase``: the register follows the delay in
  use every cycle but the start cycle, and is right again one cycle after a commit, frames
  before the first pilot word uses it.

The rake's bench list is fixed to ``+test=workload`` by ``scripts/gen_design_json.py``, so
every rake test has to live in that run. A rake run list there would let ``reassign`` and
``drc`` count at that level and keep the workload run short.

Co-located fingers
------------------

A probe of the survivors above put all six fingers of the workload setup on one delay
(FDELAY 41), as fingers on co-located sectors are. On the RTL of that time the assertion of
the last finger's Walsh chip queue fired at 687 us, and with assertions off symbols were
lost. The queue held two chips, sized for 16-cycle bus turns, while each finger owns the
``ds_`` port for 48 cycles: with every finger finishing a block in the same frame, the last
one waits up to 48 x 6 + 16 cycles while three chips arrive. Five fingers on one delay, two
groups of three, or delays one chip apart did not overflow.

The bench gained the run ``colocated`` (case ``tests/cases/colocated``: three co-located
sectors, two fingers each, fingers 4 and 5 serving, four half slots). Finger 5 sits on the
serving sector, since the round-robin serves it last and its lost chips then show in the
symbols. On the old RTL::

   signoff run signoff/yser_fld.toml --only bench -j 2
   walsh16.sv:70: Assertion failed in yser_fld_tb.dut.u_rake.g_finger[5].u_finger.u_walsh16.queue_overflow
   (690.507 us; with +verilator+noassert, 5594 of 6400 symbol bytes differ, the first at byte 32)

The queue now holds ``(FINGERS + 3) / 2`` chips (4 at six fingers), with its count and
write index widened to match. With the change the bench passes all nine runs::

   PASS  bench        14 of 14 items passed, 70 s
   figures: bench_chip_cycles=96

The six top survivors above were measured again on the RTL of that time, each mutation made
by hand in a copy of the RTL: every one passes the eight runs of that bench with a port
trace (every change of ``sym_*``, ``fb_*``, ``spi_miso`` and ``irq``) equal to the clean
RTL's to the picosecond, and monitors show that no run reaches the state in which the
mutant would differ. The reasons given above stand; for top 19 the MAC terms of any delay
fall at ``wr_chip`` mod 1024 between about 49 and 423, and the decision at 538 to 738.

The changed chip's bench runs the same case through the patched model
(``tests/cases/eco_colocated``, the same ``case.json``, vectors from ``make eco-cases``; the
patched model counts 12, 12 and 24 pilot reports at history counts 0, 1 and 2). On the patched
RTL with the four-chip queue ``make eco-sim`` passes all 11 runs, ``colocated`` among them.
On the frozen RTL ``make eco-sim-bad`` sees it fail on symbol bytes alone, 2040 of 6400, as
the three-burst filter changes them, and it is listed there with the other runs whose
streams reach a count of 2. Sign-off's bench on the changed chip's configuration, at the commit
that added the case::

   signoff run signoff/yser_fld_eco.toml --only bench -j 2
   PASS  bench        16 of 16 items passed, 96 s
   figures: bench_chip_cycles=96

Pilot-filter ECO: SINR and RPC cases
------------------------------------

Two cases of the changed chip's bench cover findings E3 and E1 of the design review
(Three-burst pilot filter). Their vectors come from the patched model (``make eco-cases``),
and the bench replays them like the workload case as runs ``sinr`` and ``rpc``. The test
signal has no fading, so in both cases the finger's pilot sum is made to change from slot
to slot. Two sectors on PN offsets one step either side of the finger's arrive 64 chips
early and late, so their MAC bursts (MAC index 0) fall into the finger's pilot window
on its code, and their RPC bits set the I part of P for each slot. The case notes give the
construction and every expected value.

- ``eco_sinr`` (E3). In half slot 3, antenna 0 of finger 0 has count 2 with P = (47, -5),
  Pprev = (25, 29) and Pprev2 = (16392, 0). The model gives that stream E = 32 and S =
  66,049 with the three-burst filter, against E = 0 and S = 4 with the two-burst filter.
  Antenna 1 sees one sector only, so its N changes too. For sector 0 in slot 1 the model
  gives S 82,523, N 93,305 and DRC 6 (word 2000), against S 13,229, N 103,805 and DRC 0
  (word 0000) with the two-burst filter.
- ``eco_rpc`` (E1). Finger 0 is alone in sector 0 with antenna 1 silent. In half slot 3
  the real parts are P = 2557, Pprev = 2551 and Pprev2 = -9237, so E on I is 19 with the
  two-burst filter and -4 with the three-burst one. The RPC sum of sector 0 in slot 1 is
  +242 and -324, and RPC of sector 0 turns from 0 to 1 (word 2000 against 2002). The
  review's own bursts need P and Pprev from one slot to differ, which the test signal
  can't give.

On the patched RTL ``make eco-sim`` passed all 13 runs (49 s, bench build reused)::

   test=sinr        PASS    2.6 s  sinr: 6405 checks, 0 failures, 3956.9 us simulated
   test=rpc         PASS    3.0 s  rpc: 6405 checks, 0 failures, 3960.1 us simulated
   eco-sim: 0 of 13 runs fail

The specification's limits allow 12 bench runs, and sign-off's design check failed the
changed chip on 13 (yser_fld_eco-signoff-6), so the two cases now play one after the other
in a single run, ``filter``. ``make eco-sim`` then passes 12 of 12, and ``make eco-sim-bad``
fails the frozen RTL's ``filter`` run on symbol bytes, DRC, cover and RPC::

   test=filter      PASS    6.3 s  filter: 12810 checks, 0 failures, 7917.0 us simulated
   eco-sim: 0 of 12 runs fail
   test=filter      fails on symbols,drc,cover,rpc: 3292 symbol bytes, 2 feedback words, 1 DRC_LAST reads

Sign-off's bench and gatesim on the changed chip pass the 12 runs, on the synthesized and
the final netlist of yser_fld-pilot-14 from all four starts (24 of 24).

Failing input
~~~~~~~~~~~~~

Before this change ``make eco-sim-bad`` failed on the unchanged tree. Since S and N moved
to the three-burst filter, the frozen RTL also differs in feedback words. ``workload``,
``colocated`` and ``history`` counted 1, 2 and 2 failures beyond their symbol bytes (3981
failures for 3980 bytes, 2042 for 2040, 1674 for 1672), and the old check, which wanted
symbol bytes alone, failed them. None of those failures was in the logs. The bench stops
printing messages after 40 failures, and it counted every differing symbol byte towards
that limit, so the feedback words that come after thousands of them were never printed.

The limit now counts printed messages only (eco/tb.patch). Symbol bytes after the eighth
still count without a message, so every feedback word and DRC_LAST read that differs is
printed, as in::

   BENCH FAIL sinr: feedback word 1: expected drc 6 word 2000, seen drc 0 word 0000 (at 3933.185 us)
   BENCH FAIL sinr: DRC_LAST after the last feedback word: expected 6, seen 0 (at 3956.886 us)
   BENCH FAIL rpc: feedback word 1: expected drc 2 word 2002, seen drc 2 word 2000 (at 3936.447 us)

Each entry of ``ECO_SIM_BAD_RUNS`` now names the kinds of mismatch that the model shows
against the two-burst filter. The check sorts every feedback-word message by the fields
that differ (DRC, cover, RPC, DRCLock, spare bit 12) and counts a DRC_LAST message as DRC.
A listed run must fail on exactly its kinds, its failure count must equal its symbol
bytes plus these messages, and every other run must pass. Result on the frozen RTL (3 min
12 s with the frozen bench build):

===========  ============  ==============  ========  ===================
Run          Symbol bytes  Feedback words  DRC_LAST  Kinds
===========  ============  ==============  ========  ===================
workload     3980          1               0         symbols, DRC
colocated    2040          1               1         symbols, DRC
reassign     1163          0               0         symbols
assign       2797          0               0         symbols
history      1672          1               1         symbols, DRC
sinr         1658          1               1         symbols, DRC, cover
rpc          1634          1               0         symbols, RPC
===========  ============  ==============  ========  ===================

``resets``, ``spi``, ``frame``, ``strobe``, ``drc`` and ``modes`` pass. The symbol counts
equal what the model gives for the two-burst filter (``workload`` 2704 and ``finger_mix``
1276 after it). Only ``history`` can't be compared this way, since its count includes the
saturation case up to the RESYNC in half slot 2. Every feedback word that differs is the
model's two-burst word.

The check was seen to fail twice. Given wrong kinds on the command line (``workload``
without DRC, ``sinr`` without cover, ``rpc`` with DRCLock, the passing ``drc`` and ``spi``
listed, and a run that is not in eco/runs.txt), it named each of them. With the bench
patch of the previous commit it failed ``workload``, ``colocated`` and ``history`` on 1, 2
and 2 failures that are not in their logs, and ``sinr`` and ``rpc`` on the unknown test.

The design file of the changed chip was written again from eco/runs.txt, so sign-off's bench
on its configuration runs all 13.

Test mode
---------

The ``modes`` run covers the interface's Test mode section. Its first version raised
STATUS.FRAME_ERR in capture, held ``scan_en`` high for 16 cycles, and then expected the bit
to read back as set in func mode. RTL has no scan chains, so it passed there. In the
netlist a shift loads every register from the one before it in its chain, so gatesim
failed on the final netlist from every start state in yser_fld-signoff-6, -7, -11 and -13
and in yser_fld_eco-signoff-5::

   BENCH FAIL modes: FRAME_ERR raised in test mode: expected 1, seen 0 (at 18.956 us)

The check asked for something that no scan-inserted netlist can give, and the
specification states no register value after a shift. The run now checks only what the
section states, in this order:

- Capture (``scan_en`` low) on ``clk_core`` with ``clk_sample`` stopped. Bytes with
  ``smp_frame`` in the wrong place raise FRAME_ERR, seen on ``irq`` with IRQ_MASK set.
  ``sym_valid`` and ``fb_strobe`` stay low, since the chip is not aligned.
- Return to func mode with no shift. ``irq`` is still high, FRAME_ERR reads back as set,
  a write of 1 clears it and ``irq`` falls.
- A second entry in mid-traffic. The ``restart`` case runs with its three fingers, and the
  mode changes 40 symbol bytes into the case, inside the burst of period 1. Eight capture
  cycles are followed by a shift of 64 to 256 cycles (175 with the default seed) with
  random data on ``smp_data``, and by eight more capture cycles. Then the chip returns to
  func mode. From the first entry to the end of the run, ``sym_valid``, ``sym_hslot``,
  ``fb_strobe``, ``fb_rpc``, ``fb_drc``, ``irq`` and ``spi_miso`` are checked for known
  levels at every falling edge of ``clk_core``.
- ``rst_n`` low for exactly 200 ns. STATUS must then read 0x0200, and IRQ_MASK, CTRL and
  all 29 registers that the case wrote (finger settings among them) must read their reset
  values. The case is replayed, ALIGNED must be set 12 chips after its tag, the first 128
  symbol bytes must equal the model's, and the fingers must be running.

The mode pins change while ``clk_core`` is low and ``clk_sample`` is held low, so neither
clock mux makes an edge of its own. Note that Verilator simulates two states, so the
known-level check cannot fail in the bench or in gatesim. It only matters in a four-state
simulator, and none was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``modes`` on RTL (sign-off bench)
     - pass, 9 checks, 39.2 us simulated
     - pass, 213 checks, 1511.6 us simulated, 0.87 s
   * - ``modes`` on the synthesized netlist (gatesim, 4 starts)
     - pass
     - pass, 3.0 to 3.4 s each
   * - ``modes`` on the final netlist (gatesim, 4 starts)
     - fail at 18.956 us from every start
     - pass, 23.5 to 24.9 s each
   * - changed chip's bench (``make eco-sim``)
     - 11 runs pass
     - 11 runs pass, ``modes`` 1.0 s

The new runs were made on the RTL of the commit that adds the Test mode section, with
the netlists and the rake's views of the whole build's finished tree, whose RTL is the
same::

   signoff run signoff/yser_fld.toml --only lock,design,bench -j 4   (so_bench)
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 73 s
   figures: bench_chip_cycles=96

   signoff run signoff/yser_fld.toml --only gatesim -j 4             (so_gatesim_top)
   FAIL  gatesim      18 of 19 items passed, 639 s
           fail pending/*: nothing fails under the pending row yser_fld:gatesim: remove the row

The bench's simulation time (``rtl_simulation_s``) is 17.1 s of the 40 s allowed. All 18
run items of gatesim pass, on both netlists and from every start. The one item that fails is
the pending row, which now lists a miss that no longer occurs. The other eight runs give
the same check counts and simulated times as before. The changed chip's gatesim was not
run.

Failing inputs
~~~~~~~~~~~~~~

The bench was built with sign-off's Verilator command on copies of the RTL with a single
change each, and all nine runs were made on each copy:

.. list-table::
   :header-rows: 1

   * - Change
     - ``modes``
     - Other runs
   * - ``rst_sync`` holds its output low in test mode (``test_mode ? 1'b0 : release_q``),
       so every domain stays in reset there
     - fails: ``irq after misplaced smp_frame bytes on clk_core in test mode: irq 0,
       expected 1``, the same on the return to func mode, and FRAME_ERR reads 0
     - pass
   * - IRQ_MASK left out of the ``rst_n`` reset in ``regfile``
     - fails: ``IRQ_MASK after the reset that follows a shift: register 03 expected 0000,
       read 0001`` (the old run passes it)
     - ``spi`` fails, the others pass
   * - ``rst_sync`` without its test-mode bypass (``rst_n_out = release_q``)
     - passes
     - pass

The bypass is not seen in any RTL run, which is a limit of the bench. With ``rst_n`` high
through test mode both paths give 1, and the bypass only matters when a shift loads chain
data into the synchronizers. That is left to the scan shift simulation of the netlists,
which was not run here.

Time base at the wrap
---------------------

A strobe whose tag falls in system chip 32767, 0 or 1 must not set STROBE_ERR.
Reaching chip 32767 takes 27 ms, which the chip bench cannot afford, so
``tb/time_base_tb.sv`` drives ``time_base`` alone at its ports, as the top drives it. It
aligns, writes one chip per 96-cycle frame in frame cycle 95, and checks the frame
counter, ``wr_chip``, ALIGNED and ARMED in every cycle. Tags are given at the frame cycles
in the table, each for the next chip to be written.

.. list-table::
   :header-rows: 1

   * - Tag at system chip
     - Frame cycle
     - STROBE_ERR
   * - 5, before chip 0 is written
     - 40
     - 0 (ignored)
   * - 1
     - 3
     - 0
   * - 2
     - 95
     - 1
   * - 32766
     - 48
     - 1
   * - 32767
     - 95
     - 0
   * - 0, after the wrap
     - 0
     - 0
   * - 1, after the wrap
     - 94
     - 0
   * - 2, after the wrap
     - 17
     - 1

``make own-time-base`` passes in 9 s of simulation (3,147,281 cycles, 32,773 chips
written), and in about 16 s with the build::

   PASS time_base_tb: 8 strobes, 32773 chips written, wr_chip 4, 9440702 checks in 3147281 cycles

``make own-time-base-bad`` writes the compare of chip 32767 as ``tag_chip == -1``, the
same compare without the modulo, and the run fails on that strobe alone::

   FAIL strobe tagged at system chip 32767 (wr_chip 32766, frame cycle 95), STROBE_ERR: 1, expected 0
   FAIL time_base_tb: 1 of 9440702 checks failed in 3147281 cycles

A run cut by ``SIM_TIME_BASE_TIMEOUT`` (3 s as a trial) fails the target.
