# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top of the release 1.1 build (yser_fld-diodes-3): pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/yser_fld-final.png)

**Status: release 1.0 (commit `b324612`) is the last release, with the rake signed off and
both chips `SIGNOFF OPEN`. The release build of release 1.1, one `make signoff` from an empty
`build/` at commit `8a653ff`, is running (`runs/release-1.1-build.rst`): the rake has ended
`SIGNOFF PASS`, and both chips `SIGNOFF OPEN` with only the routing `tool:` row open.**

## Toward release 1.1

Changes since release 1.0:

- The bench's `modes` run checks what the interface note's Test mode section states. Its
  old form expected a status bit to survive a scan shift, which no scan-inserted netlist can
  give (design review P2); both chips' gatesim pending rows are gone.
- The changed chip forms S and N from the three-burst filter as well as E (design review
  E3), with the stored report's S and N in spare words of `u_est_ram`, so it adds no
  register and serves 6 to 8 fingers (E4). Bench cases `eco_sinr` and `eco_rpc` (one run,
  `filter`) turn the DRC and an RPC bit between the filters (E1, E3), and `make eco-sim-bad`
  fails the frozen RTL on exactly those kinds of mismatch.
- The ECO's cone copy reads nets of the closed database whose function it confirms on
  2^18 random patterns, spreads the new cells by a global placement of their own, and gives
  the patched netlist's unnamed registers the frozen names; sign-off's frozen placement item
  now judges the changed chip, with the removed and the resized-and-moved cells excepted
  (`eco/frozen_except.tcl`).
- The strict antenna check holds every gate to the deck's limit, and the top's diodes stage
  protects every gate pin above 150 in an estimate of that deck
  (`flow/yser_fld/gate_antennas.py`).
- A testbench of the time base alone covers the strobe at system chip 32767 (review R5).
- `make signoff` runs the kit's extra DRC rules on both chips, prints each sign-off run's
  verdict line and fails unless every chip ends `SIGNOFF PASS`; FLW 983 reports the overflow
  of the route that it names.
- The second design review of the change (E4 to E8) is in the design review.

These were checked on a copy of the second build's tree, taken on incrementally at the
changes' commits, not from an empty `build/` (`runs/release-1.1-checks.rst`):

| Check | Outcome | Run |
| --- | --- | --- |
| rake | `SIGNOFF PASS`, 28 passed | rake-signoff-11 |
| top | `SIGNOFF OPEN`, 30 passed; open only the routing `tool:` row; setup +0.096 ns, hold +0.052 ns (func) and +0.101 ns (shift), IR 1.78%, shift port skew 0.861 ns, gatesim 18 of 18 | yser_fld-signoff-15 |
| top, own checks | all pass: flat timing +0.096 / +0.052 ns, clk_sample 3.023 to 3.497 ns (skew 0.474 ns), utilization 52.73%, top layer, scan shift, four-state reset, strict antennas with nothing at a limit of the deck, time base at the wrap | yser_fld-own-15 |
| top, the kit's extra rules | `drc` passes, 3 of 3 | yser_fld-extra-4 |
| changed chip | equivalence, RTL comparison, setup +0.171 ns, hold +0.052 ns, lvs and drc pass; bench 17 of 17 and gatesim 24 of 24 on the refreshed testbench; frozen placement 6 of 6 with the generated except list; 2,758 cells added, 5,865 nets rerouted; the first whole run read a stale testbench and except list (`runs/release-1.1-checks.rst`) | yser_fld_eco-signoff-7, -8, -9 |
| changed chip, own checks | flat timing +0.171 / +0.052 ns, clk_sample, utilization 52.89%, top layer, scan shift, four-state reset, macro placement and the strict antennas (nothing at a limit of the deck) pass | yser_fld_eco-own-7 |
| changed chip, the kit's extra rules | `drc` passes, 3 of 3 | yser_fld_eco-extra-2 |

## Release 1.0

Everything was built from a clean checkout with an empty `build/` (`make -j4 signoff NUM_CORES=8
SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`, `runs/whole-build.rst`), and taken on by the same command
after each fix that a run showed, with every stage whose inputs' content was unchanged
kept. Each fix was made at its cause:

- The sample clock's trunks ran across the rake, which the router cannot cross, and were
  taken round in 4.4 and 5.2 mm (yser_fld-signoff-8: trunk slew 2.848 ns, clk_sample port
  skew 1.064 ns). They now take the shortest path that crosses no macro (yser_fld-cts-17).
- The second timing-ECO pass left one net of the SRAM band's OR tree at 2.664 ns of slew;
  a third pass mends it (yser_fld-eco-9).
- Flat timing missed by 0.035 ns at the rake's `ds_sector[0]`: the rake's view times its
  pin into 0.522 pF of top wiring more kindly than the flat netlist does. A buffer of the
  top's own now takes each rake output whose loads lie more than 100 um from the pin (115
  of 188), and flat timing reads +0.114 ns (yser_fld-eco-10; `runs/yser_fld-eco.rst`,
  Buffers at the rake's outputs).
- The strict antenna deck found a gate on a rake output at ratio 402, and then two of the
  new buffers at 387.9 and 370.5: the Metal4 that counts lies at the rake's pin. A diode
  now stands at each buffered pin, in a band of the rake's halo (yser_fld-eco-11).

Every figure below for the rake and the top comes from the build's last start, at commit
`a03a9f0`:

- rake: `SIGNOFF PASS` (rake-signoff-10), and `signoff run --release` passes too
  (rake-release-1, on the same layout);
- top: `SIGNOFF OPEN` (yser_fld-signoff-13), 28 checks passed; open are only the two items
  of `signoff/pending`: gatesim's `test=modes`, a listed miss of the testbench, which
  expects a status bit to survive a scan shift, and the routing check's top layer, a
  `tool:` row. `signoff run --release`, which takes no pending row, fails on exactly those
  two (yser_fld-release-1, on yser_fld-eco-10, the layout before the diodes);
- the own checks on the top all pass: flat timing across both levels (+0.114 ns setup at
  slow, +0.052 ns hold at fast), the sample clock, utilization, the top layer, scan shift,
  four-state reset, and the strict antenna deck (no gate above the allowance; 18 within it,
  worst ratio 202.3).

The changed chip (the pilot-filter ECO on the top's final database, yser_fld-pilot-7) comes
from the same start: `SIGNOFF OPEN` (yser_fld_eco-signoff-5), 29 checks passed, with the
same two open items as the frozen chip; its frozen items (ports, pins, pin order, outline)
and its goals pass (1,096 cells added, 0 moved, 2,376 nets rerouted). Its own checks pass:
flat timing (+0.106 ns), the sample clock, utilization (52.80%), the top layer, scan shift,
four-state reset, the macro check (269 macros and pads in place) and the strict antenna deck
(none above the allowance, 18 within it, worst 202.3).

The RTL was frozen at commit `db24205`. It has changed twice since, each time for a
reason from a run: the FIFO stores' reset (the recovery report of yser_fld-signoff-3) and
the Walsh chip queue (the failing bench run `colocated`).

### Targets and results of release 1.0

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake +0.438 ns; top +0.114 ns (`u_time_base.frame_cycle[0]` to `u_smp_buf.write_word[40]`); flat across both levels +0.114 ns, +0.213 ns at the rake's edge (-0.035 ns before the buffers at the rake's outputs); changed chip +0.106 ns (flat +0.106 ns), the weight stores timed over two cycles | rake-signoff-10, yser_fld-signoff-13, `make own-flat-timing` on yser_fld-signoff-13, yser_fld_eco-signoff-5 |
| Hold at fast | 50 ps uncertainty | rake +0.030 ns; top +0.052 ns in func, +0.101 ns in shift; flat +0.052 ns; changed chip +0.052 ns in func, +0.101 ns in shift | rake-signoff-10, yser_fld-signoff-13, yser_fld_eco-signoff-5 |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 2.977 to 3.441 ns, skew 0.464 ns at slow, 0.251 ns at typical, 0.167 ns at fast: passes | `make own-clock-sample` on yser_fld-signoff-13's parasitics |
| Clock slew | the Liberty limits (the SDCs set no clock-path limit) | worst clock pin 61.2 ps in sign-off's clock check; no pin over its slew limit: passes | yser_fld-signoff-13 |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | passes in both modes (output setup +0.814 ns at slow, clk_sample port skew 0.263 ns against 0.763); per pad in `doc/pad_list.rst` (now generated from the release 1.1 build, yser_fld_eco-signoff-10) | yser_fld-signoff-13, yser_fld_eco-signoff-5 |
| Shift-mode port skew | 1.2 ns | 0.863 ns at slow, 0.688 ns at typical, 0.571 ns at fast: passes | yser_fld-signoff-13 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip, frozen and changed chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest; the rake has 36,893 logic cells with the four-chip queue | rake-place-3, yser_fld floorplan, rake-signoff-10 |
| Square core at 53% | 53% of the final layout | 52.71% with the rake counted by its outline (43.97% by its cells), on a 2628.96 um core; changed chip 52.80% | `make own-utilization` on yser_fld-eco-11 and yser_fld-pilot-7 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um | yser_fld-signoff-13 |
| SRAM band routability (review R1) | no overflow | first route 40 cells over, 0 after the repair; zero detailed-routing violations; E2 to E3 passes in sign-off | yser_fld-route-27, yser_fld-signoff-13 |
| Scan | four chains through both levels | 15,511 flops, 44 lock-up latches; the shift simulation on the final netlists passes | `make own-scan-shift` (seed 53963973), `own-scan-shift-rake` (seed 759471040) |
| Four-state reset | outputs known from reset | passes: 10 control outputs known from reset to 20 us, frozen and changed chip | `make own-xprop` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD; top 1.78% on VDD and 1.51% on VSS, with the rake's 133 mW | rake-signoff-10, yser_fld-signoff-13 |
| DRC, LVS | clean | rake: both pass, the kit's extra rules included; top: both pass, main and density decks (the extra rules are left out as at a release; their own run on the last pass's GDS passed, 3 of 3 items; its 362 minimum-area markers inside the rake's outline come from the deck's black-box view, `scripts/marker_areas.py`) | rake-signoff-10, yser_fld-signoff-13, yser_fld-extra-2 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`, `make eco-gds`); density judged by sign-off's drc, which passes | yser_fld-signoff-13 |
| Antennas across the rake's edge | no violation in the GDS | sign-off's antenna check passes; the strict copy of the kit's deck: the rake alone passes; the sealed top passes, no gate above the allowance of 220 and 18 within it (worst 202.3 on Metal3); it had failed at ratio 402 on the whole build's first layout (yser_fld-eco-9) and at 387.9 on the buffered one (yser_fld-eco-10) | rake-signoff-10, `make own-antenna-strict-rake`, `-yser_fld` on yser_fld-eco-11 |
| Mutants | 85% and 70% | top 90.0% and 85.0%; rake 86.7% and 90.0% | yser_fld-signoff-13, rake-signoff-10 |
| Pilot-filter ECO | the changed chip signs off at the frozen limits, die, pads, pins and macros kept | `SIGNOFF OPEN`, with the same two items open as the frozen chip; frozen items pass (0 changes), goals pass (1,096 cells added, 0 moved, 2,376 nets rerouted), setup +0.106 ns, hold +0.052 ns, bench 11 of 11 (the co-located case among them) at 96 core cycles a chip, equivalence, drc and lvs pass; 269 macros and pads in place; own checks pass, the strict antenna deck among them (none above the allowance) | yser_fld_eco-signoff-5, `runs/yser_fld-pilot-eco.rst` |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS, and `--release` passes; top and changed chip: SIGNOFF OPEN, only gatesim's listed miss and the routing `tool:` row open, and `--release` fails on those two | rake-signoff-10, rake-release-1, yser_fld-signoff-13, yser_fld-release-1, yser_fld_eco-signoff-5, yser_fld_eco-release-2 |

`signoff/pending` holds, for each configuration of the top, one row whose reason starts with
`tool:`: sign-off's routing check counts the top's bond pads, which are its ports and lie on
TopMetal2, as nets above Metal5. `scripts/top_layer.py` (`make own-top-layer`) stands in for
that item: it reads every wire and via of the signal and clock nets, and passes (35,318 nets
on yser_fld-eco-11).

Release 1.0 is commit `b324612`, which completes the release note
(`doc/release.rst`); its design, constraints and flow are those of `a03a9f0`, at which the build
above ran. It hands off both chips with the open items above: of the three configurations,
only the rake is signed off. `signoff run --release`, which takes no pending row: rake
SIGNOFF PASS (rake-release-1); top SIGNOFF FAIL on gatesim and routing alone
(yser_fld-release-1, on yser_fld-eco-10, the layout before the diodes stage); changed chip SIGNOFF FAIL on gatesim and routing alone, drc and lvs passing
(yser_fld_eco-release-2; a first run, yser_fld_eco-release-1, read a GDS that was not yet
written in full and is void for drc and lvs).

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
    make final-yser_fld             # the top to its final database, through the timing-ECO stages eco, eco2 and eco3 and the diodes stage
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

`make signoff` ends with one line a step: the last `SIGNOFF` line of each sign-off run, and
pass or FAIL for each own check. It exits 0 only when every step passed and every sign-off
run ended `SIGNOFF PASS`, or `SIGNOFF PARTIAL` for the two runs of the kit's extra DRC rules
(`--only drc`, started as soon as each chip's GDS is written). A chip that ends `SIGNOFF OPEN`
makes the target fail, although every step still runs and keeps its log. `signoff-levels`,
`signoff-own` and `signoff-eco` judge their steps in the same way.

`build/` holds every result and is not part of the repository. `design.json`,
`designs/rake.json` and `designs/yser_fld_eco.json` are written by
`scripts/gen_design_json.py`.

## Pilot-filter ECO

The late change (specification, Three-burst pilot filter) lives in `eco/`: the RTL, model
and testbench changes as patches that make applies to copies under `build/eco`, the
generated cases in `tests/cases/eco_*`, and the steps on the closed database
(`eco/layout.mk`). `make eco-changed` proves with Yosys that the patch changes only the
estimator's weights, filter, squarer schedule, N, S and RAM port; `eco/cones.py` takes the
patched synthesis's cones of those registers and reads a net of the closed database where
its cone is equal, or where it reads the same registers and agrees on 8,192 and then 2^18
random patterns; `eco/apply.tcl` puts the cones in, spreads them by a global placement of
their own with every other cell locked, and legalises them. The changed chip has its own
sign-off configuration, `signoff/yser_fld_eco.toml`, with the frozen limits and a `[frozen]`
table whose placement item excepts the removed cells and those that the repair resized and
moved (`eco/frozen_except.tcl`); `scripts/macro_frozen.tcl` also holds the pad ring's
corners and fillers, which that item does not judge.

With S and N on the three-burst filter the cones hold 2,587 cells, and the ECO adds 2,758
(171 fanout buffers) and removes 1,745 on the validation layout (yser_fld-pilot-14,
`runs/yser_fld-pilot-eco.rst`). Its functional constraints time the adder tree into the
weight stores and into the squarer over two cycles (`eco/yser_fld_func.sdc`), since the
operands hold from step 4 to step 9, which the patched RTL checks in every simulation. Its
repair only resizes cells on the routed extraction.

Release 1.0's ECO (E only on three bursts) replaced the cones of the 192 weight-store
registers on yser_fld-eco-11 (1,096 cells added, 510 removed; yser_fld-pilot-7), and its
sign-off, yser_fld_eco-signoff-5, passed all but the `test=modes` miss and the routing
`tool:` row.

`make handoff-eco` collects the changed chip's views under `build/handoff_eco/`: sealed,
filled GDS, the final netlist, LEF, Liberty at slow, typical and fast, SPEF at each corner,
SDC by mode (the functional one written out with the frozen constraints in place), the pad
list, and the rake's views. `doc/pad_list.rst` comes from yser_fld_eco-signoff-10 (release 1.1 build).

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench, mutants, coverage), the
time-base testbench and its failing input, the changed chip's patch checks and bench, the
rake through global placement with its constraint gate, `signoff run --early` on both
levels, and the floorplan check, and ends with a line of passed and failed steps.
