#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import RESULTS, ROOT, Failure, cell_models, macro_models

CONTROL = ["sym_valid", "sym_hslot", "fb_drc[0]", "fb_drc[1]", "fb_drc[2]", "fb_drc[3]", "fb_rpc",
           "fb_strobe", "spi_miso", "irq"]

OUTPUT_LINE = re.compile(r"XPROP output (\S+) unknown (\d+) first (-?[\d.]+) final (\S+)$")
DATA_LINE = re.compile(r"XPROP data sym_data unknown_while_valid (\d+) unknown (\d+) final (\S+)$")
NOTE_LINE = re.compile(r"XPROP (check from [\d.]+ ns|reset released at [\d.]+ ns|forced \S+ to x at [\d.]+ ns"
                       r"|before reset [01xz]+)$")


def sources(args):
    """Design files for Icarus: the RTL, or the top netlist with the rake netlist."""
    if args.source == "rtl":
        package = ROOT / "rtl" / "fld_pkg.sv"
        files = [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
        return files, ["-gsupported-assertions"]
    top = Path(args.netlist or ROOT / RESULTS.format("yser_fld") / "1_2_yosys.v")
    rake = Path(args.rake_netlist or ROOT / RESULTS.format("rake") / "6_final.v")
    for path in (top, rake):
        if not path.is_file():
            raise Failure(f"no netlist {path}")
    return [top, rake], []


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s ({log_path})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["netlist", "rtl"], default="netlist")
    parser.add_argument("--netlist", help="top netlist, the synthesized one by default")
    parser.add_argument("--rake-netlist", help="rake netlist, the final one by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run-ns", type=float, default=20000.0)
    parser.add_argument("--plusargs", default="", help="extra plusargs for the testbench")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    failures = []
    results = {}
    simulated = False
    try:
        design, options = sources(args)
        for path in design:
            print(f"design {path}")
        models = cell_models(out_dir, q_delay="0.1") + macro_models(out_dir)
        build = ["iverilog", "-g2012", *options, "-DFUNCTIONAL", "-o", str(out_dir / "xprop.vvp"),
                 "-s", "xprop_tb", str(ROOT / "tb" / "xprop_tb.sv"), *map(str, design), *map(str, models)]
        start = time.time()
        result = run(build, out_dir / "build.log", args.timeout)
        if result.returncode != 0:
            tail = (out_dir / "build.log").read_text().strip().splitlines()[-3:]
            raise Failure(f"iverilog failed with {result.returncode} ({out_dir / 'build.log'}): "
                          + " | ".join(tail))
        built = time.time()
        simulate = ["vvp", "-n", str(out_dir / "xprop.vvp"), f"+run_ns={args.run_ns}", *args.plusargs.split()]
        result = run(simulate, out_dir / "sim.log", args.timeout, cwd=out_dir)
        simulated = True
        print(f"built in {built - start:.0f} s, simulated {args.run_ns / 1000:.1f} us in "
              f"{time.time() - built:.0f} s")

        done = False
        data_unknown = None
        for line in (out_dir / "sim.log").read_text().splitlines():
            if line.startswith("XPROP"):
                output = OUTPUT_LINE.match(line)
                data = DATA_LINE.match(line)
                if output:
                    results[output.group(1)] = output.groups()[1:]
                elif data:
                    data_unknown = int(data.group(1))
                    print(f"sym_data (qualified by sym_valid): unknown in {data.group(2)} samples, "
                          f"final {data.group(3)}")
                elif line.startswith("XPROP done at"):
                    done = True
                elif NOTE_LINE.match(line):
                    print(line)
                else:
                    failures.append(f"unparsed testbench line: {line}")
            elif re.search(r"ERROR|error:|Assertion|Segmentation", line):
                failures.append(f"simulator: {line.strip()}")
        if result.returncode != 0:
            failures.append(f"vvp exited with {result.returncode} ({out_dir / 'sim.log'})")
        if not done:
            failures.append(f"simulation did not reach its end ({out_dir / 'sim.log'})")
        if data_unknown:
            failures.append(f"sym_data unknown in {data_unknown} samples while sym_valid is 1")
    except Failure as error:
        failures.append(str(error))

    # REPORT
    rows = ["| Output | Unknown samples | First unknown (ns) | Final value |", "| --- | --- | --- | --- |"]
    for name in CONTROL:
        if name not in results:
            if simulated:
                failures.append(f"no result for {name}")
            rows.append(f"| {name} | - | - | - |")
            continue
        unknown, first, final = results[name]
        if int(unknown) > 0 or final not in ("0", "1"):
            failures.append(f"{name} unknown in {unknown} samples, first at {first} ns, final {final}")
        rows.append(f"| {name} | {unknown} | {first if float(first) >= 0 else '-'} | {final} |")
    report = "\n".join(rows)
    print(report)
    (out_dir / "report.md").write_text(report + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL xprop: {len(failures)} problems")
        return 1
    print(f"PASS xprop: {len(CONTROL)} control outputs known from reset to {args.run_ns / 1000:.1f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
