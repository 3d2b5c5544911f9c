Testbench and mutants
=====================

The self-checking testbench runs eight times under ``signoff run signoff/yser_fld.toml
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
tracking finger just below its step point) and a dropped chip in ``frame``. The second
run, 693 s::

   PASS  mutants      2 of 2 items passed, 693 s

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first draw
     - 22 of 30
     - 14 of 20
   * - with the modes and drc runs
     - 26 of 30
     - 14 of 20

Survivors that no test reaches yet, listed as weaknesses of the bench:

- 7, the symbol FIFO's storage never reset: an entry is read only after it is written and
  ``sym_data`` is 0 while ``sym_valid`` is low, so this looks equivalent (not proved).
- 19, ``decide_now`` in the MAC decoder's base sum: it shows only if a MAC transfer lands in
  the decision cycle, which the model's cases keep eight frames away from.
- 21, the core reset synchronizer's first stage never reset: the register file leaves reset
  a cycle early, which no port shows because SPI access starts 100 ns later.
- 32, the tracker deciding at report count 21 instead of 17: the decision comes a few
  cycles later; not proved equivalent.
- control 95, 99, 100, 103, 107, 110: a finger's pending-match flag never reset, the
  tracker's later step stuck, the ``first`` flag's condition inverted, DRC search
  continuing without alignment, a MAC_INDEX write decode stuck, and RESYNC on a stuck
  data bit. These were not worked on.
