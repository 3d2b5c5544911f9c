# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top of this pass (yser_fld-eco-6): pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/yser_fld-final.png)

**Status: not signed off.** This pass found a functional fault in the rake: six fingers on
one delay, as on co-located sectors, overflowed a finger's two-entry Walsh chip queue and
lost chips. The queue now holds four chips, and the new bench run `colocated` fails on the
old queue and passes on the new one (`runs/function.rst`, Co-located fingers; review
finding P1). The change reaches every layout, so everything is being built again from a
clean checkout with an empty `build/` (`make -j4 signoff SIGNOFF_RECORD=1`,
`runs/whole-build.rst`). At this landing that build has:

- the rake signed off, `SIGNOFF PASS` with its recorded figures renewed (rake-signoff-6):
  setup +0.438 ns, hold +0.030 ns, IR 0.19%, 474 more registers, 65.2% of its core;
- the top routed with no overflow and no routing violation (yser_fld-route-26), and its
  timing ECO at +0.128 ns setup and +0.050 ns hold on the flow's extraction
  (yser_fld-eco-7); the top's utilization (52.69%) and top layer pass;
- the top's sign-off, the pilot-filter ECO on the new database, the changed chip's
  sign-off and the own checks that read them still running.

The top's and the changed chip's figures in the table below therefore come from the last
layout of the RTL before the queue change, yser_fld-signoff-7 (on yser_fld-route-25 and its
timing ECO yser_fld-eco-6) and yser_fld_eco-signoff-2, and are superseded once the build
ends. On that layout both passed setup, hold, port budgets, clocks, electrical limits, IR
drop, DRC, LVS, mutants and the rest, with two items open in `signoff/pending`: the routing
check's top layer, a `tool:` row (the check counts the 36 signal bond pads, the top's
ports, as wiring above Metal5; `make own-top-layer` stands in and passes), and gatesim's
`test=modes` on the final netlist, a listed miss of the testbench, which expects a status
bit to survive a scan shift.

The RTL was frozen at commit `db24205`. It has changed twice since, each time for a
reason from a run: the FIFO stores' reset (the recovery report of yser_fld-signoff-3) and
the Walsh chip queue (the failing bench run `colocated`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake +0.438 ns (rake-signoff-6, new queue); top +0.111 ns (`u_rake/ds_sector[2]` to `u_combiner.in_hslot[1]`; the timing ECO read +0.111 ns); flat across both levels +0.053 ns; changed chip +0.206 ns, the weight stores timed over two cycles | rake-signoff-6, yser_fld-signoff-7, `make own-flat-timing`, yser_fld_eco-signoff-2 |
| Hold at fast | 50 ps uncertainty | rake +0.030 ns (rake-signoff-6); top +0.100 ns in func and shift; flat +0.092 ns; changed chip +0.100 ns | rake-signoff-6, yser_fld-signoff-7, yser_fld_eco-signoff-2 |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 2.794 to 3.309 ns, skew 0.516 ns at slow, 0.545 ns at typical, 0.498 ns at fast: passes | `make own-clock-sample` on yser_fld-signoff-7's parasitics |
| Clock slew | the Liberty limits (the SDCs set no clock-path limit) | worst clock pin 66.2 ps against 150 ps in sign-off's clock check: passes | yser_fld-signoff-7 |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | passes in both modes (output setup +1.070 ns at slow); per pad in `doc/pad_list.rst` (generated from yser_fld_eco-signoff-2) | yser_fld-signoff-7, yser_fld_eco-signoff-2 |
| Shift-mode port skew | 1.2 ns | 0.996 ns at slow, 0.796 ns at typical, 0.661 ns at fast: passes | yser_fld-signoff-7 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip, frozen and changed chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest; the rake has 37,069 with the four-chip queue | rake-place-3, yser_fld floorplan |
| Square core at 53% | 53% of the final layout | 52.71% with the rake counted by its outline (43.08% by its cells), on a 2628.96 um core; changed chip 52.80% | `make own-utilization` on yser_fld-eco-6 and yser_fld-pilot-4 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um | yser_fld-signoff-7 |
| SRAM band routability (review R1) | no overflow | first route 38 cells over, 0 after the repair; zero detailed-routing violations; E2 to E3 passes in sign-off | yser_fld-route-25, yser_fld-signoff-7 |
| Scan | four chains through both levels | 15,037 flops, 44 lock-up latches; the shift simulation on the final netlists passes on both layouts | `make own-scan-shift` (seeds 1286370619 and 1887100560), `own-scan-shift-rake` (seed 561012365) |
| Four-state reset | outputs known from reset | passes: 10 control outputs known from reset to 20 us, frozen and changed chip | `make own-xprop` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD in its sign-off (rake-signoff-6); top 1.71% on VDD and 1.45% on VSS, with the rake's 127 mW | rake-signoff-5, yser_fld-signoff-7 |
| DRC, LVS | clean | rake: both pass, the kit's extra rules included (rake-signoff-6); top and changed chip: both pass, main and density decks (the extra rules are left out as at a release; their own run on this pass's GDS passes, 3 of 3 items; the deck's 362 minimum-area markers inside the rake's outline come from its black-box view, which drops the rake's via cells: in the whole GDS every marked shape is at or above the minimum, scripts/marker_areas.py) | rake-signoff-5, yser_fld-signoff-7, yser_fld_eco-signoff-2, yser_fld-extra-2 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`, `make eco-gds`); density judged by sign-off's drc, which passes | yser_fld-signoff-7 |
| Antennas across the rake's edge | no violation in the GDS | sign-off's antenna check passes; the strict copy of the kit's deck (`make own-antenna-strict-rake`, `-yser_fld`): the rake alone passes; the sealed top and the changed chip pass, 4 gates within the allowance of 220 on each, worst Ant.b_Metal4 203.0 against 200 (222.9 above it on the last pass's layout); the repair's last two nets got diodes beside their gates | rake-final-5, yser_fld-eco-6, yser_fld-pilot-4 |
| Mutants | 85% and 70% | top 90.0% and 85.0%; rake 86.7% and 90.0% | yser_fld-signoff-7, rake-signoff-6 |
| Pilot-filter ECO | the changed chip signs off at the frozen limits, die, pads, pins and macros kept | not signed off, with the same two items open as the frozen chip; frozen items pass (0 changes), goals pass (1,094 cells added, 6 moved, 2,318 nets rerouted), setup +0.206 ns, hold +0.100 ns, bench 10 of 10 at 96 core cycles a chip, equivalence, drc and lvs pass; own checks pass | yser_fld_eco-signoff-2, `runs/yser_fld-pilot-eco.rst` |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS (rake-signoff-6, the whole build); top and changed chip: not signed off, gatesim's modes test and the `tool:` row open on the last layout, the whole build's runs still running | rake-signoff-6, yser_fld-signoff-7, yser_fld_eco-signoff-2 |

`signoff/pending` holds, for each configuration of the top, one row whose reason starts with
`tool:`: sign-off's routing check counts the top's bond pads, which are its ports and lie on
TopMetal2, as nets above Metal5. `scripts/top_layer.py` (`make own-top-layer`) stands in for
that item: it reads every wire and via of the signal and clock nets, and passes on both
layouts (35,410 and 35,994 nets).

Release 1.0 is not made: `signoff run --release` allows nothing open, and gatesim's
`test=modes` miss stays open on both chips.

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
    make -j4 signoff SIGNOFF_JOBS=6 # all of it: both levels, the ECO, signoff on each and every own
                                    # check, independent steps side by side; logs in build/signoff_steps;
                                    # SIGNOFF_RECORD=1 renews runs/signoff.csv after a change
    make synth-rake place-rake      # the rake through global placement
    make place-yser_fld             # the top with the rake as a block
    make eco-sim                    # the pilot-filter ECO's bench on the patched RTL, model and testbench
    make eco-gds                    # the ECO on the closed database: cones, routing, timing repair, seal and fill
    make signoff-eco                # signoff on signoff/yser_fld_eco.toml and the own checks on the changed chip
    make signoff-levels signoff-own # signoff on both levels; the own checks of the frozen chip
    make handoff handoff-eco        # the hand-off views of the frozen and the changed chip under build/
    make pad-list-eco PAD_LIST_RUN=...  # doc/pad_list.rst from the changed chip and its sign-off parasitics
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

On the closed database of this pass (yser_fld-eco-6) the ECO replaced the cones of the 192
weight-store registers (1,094 cells added, 58 of them fanout buffers, 510 removed) and kept
all 269 macros and pads in place (yser_fld-pilot-4). Its functional constraints time the
adder tree into the weight stores over two cycles (`eco/yser_fld_func.sdc`), since the
operands hold from step 4 to step 5, which the patched RTL checks in every simulation. Its
repair only resizes cells on the routed extraction, so that the nets keep their extracted
loads: +0.059 ns after the cones' route, +0.159 ns after one pass (the last pass's
buffering repair had ended at -1.610 ns). Its sign-off, yser_fld_eco-signoff-2, passes
frozen ports, pins, pin order and outline, its goals (1,094 cells added, 6 moved, 2,318
nets rerouted), setup (+0.206 ns), hold, equivalence with the patched synthesis, the bench
(10 of 10 runs, 96 core cycles a chip), drc and lvs; open are the frozen chip's
`test=modes` miss and the routing `tool:` row (`runs/yser_fld-pilot-eco.rst`).

`make handoff-eco` collects the changed chip's views under `build/handoff_eco/`: sealed,
filled GDS, the final netlist, LEF, Liberty at slow, typical and fast, SPEF at each corner,
SDC by mode (the functional one written out with the frozen constraints in place), the pad
list, and the rake's views. `doc/pad_list.rst` comes from yser_fld_eco-signoff-2. Release
1.0 waits for a signed-off chip.

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench, mutants, coverage), the rake through global
placement with its constraint gate, `signoff run --early` on both levels, and the
floorplan check, and ends with a line of passed and failed steps.
