# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the top after detailed placement: pad ring, SRAM band with its channels and gap, rake block, est and deskew RAMs](runs/yser_fld-place.png)

**Status: not signed off.** Both levels are routed. The rake has had two whole
`signoff` runs; the top is routed with zero overflow and zero routing violations, and its
sealed, filled GDS and its whole `signoff` run are still to come. The RTL is frozen at
commit `db24205`, unchanged in this pass: from there on an RTL change needs a reason from a report, a review or a
failing test. The figures below come from the runs that the table names (records in
`runs/`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake: setup +0.028 ns in sign-off; top: +0.002 ns after repair on global routes (estimated parasitics), not yet signed off | rake-signoff-2, yser_fld-route-13 |
| Hold at fast | 50 ps uncertainty | rake: +0.037 ns in sign-off; top: repaired at the tree in both modes (shift -1.74 ns to +0.03 ns) and on global routes | rake-signoff-2, yser_fld-cts-12 |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | slow 2.81 to 3.01 ns, skew 0.19 ns; typ skew 0.37 ns; fast skew 0.49 ns (placement parasitics at the tree, an estimate) | yser_fld-cts-12 |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns | in the SDC; early sign-off of the top passes sdc, constrained, exceptions | scripts/ci.sh (top-early) |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest | rake-place-3, yser_fld floorplan |
| Square core at 53% | 53% of the final layout | 54.29% on the routed top with the rake counted by its outline (44.34% by its cells): missed, listed | `make own-utilization` on yser_fld-route-17 |
| SRAM band routability (review R1) | no overflow | zero global-route overflow in the band, the gap and everywhere, before and after repair; zero detailed-routing violations | yser_fld-route-13, -17 |
| Scan | four chains through both levels | 3757 to 3761 bits, 44 lock-up latches; the shift simulation on the final netlists passes (seed 11) | `make own-scan-shift` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD in sign-off; top: the flow's own estimate reads 4.40%, sign-off not run | rake-signoff-2, yser_fld-route-17 |
| DRC, LVS | clean | rake: drc and lvs pass; top not yet run | rake-signoff-2 |
| Seal ring and fill | at the top | scripts in place (`make gds-yser_fld`); not yet run on the routed top | |
| Mutants | 85% and 70% | top 26 of 30 and 17 of 20; rake 26 of 30 and 18 of 20 | runs/function.rst |
| Sign-off | SIGNOFF PASS at every level | rake: whole run failed only on a stale pending row, gatesim (fixed after, rerun passes) and mutants (better tests after, rerun passes); top: not run; open items in `signoff/pending` | rake-signoff-2 |

Estimates: SRAM timing comes from the kit's Liberty views at each corner; nothing here
rests on a typical-only model.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `fld_pkg.sv` sets `FINGERS` |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-true reference model and the test signal generator |
| `tests/cases/` | scenarios and the vectors generated from them |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`lib/`) and the setup, floorplan, clock and ECO files of each level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | specification, interface note, design review, integration notes |
| `runs/` | the run table and records of the runs that decided something |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, Python 3 with numpy, and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Building

    make all                        # both levels to GDS, the rake's views from its routed layout
    make gds-yser_fld               # the top's seal ring and fill
    make signoff                    # all of it, then signoff at both levels and the own checks
    make synth-rake place-rake      # the rake through global placement
    make place-yser_fld             # the top with the rake as a block
    python3 scripts/gen_design_json.py   # writes design.json and designs/rake.json from rtl/
    python3 model/gen_case.py tests/cases/workload   # regenerates a case's vectors

`build/` holds every result and is not part of the repository. `design.json` and
`designs/rake.json` are written by `scripts/gen_design_json.py`.

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench, mutants, coverage), the rake through global
placement with its constraint gate, `signoff run --early` on both levels, and the
floorplan check, and ends with a line of passed and failed steps.
