Build of the mended RTL
=======================

The first build of the chip that is to ship: the RTL with the three-burst filter and the
fixed decision point folded in and the eight defects of design review F1 to F8 mended. It is
not a release build. It ran in a clean clone whose ``build/`` started empty, in steps: the
rake at commit ``1ec4c99``, then, after ``git pull``, the top at ``2358887``, which adds the
islands' second global placement (``runs/yser_fld-fold.rst``) and changes no input of the
rake's stages. The rake's second sign-off run reads the rake bench of ``b1be8a6``. Every
flow stage ran at 8 threads (``NUM_CORES=8``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time (UTC, 2026-12-28)
     - Step
   * - 01:55 to 02:27
     - the rake to its views (``make abstract-rake``), 31.6 min, 3.6 GB at most (rake-final-6)
   * - 02:29 to 03:39
     - the rake's first sign-off run at ``-j 4`` (rake-signoff-13) and its scan shift
   * - 03:00 to 03:13
     - the top through synthesis, placement with its probe, the tree and global route
   * - 03:13 to 03:34
     - detailed route
   * - 03:34 to 04:19
     - buffers at the rake's outputs (108), three timing-ECO passes
   * - 03:49 to 05:01
     - the rake's second sign-off run at ``-j 6``, with the longer rake bench and ``--record``
       (rake-signoff-14)
   * - 04:19 to 04:50
     - the diodes stage, the final database and the sealed, filled GDS (yser_fld-final-1)
   * - 04:53 to 04:59
     - the own checks that read the final layout alone (yser_fld-own-17)
   * - from 04:52
     - a copy of the build restarts from the timing ECO with ``6d3bb0f``

Rake
----

rake-signoff-13, on the workload run alone as its bench::

   SIGNOFF FAIL rake (not signed off): 25 passed; failed: mutants, record
   figures: synth_cells=42257 cell_area_um2=1.1228e+06 power_mw=134.08 setup_slack_ns=0.43567 hold_slack_ns=0.053917

Every check but two passed: setup +0.436 ns, hold +0.054 ns, IR, DRC and LVS. ``record``
failed because the rake grew (42,257 synthesized cells against 39,748 recorded, 11,147
flops against 10,913: the next-start copy in each finger). ``mutants`` caught 22 of 30
(73.3%, at least 85 needed): eight survivors sat in the next-start copy, the commit age, the
first-report flags and two registers without reset, none of which the workload run reaches.
The rake's bench now also runs ``resets``, ``reassign``, ``assign`` and ``fctl``
(``scripts/gen_design_json.py``), and the second run renews the record.

rake-signoff-14 (72 minutes)::

   SIGNOFF FAIL rake (not signed off): 25 passed; failed: mutants; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught

The longer bench caught the two survivors in the next-start copy. Six survive: finger 5's
``return_first``, finger 2's commit age, finger 1's ``next_number``, finger 5's Walsh
half-slot bit at a flush, and ``term_i`` and ``queue``, which have no reset. Each sits in
one finger, and no run moves or restarts that finger where it would show. The item stands
in ``signoff/pending`` with its figure. The run renewed the rake's rows of
``runs/signoff.csv``. The rake's scan shift (11,147 flops in four chains) and its strict
antenna check pass.

Top
---

Placement probe overflow 0 (yser_fld-place-13); global route 0 over capacity after the
router's repair; detailed route 21 minutes. The timing ECO's own extraction read setup
-0.306 ns and hold -0.072 ns before the first pass, and +0.193 ns and +0.070 ns before the
second and the third; the three bank reads that missed got delay cells ahead of their
capture gates.

The ECO's report lists one net over its slew limit that no pass repaired: the reset
bypass's NAND of ``test_mode`` and ``rst_n`` (``_29227_``, ``sg13g2_nand2_1``), 0.72 pF to
the reset multiplexers of the west island, the north and the south-east island, 5.9 ns
against the 2.51 ns limit. The net is constant in both modes (``test_mode`` 0 in func,
``rst_n`` 1 in shift), so the resizer skips it. With the islands' second placement the
multiplexers follow their islands, and the net spans the core. The timing ECO of
``6d3bb0f`` frees ``test_mode`` for its ``repair_design``; on a copy of the third pass's
database that buffers it to 0.77 ns (14 buffers in 4 nets), but this build does not have it.

Own checks on the final layout (yser_fld-own-17)::

   PASS utilization 6_final.odb: 52.27% of the core (limit 53.00%); 44.02% with partitions by their cells
   PASS top_layer: none of 34401 routed signal and clock nets (1550640 wire and via shapes) has wiring above Metal5
   PASS xprop: 10 control outputs known from reset to 20.0 us
   PASS scan_shift yser_fld: 4 chains, 15744 flops, seed 1455261410
   PASS modes_xprop: 10 control outputs known from reset through test mode, a 4000-cycle shift, the return to func mode and a reset

The chains hold 3,935 to 3,937 flops (specification, Scan chains). The whole bench, its
defect runs on the old RTL, the time-base and reset-bypass benches with their failing inputs
and the strict antenna deck's failing input passed in the same build folder (``make bench
bench-bad``, 19 of 19 runs).

Not run: the top's sign-off, and the checks that read its exports (flat timing, the sample
clock, the hand-off SDCs, the own checks' failing inputs on the timing reports) and the
strict antenna check of the top's GDS. The layout has the slew miss above, and the copy that
mends it had not reached its final database when the session ended, so the next build
starts from its timing ECO.
