# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top after this pass (yser_fld-eco-4): pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/yser_fld-final.png)

**Status: not signed off.** Both levels are routed, with GDS. The rake passes its whole
sign-off (`SIGNOFF PASS`, rake-signoff-4, run again since its bench reads the changed FIFO).
The top's whole sign-off, yser_fld-signoff-5, judged the layout that the flow of commit
`d3c984d` builds (yser_fld-route-21 with its timing ECO yser_fld-eco-4). Timing in both modes
at every corner, electrical rules, port constraints against the pin edge, static IR drop
(1.70% on VDD, 1.44% on VSS), lvs, gatesim, mutants and the rest pass. The verdict read
`SIGNOFF FAIL` because the run found four pending rows stale, now removed, and because the
rake's run predated the FIFO change, which rake-signoff-4 answers. Still open, each listed
in `signoff/pending`: the shift-mode port skew of clk_core (1.549 ns against 1.2 ns, three
registers on the core tree's late tail), one TM2.bR marker (the topmost TopMetal2 strap
4.8 um from the core ring since the straps were widened), flat timing across both levels
(-0.120 ns inside the rake), four gates over the strict antenna deck's allowance, the kit's
extra rules, and the `tool:` row for the routing check's top layer.

This pass closed most of the first pass's misses at their causes:

- the timing ECO now extracts as sign-off does (the flow's database carried 2 ohm vias
  against the LEF's 20, and sign-off scales capacitance by 1.12 and 0.88), so its figures
  equal sign-off's on the same layout; it routes only the nets that it changed, keeping the
  sample clock's trunks, and it moves slack from the capture flops to the SRAM reads by
  delaying their gated branch (`runs/yser_fld-eco.rst`);
- the FIFO word stores have no reset, which removed the recovery miss (-0.678 ns) across
  the clock domains (specification, Resets);
- the port budgets count from the clock pin, and the scan output muxes stand by their pads;
- each sample island takes clk_core in test mode from the core tree by a mux of its own
  (`runs/yser_fld-cts.rst`);
- the SRAM keep-out is in the floorplan, and the TopMetal2 straps are 10 um wide.

The RTL was frozen at commit `db24205`; its one change since, the FIFO stores' reset, has
the recovery report of yser_fld-signoff-3 as its reason. The figures below come from the
runs that the table names (records in `runs/`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake: setup +0.028 ns in sign-off; top: passes in sign-off, worst setup +0.183 ns (the ECO stage read +0.060 ns, its worst on scan_en paths that only the flow's free-scan_en constraints time); flat across both levels -0.120 ns (inside the rake, `frame_cycle` to a finger's `start_phase`; -0.061 ns at the rake's edge): missed, listed | rake-signoff-3, yser_fld-signoff-5, `make own-flat-timing` |
| Hold at fast | 50 ps uncertainty | rake: +0.037 ns; top: passes in both modes, worst +0.052 ns; flat +0.021 ns at fast, +0.044 ns in func | rake-signoff-3, yser_fld-signoff-5, `make own-flat-timing` |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 2.830 to 3.421 ns, skew 0.591 ns at slow, 0.582 ns at typical, 0.516 ns at fast: passes, with little margin | `make own-clock-sample` on yser_fld-signoff-5's parasitics |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | passes: the SDC counts from the pin edge in both modes | yser_fld-signoff-5 |
| Shift-mode port skew | 1.2 ns | 1.549 ns at slow, 1.209 ns at typical, 3 of 4,598 registers over (2.050 ns before): missed, listed | yser_fld-signoff-5 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest | rake-place-3, yser_fld floorplan |
| Square core at 53% | 53% of the final layout | 52.67% with the rake counted by its outline (43.07% by its cells), on a 2628.96 um core | `make own-utilization` on yser_fld-eco-4 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um | yser_fld-signoff-5 |
| SRAM band routability (review R1) | no overflow | zero overflow after repair; zero detailed-routing violations; E2 to E3 passes in sign-off (2.7 ns and more on the stage's extraction) | yser_fld-route-21, yser_fld-signoff-5 |
| Scan | four chains through both levels | 15,037 flops, 44 lock-up latches; the shift simulation on the final netlists of both levels passes | `make own-scan-shift` (seed 2041951911, yser_fld-eco-4), `own-scan-shift-rake` |
| Four-state reset | outputs known from reset | passes: 10 control outputs known from reset to 20 us | `make own-xprop` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD in its sign-off; top 1.70% on VDD and 1.44% on VSS, with the rake's 126 mW | rake-signoff-3, yser_fld-signoff-5 |
| DRC, LVS | clean | rake: both pass (rake-signoff-3); top: lvs passes; drc (main and density decks, extra rules left out as at a release) shows 1 TM2.bR marker, the topmost 10 um TopMetal2 strap 4.8 um from the core ring against 5.0 um; NW.b1 passes (2 markers before): listed | rake-signoff-3, yser_fld-signoff-5 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`); density judged by sign-off's drc | yser_fld-signoff-5 |
| Antennas across the rake's edge | no violation in the GDS | the strict copy of the kit's deck (`make own-antenna-strict-rake`, `-yser_fld`): the rake alone passes; the sealed top of this pass fails, 4 gates above the allowance (worst Ant.b_Metal4 247.8 against 200 at (819.6, 1412.9) um; yser_fld-eco-2's GDS passed at 218.2): listed | yser_fld-eco-4 |
| Mutants | 85% and 70% | top and rake pass both draws in their whole runs; rake 86.7% and 90.0% | yser_fld-signoff-5, rake-signoff-3 |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS, signed off again after the FIFO change (rake-signoff-4); top: not signed off, the shift port skew, one TM2.bR marker and the `tool:` row open | rake-signoff-4, yser_fld-signoff-5 |

`signoff/pending` also holds one row whose reason starts with `tool:`: sign-off's routing
check counts the top's bond pads, which are its ports and lie on TopMetal2, as nets above
Metal5. `scripts/top_layer.py` (`make own-top-layer`) stands in for that item: it reads
every wire and via of the signal and clock nets, and passes on yser_fld-eco-4.

Not run in this pass: the kit's extra rules on the final GDS (left out of the whole run, as
at a release of over 10,000 cells; listed), and a new hardening of the rake, whose port
budgets flat timing shows are still to be matched with the top's arrivals.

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
    make final-yser_fld             # the top to its final database, through the timing ECO stages eco and eco2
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
