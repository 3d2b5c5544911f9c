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
one finger, and no run moves or restarts that finger where it would show. The item stood
in ``signoff/pending`` with its figure until the longer ``assign`` and ``fctl`` cases of
rake-signoff-15 (below). The run renewed the rake's rows of
``runs/signoff.csv``. The rake's scan shift (11,147 flops in four chains) and its strict
antenna check pass.

The rake's six hand-off SDCs (``func`` and ``shift`` at each corner), written out by
``write_sdc`` from the final layout with rake-signoff-14's parasitics, give every port path
the project SDC's slack to 1 ps (590 in func, 588 in shift) and load in plain ``sta`` with
the same paths::

   PASS rake_func_slow: 590 port checks equal within 0.001 ns
   PASS rake_func_slow-sta: 590 port paths on 590 port checks, as expected
   PASS rake_shift_fast: 588 port checks equal within 0.001 ns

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

A partial sign-off run of the top (yser_fld-signoff-17, ``--only`` all checks but the bench,
coverage, mutants, gatesim, rtl, drc and record, at ``-j 10``, from 05:08) reads the layout
as sign-off does::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 14 pins over; worst _29244_/B1 5.819 ns (at most 2.507)
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 191.23 ps (at most 150), u_smp_buf.select_e1[5]$_DFF_PN0_/CLK; 1 of 4641 pins over

Setup +0.195 ns at slow (``u_smp_buf.u_bank0`` read into its capture flop), hold +0.070 ns
at fast in func (``spi_mosi`` into the shift register) and +0.092 ns in shift. Placement,
grid, macros, crossings, equivalence, antenna, parasitics, corners, constraints, SDC,
exceptions and power pass. The electrical miss is the reset bypass's net above, in both
modes. The clock miss is new: one register of bank 5's select logic reads 191 ps of clock slew at
the typical corner against 150 ps. The cause was a split leaf buffer 540 um from it, not the
capture gates' delay cells (``runs/yser_fld-clock-leaf.rst``). IR drop passes, 1.77% on VDD and 1.50% on VSS, with the
rake's 134.1 mW. LVS, routing and levels had not ended at 05:38, when this record was
written, and the run was stopped with the session.

A copy of the build restarted from the timing ECO with ``6d3bb0f``. Its first pass freed
``test_mode`` for ``repair_design``, which found 45 slew violations and inserted 118 buffers
in 66 nets (more than the 14 in 4 nets of the trial on the eco3 database, since the repair
now reads the extracted loads of every test-mode net); after it, only the pad pins were over
a slew limit. The session ended before that copy reached its final database, so the next
build starts from its timing ECO.

Not run: the top's bench, coverage, mutants, gatesim, rtl equivalence and DRC in sign-off,
the checks that read sign-off's exports of a full run (flat timing, the sample clock, the
top's hand-off SDCs, the own checks' failing inputs on the timing reports) and the strict
antenna check of the top's GDS.

Second top layout and the sign-off of both levels
-------------------------------------------------

The next session built the top again in the same build folder from its clock tree on
(``9b7989b``: the leaf fix of ``runs/yser_fld-clock-leaf.rst``, with the timing ECO of
``6d3bb0f``), 06:38 to 07:59 at 8 threads (yser_fld-final-2). Synthesis, floorplan and
placement stood from yser_fld-final-1, since their inputs had not changed. Global route 0
after repair, detailed route 0 violations in 17 minutes. The first timing-ECO pass buffered
66 nets (123 buffers) with ``test_mode`` free, the reset bypass's among them, and the passes
read setup and hold on the flow's extraction of -0.210/-0.063, +0.193/+0.070 and
+0.199/+0.070 ns before each. Only pad pins were left over a slew limit.

The rake's bench of ``025e07a`` extends the ``assign`` and ``fctl`` cases, and sign-off's
mutant draw then caught 28 of 30 (rake-mutants-1). The rake signed off on its unchanged
layout (rake-signoff-15, 87 minutes at ``-j 4``)::

   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=42257 cell_area_um2=1.1228e+06 power_mw=134.08 setup_slack_ns=0.43567 hold_slack_ns=0.053917

The top's first full run (yser_fld-signoff-18, 80 minutes at ``-j 6``) started beside it
and read the rake's previous run::

   FAIL  levels       0 of 1 items passed
         fail rake: build/signoff/rake/report.json says FAIL
   OPEN  routing      5 of 6 items passed
         fail top_layer: 36 nets above Metal5: clk_core on TopMetal2 at 1610.000 3202.000 um, ... [open: tool: ...]
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF FAIL yser_fld (not signed off): 28 passed; failed: levels; open: routing

Every other check passed: setup +0.201 ns at slow (bank 5's read into its capture flop),
hold +0.070 ns in func and +0.098 ns in shift at fast, worst clock pin 64.94 ps at typical,
IR 1.76% on VDD and 1.50% on VSS, mutants 90.0% and 85.0%, gatesim 24 of 24, drc 3 of 3, lvs
27 of 27. Routing's five other items pass under the row keyed ``yser_fld:routing:top_layer``.
The bench's twelve runs took 49 s, over the 40 s that sign-off advises.

The top's sign-off ran again once the rake's run had passed (yser_fld-signoff-19, below).

Own checks on this layout (yser_fld-own-18), each run as its make target on the build::

   PASS utilization 6_final.odb: 52.22% of the core (limit 53.00%); 43.97% with partitions by their cells
   PASS top_layer: none of 34251 routed signal and clock nets (1550550 wire and via shapes) has wiring above Metal5
   PASS scan_shift yser_fld: 4 chains, 15744 flops, seed 68780340
   PASS flat yser_fld_func slow_1p08V_125C: setup WNS 0.201 TNS 0.000, hold WNS 0.282 TNS 0.000, rake edge setup 0.529, rake edge hold 0.598 (ns)
   PASS flat yser_fld_func fast_1p32V_m40C: setup WNS 2.762 TNS 0.000, hold WNS 0.070 TNS 0.000, rake edge setup 3.687, rake edge hold 0.116 (ns)
   PASS clk_sample slow_1p08V_125C: 452 sinks, insertion 2.580 to 3.162 ns, skew 0.581 ns (limits 3.500 and 0.600 ns)
   PASS antenna_strict yser_fld: 0 violations above the allowance of 1 x limit (0 report items), 0 within it (0 report items), no ratio at or above a limit of the deck

The rake's scan shift, xprop, modes-xprop, the time-base and reset-bypass benches and the
rake's strict antenna check pass, and every failing input fails (``own-checks-bad``,
``own-sim-bad``, ``antenna-strict-bad``, ``own-modes-xprop-bad``, ``own-time-base-bad``,
``own-reset-bypass-bad``). The sample clock's skew at slow, 0.581 ns against 0.6, keeps 19 ps.
The hand-off SDCs pass ``make handoff-sdc`` (the rake's six and the top's two files, port
slacks equal to 1 ps and the same paths in plain ``sta``), and ``make handoff-sdc-bad``
fails both bad inputs. The kit's extra rules pass on the sealed GDS (yser_fld-extra-6, drc 3
of 3).

yser_fld-signoff-19, the top's run again at ``-j 8`` once rake-signoff-15 had passed (66 minutes)::

   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN yser_fld (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Not run on this build: ``make handoff`` (views other than the SDCs), the pad list, and
``signoff run --release``.
