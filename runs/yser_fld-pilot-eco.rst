Pilot-filter ECO on the closed top
==================================

The change of the specification's Three-burst pilot filter, applied to the closed database
of yser_fld-eco-5 by ``make eco-gds`` (``eco/layout.mk``), after a first run on a copy of
yser_fld-eco-4's database (yser_fld-pilot-1) that tested the steps.

Cones
-----

``make eco-changed`` proves the frozen and the patched ``pilot_est`` equal net by net with
Yosys (1,298 of 1,314 equivalence cells); only ``clip_i`` and ``clip_q`` stay unproven, and
they feed ``weight_store_i`` and ``weight_store_q`` alone. The patched chip is synthesized as
a variant of the top, and ``eco/cones.py`` compares its cones with the frozen synthesis:

::

   580 registers in the changed units, 0 new, 0 removed; 293 register pins whose cone
   differs in structure alone; 192 register pins with a changed cone; 1036 cells in the
   patched cones, 15 nets read from the closed database

The 293 pins whose cones ABC mapped afresh keep their frozen cells, after agreeing on 1,024
random patterns; the D pins of the 192 weight-store registers get the patched cones.
Without the list of changed pins the script fails on 13 of those (random patterns miss the
rare store enable), which is why the list comes from the proof and not from the patterns.
``eco/apply.tcl`` then put the cones in and swept the old ones:

::

   registers with a new cone: 192
   cells removed: 510
   cells added: 1036
   nets changed: 1369, of which 333 had wires

The new cells start at the mean of the placed cells they connect to and are legalized with
every other cell locked (largest move 65 um on the trial). The macro check
(``scripts/macro_frozen.tcl``) holds all 269 macros, pads and pad-ring cells in place, and
fails on a copy with ``u_est_ram`` moved by one pitch.

Timing
------

The trial routed the patched cones and read -6.524 ns: the adder tree from ``count``
through the three-burst sum and the clip into the weight stores is about 40 cells deep in
the area-mapped netlist, 7.8 ns at slow on its own, against one cycle. The operands hold
from step 4 to the store at step 5 (``ram_q`` from the step-1 read to the step-10 read,
``count`` from step 3, the report's sums and flag for the whole report), so the changed
chip's functional constraints (``eco/yser_fld_func.sdc``) time that path over two cycles.
The patched ``pilot_est`` stops simulation if an operand changes between the two steps;
with ``count`` loaded at step 4 instead of 3, ``test=assign`` ended on that check. The ECO
bench passes with it (``make eco-sim``, 10 of 10 runs).

With the two-cycle path, two repair passes on yser_fld-eco-5's database gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - after the cones' route (extracted)
     - -0.047
     - +0.052
   * - pass 1, after the repair (mixed estimate)
     - +0.127
     - +0.053 (shift -0.027 before)
   * - pass 1, after its route (extracted)
     - -3.209
     - +0.049
   * - pass 2, after the repair (mixed estimate)
     - +0.115
     - +0.055
   * - pass 2, after its route (extracted)
     - -1.610
     - +0.055

The repair does not converge: after each route the weight-store paths read seconds of
delay worse than the estimate that the repair worked on. The worst path after pass 1 runs
through fanout buffers (``sg13g2_buf_1``) that the repair's ``repair_design`` added on the
patched cones' select lines, and a 0.148 pF net on an ``o21ai_1`` (1.7 ns); on the estimate
those nets were light. The frozen chip's ECO changed far fewer nets and did not show this.
Open: the next step is to size and buffer the patched cones before they are routed, and to
judge each repair on the routed extraction of the nets it changes.

Sign-off of the changed chip
----------------------------

``signoff run signoff/yser_fld_eco.toml -j 8`` on the ECO's layout (yser_fld-pilot-2), 48
minutes::

   SIGNOFF FAIL yser_fld_eco (not signed off): 27 passed; failed: gatesim, routing, slack,
   electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - frozen (ports, pins, pin order, outline)
     - pass, 0 changes
   * - goals
     - pass: 1,111 cells added (at most 1,600), 0 moved (at most 2,000), 2,381 nets
       rerouted (at most 3,000); 510 cells removed
   * - equiv (against the patched synthesis), rtl, bench, mutants, lvs, drc, ir (1.71%)
     - pass
   * - exceptions, sdc
     - pass, with the two-cycle path (3 multicycle exceptions in all)
   * - slack
     - setup -1.610 ns at slow on 64 endpoints into the weight stores; hold +0.055 ns, the
       shift-mode crossing repaired: open
   * - electrical, gatesim, routing
     - as the frozen chip: the clock fanout of 9 that the ECO keeps, the ``test=modes``
       miss and the ``tool:`` row
   * - record
     - the configuration's first run was not recorded

Own checks on the changed layout: utilization 52.75%, top layer, scan shift (seed
1263699048), four-state reset, clk_sample skew 0.373 ns and the macro placement pass. Flat
timing fails: its session matched no weight store with the two-cycle path's pattern, which
sign-off's sdc check matched, so it reads the single-cycle path (-10.371 ns at slow). The
strict antenna check was not run on this GDS.

Repair by resizing (yser_fld-pilot-3, trial)
--------------------------------------------

The buffering repair's new nets had no extracted load while it worked, and its estimates for
them were far lighter than their routes. A trial on a copy of yser_fld-pilot-2's routed
cones (-0.047 ns extracted) repaired by resizing alone (``repair_timing -skip_buffering
-skip_gate_cloning -skip_pin_swap -skip_buffer_removal``), which leaves every net as routed
and so keeps its extracted load:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - after the cones' route (extracted)
     - -0.047
     - +0.052
   * - after the resizing (mixed)
     - +0.156
     - +0.052 (shift -0.027 to +0.100)
   * - after its route (extracted)
     - +0.178
     - +0.101

The estimate and the routed figure now lie 22 ps apart. The fanouts over 8 that synthesis
leaves in the patched cones (58 nets of 9 and 10 loads), which the buffering repair had
mended with ``sg13g2_buf_1`` chains, are now split when the cones go in (``eco/apply.tcl``):
the group of loads nearest the driver stays on it, and each other group of at most eight
gets an ``sg13g2_buf_4`` amid its loads, before the first route.

yser_fld-pilot-4
----------------

The ECO on the closed database of this pass (yser_fld-route-25 with its timing ECO
yser_fld-eco-6), by ``make eco-gds``:

::

   registers with a new cone: 192
   register pins with a new cone: 192
   cells removed: 510
   cells added: 1094, of which 58 fanout buffers
   nets changed: 1427, of which 333 had wires

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - after the cones' route (extracted)
     - +0.059
     - +0.100
   * - pass 1, after the resizing (mixed)
     - +0.160
     - +0.100
   * - pass 1, after its route (extracted)
     - +0.159
     - +0.100
   * - pass 2 (nothing under the 0.10 ns margin), after its route (extracted)
     - +0.159
     - +0.100

Sign-off of the changed chip (yser_fld_eco-signoff-2)
-----------------------------------------------------

``signoff run signoff/yser_fld_eco.toml -j 6 --record`` on yser_fld-pilot-4's layout, 47
minutes. The run read the last pass's pending rows for setup, the clock fanout and the
record, which this layout no longer misses::

   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row yser_fld_eco:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row yser_fld_eco:slack: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row yser_fld_eco:record: remove the row
   OPEN  routing      5 of 6 items passed
   OPEN  gatesim      19 of 20 items passed
   PASS  drc          3 of 3 items passed, 2794 s
   SIGNOFF FAIL yser_fld_eco (not signed off): 27 passed; failed: slack, electrical, record; open: gatesim, routing

The three rows came out of ``signoff/pending``, and ``signoff run signoff/yser_fld_eco.toml
--only slack,electrical,record`` then passes all three. Open: the routing check's ``tool:``
row and gatesim's ``test=modes``, as in the frozen chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - yser_fld_eco-signoff-1
     - yser_fld_eco-signoff-2
   * - setup at slow, func (weight stores over two cycles)
     - -1.610 ns
     - +0.206 ns (worst now ``u_smp_fifo.u_wr_hold_sync.q`` to ``u_smp_fifo.rd_empty``)
   * - hold at fast, func and shift
     - +0.055 ns
     - +0.100 and +0.100 ns
   * - output setup at slow
     - passes
     - +1.070 ns
   * - goals: cells added, moved outside the changed units, nets rerouted
     - 1,111, 0, 2,381
     - 1,094, 6, 2,318 (at most 1,600, 2,000, 3,000)
   * - frozen ports, pins, pin order, outline
     - 0 changes
     - 0 changes
   * - static IR drop
     - 1.71%
     - 1.71% on VDD, 1.45% on VSS
   * - drc, lvs, equivalence with the patched synthesis, bench, mutants
     - pass
     - pass

Own checks on the changed layout (``make signoff-eco``'s own part), all passing: flat timing
(func setup +0.206 ns at slow, the weight stores' two-cycle path now matched by the pattern
for escaped names; hold +0.092 ns at fast), clk_sample skew 0.516 ns, utilization 52.80%,
top layer (35,994 nets), scan shift through four chains (seed 1887100560), four-state reset,
macro placement (269 macros and pads in place; a moved ``u_est_ram`` fails, as it must).

yser_fld-pilot-5 (the whole build)
----------------------------------

The whole build from a clean checkout (``runs/whole-build.rst``) applied the ECO to the
top's final database of that build, yser_fld-eco-9 (the new Walsh queue in the rake, the
sample trunks on their macro-free paths, three timing-ECO passes). The cone copy found the
same 192 register pins with a changed cone and 1,036 cells in the patched cones; 1,096 cells
went in (60 fanout buffers) and 510 out. The first route took 67 minutes, its detailed
router holding 4 to 8 Metal2 violations from the 13th to the 42nd iteration before it ended
at none; the repair's route followed. On the routed extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
   * - after the cones' route
     - -0.006
     - +0.053
   * - after the first resizing pass's route
     - +0.128
     - +0.053
   * - after the second
     - +0.130
     - +0.053

Sign-off, yser_fld_eco-signoff-3: ``SIGNOFF OPEN`` with 29 checks passed and only the frozen
chip's two open items (gatesim's ``test=modes`` and the routing ``tool:`` row); frozen items
0 changes; goals 1,096 cells added, 1 moved, 2,327 nets rerouted; setup +0.131 ns; hold
+0.053 ns in func and +0.101 ns in shift; the bench's 11 runs pass, ``colocated`` among
them. The own checks pass but flat timing, which misses by 0.043 ns at the rake's edge as
on the frozen chip (whole-build record).

Second build: on the buffered top (yser_fld-pilot-6 and -7)
-----------------------------------------------------------

The second build (whole-build record, Second build) applied the ECO twice more, each time to
the top's new final database; the cone copy found the same 192 register pins each time,
and 1,096 cells went in (60 fanout buffers) and 510 out.

.. list-table::
   :header-rows: 1

   * - Point
     - yser_fld-pilot-6, on yser_fld-eco-10 (ns)
     - yser_fld-pilot-7, on yser_fld-eco-11 (ns)
   * - first route
     - 33 minutes, two detailed-routing rounds
     - 49 minutes, two rounds; the detailed router held 32 to 14 violations from its 8th to
       its 17th iteration and ended at none on the 18th
   * - after the cones' route, setup / hold
     - -0.244 / +0.052
     - -0.106 / +0.052
   * - after the first resizing pass's route
     - +0.161 / +0.052
     - +0.064 / +0.052
   * - after the second
     - +0.161 / +0.052
     - +0.106 / +0.052

The sign-off of yser_fld-pilot-6 was stopped with the build when the diodes stage went in.

S and N on the three-burst filter (yser_fld-pilot-8 to -14)
-----------------------------------------------------------

The change now forms S from the same three-burst F as E, and N from |Dp|16 of the report and
the two before it with the same weights (specification, Three-burst pilot filter,
Storage). The stored report's S and N live in words 32 + s of ``u_est_ram``, so no register
is added, and the squarer, the accumulator ``pair``, ``noise``, ``signal`` and the RAM port
get new cones. ``make eco-changed`` leaves 14 nets unproven, all of the change. Every run
below is on the second build's tree, incremental, at 8 threads; -8 to -11 on yser_fld-eco-11's
closed database, -12 to -14 on the one with the gate diodes (yser_fld-diodes-2).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells in the cones
     - What happened
   * - yser_fld-pilot-8
     - 3,682 (3,856 added)
     - The cones' global route overflowed by 5,825 over 1.23 m of wire; the detailed router
       held 32,000 violations at 70% of its first pass. Stopped.
   * - yser_fld-pilot-9
     - 2,875
     - ``eco/cones.py`` now reads a patched net from the closed database where a frozen net
       there has the same values on random patterns. ``apply.tcl`` stopped on a reused net
       with 77 loads (FLW 969); a second level of fanout buffers now serves such nets.
   * - yser_fld-pilot-10
     - 2,578 (2,748 added)
     - N is summed in the squarer's accumulator, which removes a 26-bit three-input adder
       (633 cells to about 100). The cones' global route still overflowed by 3,497 over
       1.01 m of wire, with up to 222 new cells in a 50 um square beside the estimator.
   * - yser_fld-pilot-11
     - 2,578
     - ``apply.tcl`` spreads the new cells by a global placement of their own, every other
       cell locked (at most 131 in a 50 um square): no overflow over 0.32 m of wire.
       Stopped in its detailed route when the diodes stage changed the closed database.
   * - yser_fld-pilot-12
     - 2,578
     - First detailed route in about 6 minutes with no violation; setup +0.121 ns and hold
       +0.052 ns after the second pass. Sign-off (yser_fld_eco-signoff-6) failed equivalence and the RTL comparison on the
       weight stores of stream 8, and gatesim on symbol bytes: two value matches were false,
       agreeing on 8,192 patterns but differing on about one in 32,768 (a report step, a
       stream number and a count at once). A value match must now also hold on 2^18 further
       patterns. Equivalence also paired 8 registers of ``u_smp_buf`` wrongly, since Yosys
       renumbers unnamed registers when another unit changes; the patched netlist's unnamed
       registers now take the frozen synthesis's names (``eco/register_names.py``). The run
       had 13 bench runs against the limit of 12; the SINR and RPC cases now share one.
   * - yser_fld-pilot-13
     - 
     - Renaming by output net had swapped two named ``job`` bits and the cone check failed;
       only unnamed registers are renamed now.
   * - yser_fld-pilot-14
     - 2,587 (2,758 added, 171 fanout buffers, 9 value matches refuted)
     - 1,745 cells removed, 3,726 nets changed; the cones' first route without overflow;
       setup -0.183 ns before the repair, +0.171 ns after the second pass, hold +0.052 ns.

The cone count sets the changed chip's goals: 3,200 cells added and 4,500 nets rerouted
(they were 1,600 and 3,000 while only the weights changed).
