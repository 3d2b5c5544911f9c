Rake: first whole sign-off run
==============================

``signoff run signoff/rake.toml -j 4`` on the routed rake of rake-final-4 (RTL of commit
``db24205``, ``FINGERS`` = 6). The run was stopped after 72 minutes, before mutants,
levels, goals and the rest had printed, so it gives no verdict. What it printed::

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: ... ds_finger[3], pil_stream[4]
           fail unread_input: ... cfg_wdata[10], cfg_wdata[11], ...
   PASS  equiv        5 of 5 items passed
   PASS  bench        4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          9 of 9 items passed, 1407 s
   PASS  routing      6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed      (VDD 0.19%, against a 1% share)
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed2, seed3: BENCH FAIL workload:
           spi_miso 1 outside the data phase (bit 31 of a write of 04) (at 1.200 us)
   PASS  rtl          5 of 5 items passed
   PASS  drc          3 of 3 items passed

Structure. With six fingers the top bit of the finger fields of ``ds_finger`` and
``pil_stream`` is always 0, and the finger registers use at most 10 bits of the 16-bit
register bus. Both are by design; ``[[allow]]`` entries with these reasons were added to
``signoff/rake.toml`` after the run.

Gatesim. From two of the random start states the SPI shifter of the top (simulated as RTL
around the rake's netlist) shifted its random content out on ``spi_miso`` during the first
write. The bench held ``rst_n`` low from time 0, so the asynchronous reset never saw an
edge, and ``spi_sck`` does not run during reset, so those registers never took their reset
value in the event-driven simulation. The silicon reset is a level. The bench now starts
with ``rst_n`` high and drops it 1 ns later; the bench passes with the change (13 of 13),
and gatesim has not been rerun.

Not run or not finished: mutants and gatesim at this level after the fix, levels, goals,
faults and record. Both are listed in ``signoff/pending``.

Rake: second whole sign-off run (rake-signoff-2)
=================================================

``signoff run signoff/rake.toml -j 4 --record`` on the same routed rake, with the
structure allowances in and the bench dropping ``rst_n`` after time 0. It ran to its
verdict in 75 minutes::

   SIGNOFF FAIL rake (not signed off): 24 passed; failed: structure; open: mutants, gatesim
   FAIL  structure    7 of 8 items passed
           fail pending/*: nothing fails under the pending row rake:structure: remove the row
   OPEN  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed2, seed3: BENCH FAIL workload:
           spi_miso 1 outside the data phase (bit 31 of a write of 04) (at 1.201 us)
   OPEN  mutants      1 of 2 items passed
           fail all: 70 %, 21 of 30 caught (1 others proved equivalent)

Every other check passed: lvs, drc, routing, antenna, placement, grid, ir, power,
parasitics, electrical, corners, slack (setup +0.028 ns, hold +0.037 ns), clocks,
constrained, exceptions, sdc, crossings, equiv, rtl, coverage, bench and size. Levels,
goals, faults and record had nothing to judge at this level.

Structure now passes; only its stale pending row failed, and the row is gone.

Gatesim still failed from the same two start states. Dropping ``rst_n`` after time 0 was
not enough: the SPI frame reset is ``rst_n`` and not ``spi_cs_n``, and the bench held
``spi_cs_n`` high from time 0, so that reset was already low when ``rst_n`` fell and never
saw an edge. The bench now holds ``spi_cs_n`` low until 1 ns after ``rst_n`` falls. With
that change ``signoff run signoff/rake.toml --only gatesim`` passes (3 of 3 items, 418 s),
and the top's bench still passes 13 of 13 with ``FIGURE chip_cycles 96.00``.

Mutants. The all draw caught 21 of 30 (bar 85%); the control draw passes. The nine
survivors are in ``rake_sched`` (slot offset constant, report routing of ``pil_hslot`` and
``pil_first``), ``finger`` (return flags, commit conditions, ``next_number``) and
``walsh16`` (``hslot``, queue reset). They stay listed in ``signoff/pending`` until the
bench catches them.

rake-signoff-3: SIGNOFF PASS
----------------------------

The rake was built again from an empty build folder (``make abstract-rake``, 50 minutes
at 8 threads, the same commit's RTL and flow files as rake-signoff-2) and the whole run
made at 6 threads beside the top's flow::

   signoff run signoff/rake.toml -j 6 --record
   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

It took 35 minutes; drc was the last check to end (2110 s). Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow, func
     - +0.028 ns
   * - hold slack, fast, func
     - +0.037 ns
   * - clock latency and skew, slow
     - 1.737 ns and 0.169 ns
   * - clock slew
     - 51.8 ps
   * - power (workload, typical)
     - 126.3 mW, of which clock 55.2 mW
   * - static drop on VDD
     - 0.19% (2.28 mV)
   * - mutants, all and control draws
     - 86.7% and 90.0%
   * - line and branch coverage
     - 99.56% and 98.23%
   * - cells over the core
     - 61.6%, 43,386 placed cells

The gatesim fix (``spi_cs_n`` held low until after ``rst_n`` falls) and the bench's
sharper SPI, strobe and tracking checks, both made after rake-signoff-2, hold here in a
whole run.

Signed off again after the FIFO change (rake-signoff-4)
-------------------------------------------------------

The top's ``levels`` check refused rake-signoff-3 once ``rtl/async_fifo.sv`` changed (the
FIFO word stores lost their reset), since the rake's bench reads the whole RTL. The rake's
layout is unchanged. ``signoff run signoff/rake.toml -j 6`` ended ``SIGNOFF PASS`` (28 passed,
30 minutes), with the same figures: setup +0.028 ns, hold +0.037 ns, 126.31 mW.

Hardened again for flat timing and the top's antennas (rake-final-5, rake-signoff-5)
-------------------------------------------------------------------------------------

Flat timing of yser_fld-signoff-5 read -0.120 ns inside the rake (``frame_cycle[1]`` to
``g_finger[2].u_finger/start_phase[1]``), where the rake's own sign-off had +0.028 ns, and
-0.061 ns from ``ds_sector[2]`` through the combiner's serving-sector match to
``u_combiner.in_i1[5]``. A per-port report in the same flat session (worst setup slack through
each group of rake pins) put every other group above +0.5 ns; ``ds_sector``, ``ds_mac`` and
``ds_code`` were the tight ones, and the top's part of their paths took 6.6 ns of the 8.477 ns
period against the 4.24 ns that the rake's budget left it. The strict antenna deck on the
same top found a Metal4 ratio of 247.8 at a gate 10 um inside the rake's south edge, on a net
that the top drives.

Changes, all in the rake's flow and constraints:

- the repair after the tree and on global routes estimates wires with ``flow/lib/rc.tcl``
  (the LEF's via resistances and sign-off's 1.12 capacitance scaling at slow) and keeps a
  setup margin of 0.20 ns;
- ``ds_sector``, ``ds_mac`` and ``ds_code`` leave 70% of the period to the top (50% before),
  and every output is sized for 60 fF (15 fF before; ``ds_sector[2]`` drives 80 fF at the top);
- a diode beside each of the 116 data inputs, inside the block (``FLW-0950``);
- the timing views read parasitics extracted as sign-off extracts them, one corner a session
  (``flow/lib/extract.tcl`` in ``flow/lib/abstract.tcl``); the flow's own SPEF had given
  ``ds_sector[2]`` a clock-to-output 0.11 ns shorter than flat timing read.

::

   signoff run signoff/rake.toml -j 4 --record
   SIGNOFF PASS rake: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rake-signoff-4
     - rake-signoff-5
   * - setup slack, slow, func
     - +0.028 ns
     - +0.410 ns
   * - hold slack, fast, func
     - +0.037 ns
     - +0.030 ns
   * - flow's setup after the tree (rc.tcl estimates)
     - not recorded
     - +0.270 ns
   * - cell area
     - 1,029,430 um2
     - 1,027,959 um2
   * - utilization of the core
     - 61.6%
     - 61.5%
   * - clock latency and skew, slow
     - 1.737 and 0.169 ns
     - 1.745 and 0.182 ns
   * - power (workload, typical)
     - 126.3 mW
     - 127.4 mW
   * - static drop on VDD
     - 0.19%
     - 0.16% (1.97 mV)
   * - mutants, all and control draws
     - 86.7% and 90.0%
     - 86.7% and 90.0%

Detailed routing ended with no violation and no antenna violation.

