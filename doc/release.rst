Yser-FLD releases
=================

Each release is named by its commit. Release 1.1 is the last.

Release 1.1
-----------

Release 1.1 hands off the changed chip with S, N and E all formed from the three-burst
pilot filter (specification, Three-burst pilot filter), the frozen chip that it is
made from, and the rake. Its design, constraints, flow and sign-off configurations are those
of commit ``8a653ff``, at which the release build below ran; the commits after it change
records and documents only: ``runs/signoff.csv``, which the build's ``--record`` renewed,
``doc/pad_list.rst``, which ``make pad-list-eco`` generated from the build's changed chip,
the layout picture, this note and the README.

The build
~~~~~~~~~

One ``make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` in a clean clone of
``8a653ff`` whose ``build/`` was a new, empty folder, not taken on after any fix: started at
02:24 UTC on 2026-12-27 and ended at 08:42 UTC (6 h 18 min) (record of the release 1.1 build). Every figure
below and in the README comes from it. It exits nonzero, as ``make signoff`` must while a
chip is ``SIGNOFF OPEN``.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench's ``modes`` run checks what the interface note's Test mode section states:
  capture in test mode raises FRAME_ERR, a return to func mode with no shift keeps it, a
  shift loads every register from its chain, and functional operation after a shift starts
  with ``rst_n`` low for its 200 ns minimum. Its old form expected a status bit to survive
  a scan shift, which no scan-inserted netlist gives (design review P2); it failed at gate
  level on both chips in release 1.0. Both gatesim pending rows are gone.
- The changed chip forms S and N from the three-burst filter as well as E (design review
  E3): N with the same weights over the current and two previous ``|Dp|16``, the stored
  report's S and N for a take-back in words 32 + s of ``u_est_ram``, and the older ``|Dp|16`` in
  word {s, 1}. No register is added; the change serves 6 to 8 fingers (E4) and makes 10 RAM
  accesses a report. Release 1.0's ECO applied the three-burst weights to E alone.
- ECO bench cases ``eco_sinr`` (E3: the DRC follows the new S and N) and ``eco_rpc`` (E1:
  an RPC bit turns between the filters) run as one run, ``filter``; ``make eco-sim-bad``
  fails the frozen RTL on the DRC, the cover and RPC as well as on symbol bytes.
- The ECO's cone copy reads a net of the closed database only where its function is
  confirmed on 2^18 random patterns, spreads the new cells by a global placement of their
  own, adds a second level of fanout buffers, and gives the patched netlist's unnamed
  registers the frozen names. Sign-off's frozen placement item now judges the changed chip,
  with the removed cells and those that the repair resized and moved excepted
  (``eco/frozen_except.tcl``); ``scripts/macro_frozen.tcl`` stays for the pad ring's corners
  and fillers, which that item does not judge. The goals were raised from the cone count:
  3,200 cells added, 2,000 moved, 6,500 nets rerouted.
- The strict antenna check holds every gate to the deck's limit (release 1.0 let a ratio
  stand up to 1.1 times it); the top's diodes stage protects every gate pin above 150 in an
  estimate of that deck (``flow/yser_fld/gate_antennas.py``).
- A testbench of the time base alone covers a strobe at system chip 32767 (review R5); it
  runs in ``make signoff`` and in CI, with a failing input.
- ``make signoff`` runs the kit's extra DRC rules on both chips' sealed GDS, prints each
  sign-off run's verdict line, and exits nonzero unless every chip ends ``SIGNOFF PASS``.
  FLW 983 in the timing-ECO route reports the overflow of the route that it names.
- The second design review of the change (E4 to E8) is in the design review; E6, a limit
  of the frozen decision point at DESKEW_LAG more than 118 chips above a finger, is stated
  in the integration notes and not fixed.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run`` in the build
     - ``signoff run --release`` on the build's layouts
   * - ``signoff/rake.toml``
     - SIGNOFF PASS, 27 passed (rake-signoff-12)
     - SIGNOFF PASS, 28 passed (rake-release-2)
   * - ``signoff/yser_fld.toml``, the frozen chip
     - SIGNOFF OPEN, 29 passed; open: routing (yser_fld-signoff-16)
     - SIGNOFF FAIL, 30 passed; failed: routing, the ``tool:`` row, which a release run
       does not take (yser_fld-release-4)
   * - ``signoff/yser_fld_eco.toml``, the changed chip
     - SIGNOFF OPEN, 30 passed; open: routing (yser_fld_eco-signoff-10)
     - SIGNOFF FAIL, 31 passed; failed: routing, the same ``tool:`` row
       (yser_fld_eco-release-3)
   * - ``signoff/yser_fld_extra.toml``, ``--only drc``
     - SIGNOFF PARTIAL, as an ``--only`` run ends: drc 3 of 3 passed (yser_fld-extra-5,
       3,722 s); 752 markers inside the kit's pad cells not counted
     -
   * - ``signoff/yser_fld_eco_extra.toml``, ``--only drc``
     - SIGNOFF PARTIAL: drc 3 of 3 passed (yser_fld_eco-extra-3, 3,784 s); the same 752
       markers not counted
     -

Measured on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip (yser_fld-signoff-16, yser_fld-own-16)
     - Changed chip (yser_fld_eco-signoff-10, yser_fld_eco-own-8)
   * - setup at slow, func
     - +0.096 ns
     - +0.171 ns
   * - hold at fast, func and shift
     - +0.052 ns and +0.101 ns
     - +0.052 ns and +0.101 ns
   * - flat timing across both levels (own check)
     - pass, +0.096 ns setup, +0.052 ns hold
     - pass, +0.171 ns setup, +0.052 ns hold
   * - strict antennas, held to the deck's limit (own check)
     - pass, no ratio at or above a limit
     - pass, no ratio at or above a limit
   * - clk_sample insertion and skew at slow (own check)
     - 3.023 to 3.497 ns, 0.474 ns
     - 3.023 to 3.497 ns, 0.474 ns
   * - clk_sample port skew, shift-mode port skew at slow
     - 0.275 ns, 0.861 ns
     - 0.276 ns, 0.855 ns
   * - static IR drop, VDD and VSS
     - 1.78% and 1.51%
     - 1.78% and 1.51%
   * - utilization (own check)
     - 52.73%
     - 52.89%
   * - gatesim
     - 18 of 18
     - 24 of 24
   * - ECO goals
     -
     - 2,758 cells added, 6 moved, 5,865 nets rerouted

The rake signs off at +0.438 ns setup and +0.030 ns hold, with 0.19% of IR drop.

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only SIGNOFF PASS is signed off: the rake is; the frozen and the changed chip are not. Each
chip's run leaves one item open, which ``signoff/pending`` lists and a release run does not
take:

- routing, ``top_layer``: a ``tool:`` row. The check counts the top's ports, which at a
  padded top are the 36 signal bond pads on TopMetal2. ``make own-top-layer`` stands in and
  passes on both chips: no wire or via of a signal or clock net lies above Metal5.

Also open, and listed in the design review and the testbench record:

- E5's case of a finger disabled and enabled again under the three-burst filter is not
  simulated.
- E6 (the frozen decision point at DESKEW_LAG more than 118 chips above a finger) is not
  fixed; the integration notes state the limit.
- The ``modes`` run's check that the control outputs stay known during a shift cannot fail
  in two-state simulation; an RTL whose reset synchronizers lose their test-mode bypass
  passes every RTL run, since with ``rst_n`` high both paths give 1 (testbench record,
  Failing inputs).

The views are built by ``make handoff-eco`` (the changed chip, which is the chip that ships)
and ``make handoff`` (the frozen chip); the integration notes say what each holds, and
``doc/pad_list.rst`` gives the board timing of every pad, generated from
yser_fld_eco-signoff-10.

Release 1.0
-----------

The note of release 1.0 as it was written then. Of its open items, the gatesim ``modes``
miss, E1, R5, the FLW 983 figure and the extra rules on the final GDS are closed in release
1.1 (above).

Release 1.0 hands off the Yser-FLD chip with the three-burst pilot filter (specification,
Three-burst pilot filter) and the frozen chip that it was made from. It is commit
``b324612``, which completes this note. Its design, constraints, flow and
sign-off configurations are those of commit ``a03a9f0``, at which the whole build below
ran; the commits after it change records, documents and ``signoff/pending`` only.

The build
~~~~~~~~~

``make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` from a clean checkout with
an empty ``build/`` folder, taken on by the same command after each fix that a run showed,
with every stage whose inputs' content was unchanged kept (run record of the whole build).
It was not run again in one piece from an empty folder after the last fix: the stages
before the one that each fix touched come from the earlier starts of the same build.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``signoff/rake.toml``
     - SIGNOFF PASS, 27 passed (rake-signoff-10)
     - SIGNOFF PASS, 28 passed (rake-release-1)
   * - ``signoff/yser_fld.toml``, the frozen chip
     - SIGNOFF OPEN, 28 passed (yser_fld-signoff-13)
     - SIGNOFF FAIL, 29 passed; failed gatesim and routing (yser_fld-release-1, on
       yser_fld-eco-10, the layout before the diodes stage)
   * - ``signoff/yser_fld_eco.toml``, the changed chip
     - SIGNOFF OPEN, 29 passed (yser_fld_eco-signoff-5)
     - SIGNOFF FAIL, 30 passed; failed gatesim and routing (yser_fld_eco-release-2; a first
       run, yser_fld_eco-release-1, read a GDS not yet written in full and is void for drc
       and lvs)

Only SIGNOFF PASS is signed off: the rake is, the two chips are not. Each chip's run leaves
the same two items open, which ``signoff/pending`` lists and a release run does not take:

- gatesim, ``test=modes`` on the final netlist: the testbench reads STATUS.FRAME_ERR after
  16 cycles of scan shift in test mode and expects it to have kept its value; the scan
  chains shift a 0 into it. The test stays in as a listed miss; the RTL bench passes it.
- routing, ``top_layer``: a ``tool:`` row. The check counts the top's ports, which at a
  padded top are the 36 signal bond pads on TopMetal2. ``make own-top-layer`` stands in and
  passes: no wire or via of a signal or clock net lies above Metal5.

Measured on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip (yser_fld-signoff-13)
     - Changed chip (yser_fld_eco-signoff-5)
   * - setup at slow, func
     - +0.114 ns
     - +0.106 ns
   * - hold at fast, func and shift
     - +0.052 ns and +0.101 ns
     - +0.052 ns and +0.101 ns
   * - flat timing across both levels (own check)
     - pass, +0.114 ns setup, +0.052 ns hold
     - pass, +0.106 ns setup, +0.052 ns hold
   * - strict antennas (own check)
     - pass, none above the allowance
     - pass, none above the allowance
   * - clk_sample port skew, shift-mode port skew at slow
     - 0.263 ns, 0.863 ns
     - 0.263 ns, 0.859 ns
   * - static IR drop, VDD and VSS
     - 1.78% and 1.51%
     - 1.78% and 1.51%
   * - utilization (own check)
     - 52.71%
     - 52.80%

The rake signs off at +0.438 ns setup and +0.030 ns hold, with 0.19% of IR drop.

What is open
~~~~~~~~~~~~

- The two items above, on both chips.
- The kit's extra DRC rules were last run on the top's GDS of an earlier pass
  (yser_fld-extra-2, passed); they were not run on this release's GDS.
- Review finding E1 (the RPC and DRCLock bits following the new weights) has no bench case
  that turns an RPC or DRCLock bit (design review).
- Review finding R5: a strobe without error at system chip 32767 is not simulated.
- The timing-ECO route step reports a global-route overflow of 89 on every pass, which
  does not measure the step's route (timing-ECO record, Buffers at the rake's outputs).

The views are built by ``make handoff-eco`` (the changed chip) and ``make handoff`` (the
frozen chip); the integration notes say what each holds, and ``doc/pad_list.rst`` gives the
board timing of every pad, generated from yser_fld_eco-signoff-5.
