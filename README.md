# Yser-FLD

Yser-FLD is a cdma2000 1xEV-DO forward-link demodulator chip on IHP SG13G2. It takes 8-bit I
and Q samples of one carrier on two antennas from an ADC, decimates them to four samples a
chip, keeps two half slots in eight 512x64 SRAM banks, and despreads them in a rake of six
fingers that track their paths on the pilot bursts. The fingers of the serving sector are
weighted by their pilot estimates and combined into 8-bit soft symbols for the host FPGA. The
MAC channel gives RPC and DRCLock for up to six sectors, and a DRC is chosen once a slot. The
core runs at 117.9648 MHz (96 cycles a chip), the sample bus and the output ports at
39.3216 MHz, inside a 56-pad ring. The rake is a hardened partition.

![rake after placement](runs/rake-place.png)

**Status: not signed off.** The RTL, the testbench, the constraints and both levels through
placement are in; the table below says what has been measured and by which run.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 117.9648 MHz, slow corner with OCV | RESULT_WNS | RUN_WNS |
| Sample clock insertion / skew | 3.5 ns / 0.6 ns | not yet measured (no top-level tree) | |
| Throughput | 96 core cycles a chip per stream | RESULT_CHIP | bench workload |
| Cells | about 31,000 | RESULT_CELLS | first synthesis |
| Utilization | 53% of a square core | RESULT_UTIL | |
| IR drop | 3% per rail (2% top, 1% rake) | not yet measured | |
| Sign-off | SIGNOFF PASS at every level | not yet run whole | |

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

    make synth-rake place-rake      # the rake through global placement
    make dplace-rake abstract-rake  # detailed placement and the views for the top
    make place-yser_fld             # the top with the rake as a block
    python3 scripts/gen_design_json.py   # writes design.json and designs/rake.json from rtl/
    python3 model/gen_case.py tests/cases/workload   # regenerates a case's vectors

`build/` holds every result and is not part of the repository. `design.json` and
`designs/rake.json` are written by `scripts/gen_design_json.py`.

## Test command

    scripts/ci.sh

It runs the testbench through `signoff` (lock, design, bench), the rake through global
placement with its constraint gate, `signoff run --early` on both levels, and the
floorplan check, and ends with a line of passed and failed steps.
