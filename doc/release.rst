Yser-FLD release 1.0
====================

Release 1.0 hands off the Yser-FLD chip with the three-burst pilot filter (specification,
Three-burst pilot filter (ECO)) and the frozen chip that it was made from. It is commit
``b324612``, which completes this note. Its design, constraints, flow and
sign-off configurations are those of commit ``a03a9f0``, at which the whole build below
ran; the commits after it change records, documents and ``signoff/pending`` only.

The build
---------

``make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` from a clean checkout with
an empty ``build/`` folder, taken on by the same command after each fix that a run showed,
with every stage whose inputs' content was unchanged kept (run record of the whole build).
It was not run again in one piece from an empty folder after the last fix: the stages
before the one that each fix touched come from the earlier starts of the same build.

Sign-off
--------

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
-----------------------------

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
------------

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
