# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top of the mended build (yser_fld-final-2): pad ring, SRAM band of eight banks in the south-west, rake block north of it, pilot and deskew RAMs in the north-east; Metal2 to Metal5 and the top metals](runs/mended-final.png)

**Status: main holds the chip that is to ship as release 1.2. It is laid out once, and every
sign-off step has run on that layout, though not yet as one `make signoff` from an empty
`build/`. The rake is signed off; the top ends `SIGNOFF OPEN` with only routing's
`top_layer` item open on a `tool:` row, so the chip is not signed off. Release 1.1 (commit
`8a653ff`, `doc/release.rst`) is the last release.**

The RTL has the three-burst pilot filter and the fixed decision point folded in, and eight
function defects mended (design review, F1 to F8). It is laid out as one design
(`runs/mended-build.rst`): the rake of rake-final-6 and the top of yser_fld-final-2, whose
clock tree carries the leaf fix of `runs/yser_fld-clock-leaf.rst`. On that build:

- rake: `SIGNOFF PASS`, 27 passed (rake-signoff-15); setup +0.436 ns, hold +0.054 ns, mutants
  93.3% and 90.0%;
- top: `SIGNOFF OPEN`, 29 passed, open only routing's `top_layer` item on its `tool:` row
  (yser_fld-signoff-19); the other five routing items pass;
- every own check passes, and each failing input fails (yser_fld-own-18);
- the kit's extra DRC rules: `drc` passes 3 of 3 on the sealed GDS (yser_fld-extra-6), which
  as an `--only drc` run ends `SIGNOFF PARTIAL`;
- the hand-off SDCs of both levels load without the sign-off command and give the project
  SDC's port slacks to 1 ps (`make handoff-sdc`), and the failing inputs fail.

The steps ran by hand on one build folder: the top's layout from its clock tree on (the
stages before it were the same as those of yser_fld-final-1), the sign-off runs, the own checks and the hand-off check. A release build
repeats them as one `make signoff` in a clean clone.

## Targets and results of the mended build

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake +0.436 ns; top +0.201 ns (`u_smp_buf.u_bank5.u_macro/A_DOUT[26]` to `u_smp_buf.g_capture[5].capture[26]`); flat across both levels +0.201 ns, +0.529 ns at the rake's edge | rake-signoff-15, yser_fld-signoff-19, yser_fld-own-18 |
| Hold at fast | 50 ps uncertainty | rake +0.054 ns; top +0.070 ns in func, +0.098 ns in shift; flat +0.070 ns in func, +0.085 ns in shift | rake-signoff-15, yser_fld-signoff-19, yser_fld-own-18 |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | insertion 2.580 to 3.162 ns, skew 0.581 ns at slow, 0.342 ns at typical, 0.226 ns at fast: passes | `make own-clock-sample` in yser_fld-own-18 |
| Clock slew | the Liberty limits, 150 ps at typical | worst clock pin 64.94 ps at typical, 0 of 4,641 pins over | yser_fld-signoff-19 |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns, from the pin | pass in both modes (output setup +2.090 ns at slow, clk_sample port skew 0.383 ns against 0.763) | yser_fld-signoff-19 |
| Shift-mode port skew | 1.2 ns | 0.512 ns at slow, 0.375 ns at typical, 0.301 ns at fast | yser_fld-signoff-19 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip | bench of yser_fld-signoff-19 |
| Cells | about 31,000, `FINGERS` 6 to 12 | 42,257 synthesized cells in the rake (39,258 logic cells) and 26,376 at the top (24,199 logic cells); `FINGERS` = 6, the nearest to the estimate from the first synthesis | rake-signoff-15, yser_fld-signoff-19 |
| Square core at 53% | 53% of the final layout | 52.22% with the rake counted by its outline (43.97% by its cells), on a 2628.96 um core | `make own-utilization` in yser_fld-own-18 |
| Die area (goal) | at most 10,950,000 um2 | 3309.60 x 3307.50 um (10,946,502 um2) | yser_fld-signoff-19 |
| SRAM band routability (review R1) | no overflow | global route 0 over capacity after the router's repair, 0 detailed-routing violations | yser_fld-final-2 |
| Scan | four chains through both levels | 15,744 flops in four chains of 3,935 to 3,937 with 44 lock-up latches; the shift simulation on the final netlists passes; rake 11,147 flops | `make own-scan-shift` (seed 68780340), `own-scan-shift-rake` (seed 1428199185) in yser_fld-own-18 |
| Four-state reset and test mode | outputs known from reset | 10 control outputs known from reset to 20 us, and through test mode and a 4,000-cycle shift | `make own-xprop`, `own-modes-xprop` in yser_fld-own-18 |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.18%; top 1.76% on VDD and 1.50% on VSS, with the rake's 134 mW | rake-signoff-15, yser_fld-signoff-19 |
| Power | no target | top 180.9 mW with the rake's 134.1 mW in it, from the workload run's activity | yser_fld-signoff-19 |
| DRC, LVS | clean | rake and top: drc 3 of 3 (main and density decks), lvs passes; the rake's run includes the kit's extra rules, and the top's own run of them passes 3 of 3 (752 uncounted markers inside the kit's pad cells) | rake-signoff-15, yser_fld-signoff-19, yser_fld-extra-6 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`); density judged by sign-off's drc, which passes | yser_fld-signoff-19 |
| Antennas across the rake's edge | no violation in the GDS | sign-off's antenna check passes on both levels; the strict copy of the kit's deck, held to the deck's limit: rake and top pass with no ratio at or above a limit | rake-signoff-15, yser_fld-signoff-19, yser_fld-own-18 |
| Mutants | 85% and 70% | top 90.0% and 85.0%; rake 93.3% and 90.0% | yser_fld-signoff-19, rake-signoff-15 |
| Sign-off | SIGNOFF PASS at every level | rake: `SIGNOFF PASS`; top: `SIGNOFF OPEN`, only the routing `tool:` row open; `--release` not run on this layout | rake-signoff-15, yser_fld-signoff-19 |

`signoff/pending` holds, for each configuration of the top, one row whose reason starts with
`tool:`, keyed to routing's `top_layer` item alone (`yser_fld:routing:top_layer`), so any
other routing item fails the run: sign-off's routing check counts the top's bond pads, which
are its ports and lie on TopMetal2, as nets above Metal5. On the mended build the other five
routing items pass (yser_fld-signoff-19). `scripts/top_layer.py` (`make own-top-layer`) stands in for
that item: it reads every wire and via of the signal and clock nets, and passes (34,251 nets,
yser_fld-own-18).

Estimates: SRAM timing comes from the kit's Liberty views at each corner; nothing here
rests on a typical-only model.

## Release 1.1

Release 1.1 (commit `8a653ff`) handed off the chip of that time with the three-burst filter
as an ECO on its closed database: the rake `SIGNOFF PASS`, both chips `SIGNOFF OPEN` with only
routing's `top_layer` item open on a `tool:` row. Its build, figures and changes are in
`doc/release.rst` and `runs/release-1.1-build.rst`; release 1.0 (commit `b324612`) is there
as well.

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
commit before the fold (`runs/yser_fld-pilot-eco.rst`, `runs/yser_fld-decision-eco.rst`). Built
there again from an empty `build/` with the `signoff/pending` rows keyed to routing's
`top_layer` item, the rake, the frozen chip and the pilot-filter chip equal release 1.1's
layouts byte for byte, and both changed chips end `SIGNOFF OPEN` with only that item open
(yser_fld_eco-signoff-11, yser_fld_eco2-signoff-4; `runs/eco-chips-routing-key.rst`).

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
