# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top of the release 1.1 build (yser_fld-diodes-3), before the fold: pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/yser_fld-final.png)

**Status: release 1.1 is the last release. Its design, constraints, flow and sign-off
configurations are those of commit `8a653ff`, built and signed off once from an empty
`build/` (`runs/release-1.1-build.rst`); the first picture above and the table of the next section are its. The rake
is signed off (`SIGNOFF PASS`); both chips of that release end `SIGNOFF OPEN` with only
routing's `top_layer` item open on a `tool:` row, so neither chip is signed off.**

Main holds the chip that is to ship as release 1.2: the RTL with the three-burst pilot
filter and the fixed decision point folded in, and eight function defects mended (design
review, F1 to F8). Its bench passes (section Function of the present RTL). It is laid out
once (`runs/mended-build.rst`) but not signed off:

- rake: every sign-off check passes but `mutants`, 80% of 30 against 85%, which stands in
  `signoff/pending` with its survivors (rake-signoff-14); setup +0.436 ns, hold +0.054 ns;
- top: placed and routed with global-route overflow 0 after the placement fix of
  `runs/yser_fld-fold.rst` (yser_fld-final-1); utilization 52.27%, scan shift, top layer and
  both four-state runs pass (yser_fld-own-17). One net, the reset bypass's NAND of
  `test_mode` and `rst_n`, is over its slew limit (5.9 ns against 2.51) because it is
  constant in both modes and no repair sees it; the timing ECO of `6d3bb0f` mends it, and the
  layout is to be built again from that stage and then signed off. A partial sign-off run
  (yser_fld-signoff-17, without bench, coverage, mutants, gatesim, rtl, drc and record)
  passes slack (setup +0.195 ns, hold +0.070 ns) and fails electrical on that net and clocks
  on one capture-branch clock pin of bank 5 at the typical corner (191 ps against 150).

![the routed top of the mended build (yser_fld-final-1): SRAM band in the south-west, rake north of it, pilot and deskew RAMs in the north-east](runs/mended-final.png)

## Release 1.1

One `make -j4 signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1` in a clean clone of
`8a653ff` with an empty `build/`, not taken on after any fix: started 02:24 UTC on
2026-12-27, ended 08:42 UTC (6 h 18 min). Every figure in this section and its table comes from that build, and each names
its run (`runs/runs.csv`, `runs/release-1.1-build.rst`):

- rake: `SIGNOFF PASS`, 27 passed (rake-signoff-12); `signoff run --release` passes, 28
  passed (rake-release-2);
- top: `SIGNOFF OPEN`, 29 passed, open only routing's `tool:` row (yser_fld-signoff-16);
  `signoff run --release`, which takes no pending row, fails on that row alone, 30 passed
  (yser_fld-release-4);
- changed chip: `SIGNOFF OPEN`, 30 passed, open only routing's `tool:` row
  (yser_fld_eco-signoff-10); `signoff run --release` fails on that row alone, 31 passed (yser_fld_eco-release-3);
- every own check passes on both chips' final layouts (yser_fld-own-16, yser_fld_eco-own-8),
  and each check's failing input fails;
- the kit's extra DRC rules: `drc` passes 3 of 3 on both chips' sealed GDS (yser_fld-extra-5, yser_fld_eco-extra-3),
  which as `--only drc` runs end `SIGNOFF PARTIAL`; the 752 markers that sign-off leaves
  uncounted lie inside the kit's own pad cells, where a bond pad meets its I/O cell.

`make signoff` therefore exits nonzero: the chips are `SIGNOFF OPEN`, not signed off.

Changes since release 1.0 (`doc/release.rst` gives them in full):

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

### Targets and results of release 1.1

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake +0.438 ns; top +0.096 ns (`u_time_base.frame_cycle[0]` to `u_smp_buf.write_word[40]`); flat across both levels +0.096 ns, +0.210 ns at the rake's edge; changed chip +0.171 ns (flat +0.171 ns), the weight stores and the squarer's operands timed over two cycles | rake-signoff-12, yser_fld-signoff-16, yser_fld-own-16, yser_fld_eco-signoff-10, yser_fld_eco-own-8 |
| Hold at fast | 50 ps uncertainty | rake +0.030 ns; top +0.052 ns in func, +0.101 ns in shift; flat +0.052 ns; changed chip +0.052 ns in func, +0.101 ns in shift | rake-signoff-12, yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 3.023 to 3.497 ns, skew 0.474 ns at slow, 0.253 ns at typical, 0.154 ns at fast, both chips: passes | `make own-clock-sample` in yser_fld-own-16 and yser_fld_eco-own-8 |
| Clock slew | the Liberty limits (the SDCs set no clock-path limit) | worst clock pin 61.2 ps in sign-off's clock check; no pin over its slew limit: passes | yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | passes in both modes (output setup +0.715 ns at slow, clk_sample port skew 0.275 ns against 0.763); per pad in `doc/pad_list.rst` (generated from yser_fld_eco-signoff-10) | yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| Shift-mode port skew | 1.2 ns | 0.861 ns at slow, 0.687 ns at typical, 0.570 ns at fast; changed chip 0.855 ns at slow: passes | yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip, frozen and changed chip | bench of yser_fld-signoff-16 and yser_fld_eco-signoff-10 |
| Cells | about 31,000, `FINGERS` 6 to 12 | 39,748 synthesized cells in the rake (36,893 logic cells) and 25,860 at the top (23,780 logic cells); `FINGERS` = 6, the nearest to the estimate from the first synthesis | rake-signoff-12, yser_fld-signoff-16 |
| Square core at 53% | 53% of the final layout | 52.73% with the rake counted by its outline (43.99% by its cells), on a 2628.96 um core; changed chip 52.89% (44.15%): the ECO's cells inside the frozen die | `make own-utilization` in yser_fld-own-16 and yser_fld_eco-own-8 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um (10,946,502 um2) | yser_fld-signoff-16 |
| SRAM band routability (review R1) | no overflow | first global route 40 over capacity, 0 after the router's repair; zero detailed-routing violations | yser_fld-eco-12, yser_fld-signoff-16 |
| Scan | four chains through both levels | 15,511 flops in four chains of 3,876 to 3,880 with 44 lock-up latches; the shift simulation on the final netlists passes; rake 10,913 flops | `make own-scan-shift` (seed 943195589; changed chip 1165042975), `own-scan-shift-rake` (seed 1219764417) |
| Four-state reset | outputs known from reset | passes: 10 control outputs known from reset to 20 us, frozen and changed chip | `make own-xprop`, `eco-own-xprop` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD and VSS; top 1.78% on VDD and 1.51% on VSS, with the rake's 133 mW; changed chip the same | rake-signoff-12, yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| DRC, LVS | clean | rake, top and changed chip: both pass, drc 3 of 3 (main and density decks), lvs 27 of 27; the rake's run includes the kit's extra rules, and the chips' own runs of the extra rules pass 3 of 3 (752 uncounted markers inside the kit's pad cells) | rake-signoff-12, yser_fld-signoff-16, yser_fld_eco-signoff-10, yser_fld-extra-5, yser_fld_eco-extra-3 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`, `make eco-gds`); density judged by sign-off's drc, which passes | yser_fld-signoff-16, yser_fld_eco-signoff-10 |
| Antennas across the rake's edge | no violation in the GDS | sign-off's antenna check passes on all three; the strict copy of the kit's deck, held to the deck's limit: rake and top pass with no ratio at or above a limit; changed chip passes in the same way | rake-signoff-12, yser_fld-own-16, yser_fld_eco-own-8 |
| Mutants | 85% and 70% | top 90.0% and 85.0%; changed chip 90.0% and 85.0%; rake 86.7% and 90.0% | yser_fld-signoff-16, yser_fld_eco-signoff-10, rake-signoff-12 |
| Pilot-filter ECO | the changed chip signs off at the frozen limits, die, pads, pins and macros kept | `SIGNOFF OPEN`, only routing's `tool:` row open; frozen items pass (ports, pins, pin order, outline and placement: 0 changes beyond the except list), goals pass (2,758 cells added, 6 moved, 5,865 nets rerouted); bench 17 of 17 at 96 core cycles a chip and gatesim 24 of 24; equivalence, rtl, drc and lvs pass; 269 macros and pads in place | yser_fld-pilot-15, yser_fld_eco-signoff-10, yser_fld_eco-own-8 |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS, and `--release` passes; top and changed chip: SIGNOFF OPEN, only the routing `tool:` row open; `--release` fails on that row alone on both chips, every other item passing | rake-signoff-12, rake-release-2, yser_fld-signoff-16, yser_fld_eco-signoff-10, yser_fld-release-4, yser_fld_eco-release-3 |

`signoff/pending` holds, for each configuration of the top, one row whose reason starts with
`tool:`, keyed to routing's `top_layer` item alone (`yser_fld:routing:top_layer`), so any
other routing item fails the run: sign-off's routing check counts the top's bond pads, which
are its ports and lie on TopMetal2, as nets above Metal5. Only that item was open in release
1.1, whose runs showed the other five items passing. `scripts/top_layer.py` (`make own-top-layer`) stands in for
that item: it reads every wire and via of the signal and clock nets, and passes (35,318 nets
on the top, 36,331 on the changed chip).

Estimates: SRAM timing comes from the kit's Liberty views at each corner; nothing here
rests on a typical-only model.

## Release 1.0

Release 1.0 is commit `b324612`. It handed off the rake signed off and both chips
`SIGNOFF OPEN`, with the old `modes` check and the routing `tool:` row open and the ECO's
three-burst weights applied to E alone. Its note, its build and its figures are in
`doc/release.rst` and `runs/whole-build.rst`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `fld_pkg.sv` sets `FINGERS` |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the bit-true reference model and the test signal generator |
| `tests/cases/` | scenarios and the vectors that the model makes from them |
| `eco/` | the two ECOs of release 1.1 and its successor, outside the build and CI (section Late changes) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`lib/`) and the setup, floorplan, clock and timing-ECO files of each level |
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
    make -j4 signoff SIGNOFF_JOBS=6 # the release: both layouts, every sign-off step and own check,
                                    # independent steps side by side; logs in build/signoff_steps;
                                    # SIGNOFF_RECORD=1 renews runs/signoff.csv
    make synth-rake place-rake      # the rake through global placement
    make dplace-yser_fld            # the top through detailed placement and its congestion probe
    make bench bench-bad            # every bench run on the RTL; the defect runs on the RTL before their mends
    make signoff-levels signoff-own # signoff on both levels; the own checks
    make handoff handoff-sdc        # the hand-off views under build/handoff; its SDCs checked
    make pad-list PAD_LIST_RUN=...  # doc/pad_list.rst from the final database and a sign-off run's parasitics
    signoff run signoff/yser_fld_extra.toml --only drc   # the kit's extra rules on the top
    python3 scripts/gen_design_json.py   # writes design.json and the files in designs/
    python3 model/gen_case.py tests/cases/workload   # regenerates a case's vectors

`make signoff` builds the rake and the top to sealed GDS and runs both levels' sign-off, every
own check with its failing input, the whole bench and its defect runs (`make bench
bench-bad`), the hand-off SDC check and the kit's extra rules. It ends with one line a step:
the last `SIGNOFF` line of each sign-off run, and pass or FAIL for each own check. It exits 0
only when every step passed and every sign-off run ended `SIGNOFF PASS`, or `SIGNOFF
PARTIAL` for the run of the kit's extra DRC rules (`--only drc`). A chip that ends `SIGNOFF
OPEN` makes the target fail, although every step still runs and keeps its log.
`signoff-levels` and `signoff-own` judge their steps in the same way.

`build/` holds every result and is not part of the repository. `design.json` and the files
in `designs/` are written by `scripts/gen_design_json.py`.

## Function of the present RTL

The bench (`tb/yser_fld_tb.sv`, with the cases of `tests/cases` made by the model) has 19
runs, listed in `tb/runs.txt`. The sign-off bench takes 12 of them; `make bench` runs all
19. Seven runs cover the defects of design review F1 to F7: `qcode`, `strobe,strobe_reset`,
`lag`, `late_report`, `fctl`, `drc,quiet` and `frame,frame_gap`. `make bench-bad` builds the
bench on the RTL before the mends (commit `c34d609`) and requires `qcode` to fail there, and,
with only the Q code corrected in that copy, each other defect run to fail on its own kinds
of mismatch and every other run to pass. F8, the hand-off SDCs, is checked by `make
handoff-sdc` and its failing input `make handoff-sdc-bad`, which need a finished build.
The rake's sign-off bench runs `workload`, `resets`, `reassign`, `assign` and `fctl`; the
`assign` and `fctl` cases also move, track and commit fingers 1, 2 and 5 at the edges of
the commit and start-event rules, and sign-off's mutant draw of the rake catches 28 of 30
(rake-mutants-1). The two left, `term_i` of `despread` and the Walsh queue without a reset,
are read only after a reset has written them, so no input shows them.
On the present RTL, `make bench` passes 19 of 19 runs. In clean-clone CI on `1b3acd2`,
`signoff run --only lock,design,bench,mutants,coverage` passes all five checks (bench 17 of
17 items) and `make bench-bad` passes. The sign-off bench's runs took 43 s there, over the 40
s that `design.json` gives them, which sign-off notes as slowing gatesim and mutants; that CI
took 61 minutes on a machine shared with layout runs, against the 20 minutes it aims at.

Not covered by a bench run: the FCTL case whose commit becomes ready in the frame of its
own start event (F5, run alone on a copy of the `fctl` case, where it fails before the mend
and passes after), and a quiet input whose pilot sums stay within 0 to 15 (F6).

## Late changes

Release 1.1 made two changes after its layout as ECOs on the closed database: the
three-burst pilot filter, and the fixed decision point of release 1.2's first form. Both are
now part of the RTL, so the chip is laid out from the RTL as one design. Their patches, cone
copy and layout steps stay in `eco/` and `eco/decision/`, with the configurations
`signoff/yser_fld_eco*.toml`, outside the build and CI. They run at commit `f17a58c`, the last
commit before the fold (`runs/yser_fld-pilot-eco.rst`, `runs/yser_fld-decision-eco.rst`).

## Test-mode checks

Two checks cover what the interface note's Test mode section states and the two-state bench
cannot show. Both are steps of `make signoff`.

- Four-state test mode (`make own-modes-xprop`). Icarus runs the top's final netlist with the
  rake's, four-state, with the kit's cell and SRAM models, the SRAMs starting from random
  content. The chains are first loaded with zeros, standing in for the tester's first shift,
  since the symbol FIFO's 272 store bits have no reset. The chip then takes 2 us of framed
  sample bytes in func mode and goes through test mode: 8 capture cycles, a 4,000-cycle
  shift of random scan data (the longest chain has 3,937 flops), 8 more capture cycles,
  the return to func mode and a 200 ns reset. No control output may be X or Z from the first
  reset on, nor a scan output in any shift cycle. The failing input (`make
  own-modes-xprop-bad`) drives `fb_rpc` in test mode from a flop with no reset and no scan
  input, and the run must fail on `fb_rpc` alone. A run takes about 5 minutes.
- Reset bypass (`make own-reset-bypass`). Verilator runs the RTL with the clocks stopped and
  checks that in test mode `rst_n` drives all seven reset synchronizers' outputs low and high
  without a clock edge, and that five registers behind them leave reset at the first
  `clk_core` edge. In func mode the synchronizers must still hold each reset for two edges.
  The failing input (`make own-reset-bypass-bad`) removes the bypass from `rst_sync` in a copy
  of the RTL, and the bench must fail on the seven releases and the five registers alone.
  Driving `rst_n` low in test mode and expecting an asynchronous reset cannot tell the two
  RTLs apart, since the synchronizer's flops reset asynchronously in both, so the check
  tests the release.

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench, mutants, coverage), the
time-base testbench and its failing input, the reset-bypass testbench and its failing input,
the defect runs on the RTL before their mends (`make bench-bad`), the rake through global
placement with its constraint gate, `signoff run --early` on both levels, and the floorplan
check, and ends with a line of passed and failed steps. Three groups run side by side (the
top's function, the small checks, the flow), with `THREADS` (default: every core) shared
among them; a step that never reports counts as failed.
