# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![the routed top after its timing ECO (yser_fld-eco-2): pad ring, SRAM band of eight banks in two columns in the south-west, rake block north of it, pilot and deskew RAMs in the north-east](runs/yser_fld-eco.png)

**Status: not signed off.** Both levels are routed, with GDS. The rake passes its whole
sign-off (`SIGNOFF PASS`, rake-signoff-3). The top has sealed, filled GDS, and its whole
sign-off in both modes at every corner ends `SIGNOFF OPEN` (yser_fld-signoff-3): lvs,
antenna, crossings, equiv, structure, bench, gatesim, coverage, power, mutants and 13 more
pass, and timing, electrical rules, clocks, port constraints, IR drop, drc and one routing
item (a `tool:` row) are open, each with its figure in `signoff/pending`.

The flow now ends with a timing ECO stage on the routed database (`eco`, `eco2`). It
repairs on the kit's extraction in each mode, splits the spi_sck root (fanout 16 against 8),
buffers the constant `test_mode` net, and keeps cells out of the 2.2 um beside the SRAMs'
top and bottom edges, which broke NW.b1. It then routes every net again. On its own
extraction the top went from setup -1.325 ns and hold -0.042 ns to -0.235 ns and -0.134 ns
(yser_fld-eco-2); sign-off reads -0.738 ns and -0.099 ns, against -1.657 ns and -0.029 ns
before. Routing every net again also broke the balance of the sample clock's trunks, which
now miss their skew. The estimates that the flow repairs on read long nets 1.3 to 1.6 times
light: Metal5 over the SRAM band carries 2.5 times the platform's capacitance
(`flow/yser_fld/rc.tcl`, fitted by `scripts/rc_fit.py`). Records are in `runs/yser_fld-eco.rst`.

The RTL is frozen at commit `db24205` and unchanged in this pass: from there on an RTL
change needs a reason from a report, a review or a failing test. The figures below come
from the runs that the table names (records in `runs/`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV | 117.9648 MHz, 250 ps setup uncertainty | rake: setup +0.028 ns in sign-off; top: missed, setup -0.738 ns, recovery -0.678 ns and output setup -0.137 ns in sign-off after the timing ECO (-1.657 and -2.079 ns before it); -0.996 ns flat across both levels | rake-signoff-3, yser_fld-signoff-3, yser_fld-signoff-2, `make own-flat-timing` |
| Hold at fast | 50 ps uncertainty | rake: +0.037 ns in sign-off; top: missed, -0.099 ns in both modes in sign-off after the timing ECO (func -0.029 ns, shift -0.264 ns before it); -0.131 ns flat | rake-signoff-3, yser_fld-signoff-3, `make own-flat-timing` |
| Sample clock insertion and skew | 3.5 ns and 0.6 ns | missed after the timing ECO: insertion 2.520 to 3.442 ns, skew 0.921 ns at slow and 0.671 ns at typical (0.578 ns at fast), since the ECO routed the hand-balanced trunks again; before it 2.756 to 3.101 ns and 0.345 ns (passed) | `make own-clock-sample` on yser_fld-signoff-3's and yser_fld-signoff-1's parasitics |
| Sample bus, outputs, SPI budgets | 13/2 ns in, 13.4 ns out into 10 pF, 40/45 ns | missed as written: the SDC counts them from the mean clock arrival, and sign-off reads them against the pad's pin edge ([4.94, 15.94] ns on the sample bus after the tree); listed | yser_fld-signoff-1 |
| Throughput | one chip per 96 core cycles per stream | 96.00 core cycles a chip | bench workload |
| Cells | about 31,000, `FINGERS` 6 to 12 | 57,341 logic cells without buffers (rake 34,400, top 22,941), so `FINGERS` = 6, the nearest | rake-place-3, yser_fld floorplan |
| Square core at 53% | 53% of the final layout | 52.62% with the rake counted by its outline (43.02% by its cells), on a 2628.96 um core | `make own-utilization` on yser_fld-eco-2 |
| SRAM band routability (review R1) | no overflow | zero global-route overflow in the band, the gap and everywhere, before and after repair; zero detailed-routing violations; the E2 to E3 path misses setup by 1.534 ns at slow on the routed layout | yser_fld-route-19, yser_fld-signoff-1 |
| Scan | four chains through both levels | 3757 to 3761 bits, 44 lock-up latches; the shift simulation on the final netlists of both levels passes | `make own-scan-shift` (seed 992101793, yser_fld-eco-2), `own-scan-shift-rake` |
| Static IR drop | 3% a rail (2% top, 1% rake) | rake 0.19% on VDD in its sign-off; top 2.67% on VDD and 2.39% on VSS against 2%, worst inside the rake: missed, listed | rake-signoff-3, yser_fld-signoff-1 |
| DRC, LVS | clean | rake: both pass; top: lvs passes; drc (main and density decks, extra rules left out as at a release) shows 2 NW.b1 markers at the deskew SRAM's top corners after the timing ECO (132 before it); AFil.g2 now passes: listed | rake-signoff-3, yser_fld-signoff-3 |
| Seal ring and fill | at the top | the kit's seal ring and a tiled fill in the top cell (`make gds-yser_fld`); density judged by sign-off's drc | yser_fld-signoff-1 |
| Antennas across the rake's edge | no violation in the GDS | the strict copy of the kit's deck (`make own-antenna-strict-rake`, `-yser_fld`): the rake alone passes; the sealed top after the timing ECO passes, worst ratio 218.2 against the allowance of 220 (Metal4 at (2152.2, 1741.4) um; before the ECO two gates inside the rake stood at 222.7) | yser_fld-eco-2, yser_fld-route-19 |
| Mutants | 85% and 70% | top and rake pass both draws in their whole runs; rake 86.7% and 90.0% | yser_fld-signoff-1, rake-signoff-3 |
| Sign-off | SIGNOFF PASS at every level | rake: SIGNOFF PASS; top: SIGNOFF OPEN, every miss listed in `signoff/pending` | rake-signoff-3, yser_fld-signoff-3 |

`signoff/pending` also holds one row whose reason starts with `tool:`: sign-off's routing
check counts the top's bond pads, which are its ports and lie on TopMetal2, as nets above
Metal5. `scripts/top_layer.py` (`make own-top-layer`) stands in for that item: it reads
every wire and via of the signal and clock nets.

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
