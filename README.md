# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top after this pass (yser_fld-eco-5): pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/yser_fld-final.png)

**Status: not signed off.** Both levels are routed, with GDS. The rake passes its whole
sign-off (`SIGNOFF PASS`, rake-signoff-5), hardened again in this pass with a setup margin,
diodes at its inputs and port budgets that leave the top what its paths take. The top's
whole sign-off, yser_fld-signoff-6, judged the layout that this pass's flow builds
(yser_fld-route-24 with its timing ECO yser_fld-eco-5) and ended `SIGNOFF FAIL` with 24
checks passed. Setup in both modes, functional hold, drc (TM2.bR moved clear of the ring),
the shift-mode port skew (1.037 ns against 1.2 ns), static IR drop (1.71% on VDD, 1.45% on
VSS), lvs, mutants and the rest pass. Open, each listed in `signoff/pending`: shift-mode
hold at fast (-0.027 ns on four endpoints of the sample FIFO's pointer crossing), fanout 9
on one leaf feed of the core tree, gatesim's `test=modes` on the final netlist (the bench
expects a status bit to survive a scan shift), flat timing across both levels (-0.063 ns on
a path of the top alone, and the same hold crossing), the kit's extra rules and the
`tool:` row for the routing check's top layer.

This pass, at the causes of the last pass's misses:

- the rake repairs on sign-off's wire model with a 0.20 ns margin, its views read
  parasitics extracted as sign-off extracts them, and the combiner's serving-sector inputs
  get 70% of the period at the top (flat timing at the rake's edge -0.061 to +0.067 ns,
  inside the rake -0.120 ns to no miss; `runs/rake-signoff.rst`);
- late leaves of the core tree give their registers to leaves near the target (shift port
  skew 1.549 to 1.037 ns; `runs/yser_fld-cts.rst`);
- the TopMetal2 straps start 0.6 um lower (TM2.bR) and the gap's Metal2 region covers whole
  gcells (`runs/yser_fld-floorplan.rst`);
- a diode beside each rake input inside the rake and beside each SRAM clock pin, for the
  strict antenna deck;
- the first global route may end over capacity in the channel under the rake, and the
  repair's routes decide (0 overflow after it; `runs/yser_fld-route.rst`).

The RTL was frozen at commit `db24205`; its one change since, the FIFO stores' reset, has
the recovery report of yser_fld-signoff-3 as its reason. The figures below come from the
runs that the table names (records in `runs/`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake: setup +0.410 ns in sign-off; top: passes in sign-off, worst setup +0.096 ns (the ECO stage read +0.096 ns); flat across both levels -0.063 ns on a path of the top alone (`u_smp_fifo.rd_empty` to `u_smp_buf.write_word[4]`, which sign-off reads at +0.096 ns); the rake's edge +0.067 ns: missed, listed | rake-signoff-5, yser_fld-signoff-6, `make own-flat-timing` |
| Hold at fast | 50 ps uncertainty | rake: +0.030 ns; top: func +0.055 ns, shift -0.027 ns on four endpoints of the sample FIFO's pointer crossing (flat -0.059 ns): missed, listed | rake-signoff-5, yser_fld-signoff-6, `make own-flat-timing` |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 2.804 to 3.177 ns, skew 0.373 ns at slow, 0.379 ns at typical, 0.331 ns at fast: passes | `make own-clock-sample` on yser_fld-signoff-6's parasitics |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | passes in both modes (output setup +1.281 ns at slow); per pad in `doc/pad_list.rst` (generated from yser_fld-signoff-5) | yser_fld-signoff-6 |
| Shift-mode port skew | 1.2 ns | 1.037 ns at slow, 0.836 ns at typical, 0.682 ns at fast: passes (1.549 ns before) | yser_fld-signoff-6 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest | rake-place-3, yser_fld floorplan |
| Square core at 53% | 53% of the final layout | 52.65% with the rake counted by its outline (43.03% by its cells), on a 2628.96 um core | `make own-utilization` on yser_fld-eco-5 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um | yser_fld-signoff-6 |
| SRAM band routability (review R1) | no overflow | first route 25 cells over in the channel under the rake, 0 after the repair; zero detailed-routing violations; E2 to E3 passes in sign-off | yser_fld-route-24, yser_fld-signoff-6 |
| Scan | four chains through both levels | 15,037 flops, 44 lock-up latches; the shift simulation on the final netlists of both levels passes | `make own-scan-shift` (seed 906984090, yser_fld-eco-5), `own-scan-shift-rake` (seed 561012365) |
| Four-state reset | outputs known from reset | passes: 10 control outputs known from reset to 20 us | `make own-xprop` on this pass's synthesized top and the rake of rake-final-5 |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.16% on VDD in its sign-off; top 1.71% on VDD and 1.45% on VSS, with the rake's 127 mW | rake-signoff-5, yser_fld-signoff-6 |
| DRC, LVS | clean | rake: both pass, the kit's extra rules included (rake-signoff-5); top: both pass, main and density decks (the extra rules are left out as at a release; their own run on yser_fld-eco-4's GDS counted no extra-rule marker, listed) | rake-signoff-5, yser_fld-signoff-6, yser_fld-extra-1 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`); density judged by sign-off's drc, which passes | yser_fld-signoff-6 |
| Antennas across the rake's edge | no violation in the GDS | the strict copy of the kit's deck (`make own-antenna-strict-rake`, `-yser_fld`): the rake alone passes; the sealed top fails on one gate in the SRAM band, Ant.b_Metal4 222.9 against 200 and the check's allowance of 220 (4 gates up to 247.8 before, at the rake's south edge and the deskew SRAM's clock pin, which now have diodes): listed | rake-final-5, yser_fld-eco-5 |
| Mutants | 85% and 70% | top 90.0% and 85.0%; rake 86.7% and 90.0% | yser_fld-signoff-6, rake-signoff-5 |
| Pilot-filter ECO | the changed chip signs off at the frozen limits, die, pads, pins and macros kept | not signed off: frozen items, goals, bench, equiv, drc and lvs pass; setup -1.610 ns into the weight stores: open | yser_fld_eco-signoff-1, `runs/yser_fld-pilot-eco.rst` |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS (rake-signoff-5); top: not signed off, shift hold, one clock fanout, gatesim's modes test and the `tool:` row open | rake-signoff-5, yser_fld-signoff-6 |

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
| `tests/cases/` | scenarios and the vectors generated from them (`eco_*` for the ECO) |
| `eco/` | the pilot-filter ECO: patches, cone copy and its layout steps |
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
    make eco-sim                    # the pilot-filter ECO's bench on the patched RTL, model and testbench
    make eco-gds                    # the ECO on the closed database: cones, routing, timing repair, seal and fill
    make signoff-eco                # signoff on signoff/yser_fld_eco.toml and the own checks on the changed chip
    make handoff handoff-eco        # the hand-off views of the frozen and the changed chip under build/
    make pad-list PAD_LIST_RUN=...  # doc/pad_list.rst from a database and its sign-off parasitics
    signoff run signoff/yser_fld_extra.toml --only drc   # the kit's extra rules on the top, with patience 8
    python3 scripts/gen_design_json.py   # writes design.json, designs/rake.json and designs/yser_fld_eco.json
    python3 model/gen_case.py tests/cases/workload   # regenerates a case's vectors

`build/` holds every result and is not part of the repository. `design.json`,
`designs/rake.json` and `designs/yser_fld_eco.json` are written by
`scripts/gen_design_json.py`.

## Pilot-filter ECO

The late change (specification, Three-burst pilot filter) lives in `eco/`: the RTL, model
and testbench changes as patches that make applies to copies under `build/eco`, the
generated cases in `tests/cases/eco_*`, and the steps on the closed database
(`eco/layout.mk`). `make eco-changed` proves with Yosys that the patch changes only the
weight stores' next state; `eco/cones.py` takes the patched synthesis's cones of those
registers, reuses nets of the closed database whose cones are equal, and `eco/apply.tcl`
puts the cones in with every other cell fixed. The changed chip has its own sign-off
configuration, `signoff/yser_fld_eco.toml`, with the frozen limits and a `[frozen]` table;
`scripts/macro_frozen.tcl` holds the macros and pads in place.

On the closed database of yser_fld-eco-5 the ECO replaced the cones of the 192 weight-store
registers (1,036 cells added, 510 removed) and kept all 269 macros and pads in place. Its
functional constraints time the adder tree into the weight stores over two cycles
(`eco/yser_fld_func.sdc`), since the operands hold from step 4 to step 5, which the patched
RTL checks in every simulation. The ECO is not closed: after two repair passes its flow
reads -1.610 ns on those paths, because each repair judged the nets it changed on an
estimate far lighter than their route (`runs/yser_fld-pilot-eco.rst`). Its sign-off,
yser_fld_eco-signoff-1, ended `SIGNOFF FAIL` with 27 checks passed: frozen ports, pins and
outline, its goals (1,111 cells added, none moved, 2,381 nets rerouted), equivalence with
the patched synthesis, the bench (10 of 10 runs, 96 core cycles a chip), drc and lvs pass;
setup (-1.610 ns) and the frozen chip's clock fanout, `test=modes` and `tool:` rows are
open. Hand-off views and release 1.0 wait for a signed-off chip.

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench, mutants, coverage), the rake through global
placement with its constraint gate, `signoff run --early` on both levels, and the
floorplan check, and ends with a line of passed and failed steps.
