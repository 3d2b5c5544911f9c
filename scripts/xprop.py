#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import KIT, RESULTS, ROOT, Failure, cell_models, macro_models

CONTROL = ["sym_valid", "sym_hslot", "fb_drc[0]", "fb_drc[1]", "fb_drc[2]", "fb_drc[3]", "fb_rpc",
           "fb_strobe", "spi_miso", "irq"]

OUTPUT_LINE = re.compile(r"XPROP output (\S+) unknown (\d+) first (-?[\d.]+) final (\S+)$")
DATA_LINE = re.compile(r"XPROP data sym_data unknown_while_valid (\d+) unknown (\d+) final (\S+)$")
NOTE_LINE = re.compile(r"XPROP (check from [\d.]+ ns|reset released at [\d.]+ ns|forced \S+ to x at [\d.]+ ns"
                       r"|before reset [01xz]+)$")
PHASE_LINE = re.compile(r"XPROP phase (\w+) from ([\d.]+) ns$")
TOGGLE_LINE = re.compile(r"XPROP toggles (\S+) (\d+)$")
SCAN_LINE = re.compile(r"XPROP scan sym_data\[3:0\] unknown (\d+) of (\d+) shift cycles$")

# Each testbench and the top netlist that it reads by default. The modes run needs the
# scan chains, so it reads the final netlist.
BENCHES = {
    "reset": {"top": "xprop_tb", "netlist": "1_2_yosys.v", "name": "xprop"},
    "modes": {"top": "modes_xprop_tb", "netlist": "6_final.v", "name": "modes_xprop"},
}


def sources(args):
    """Design files for Icarus: the RTL, or the top netlist with the rake netlist."""
    if args.source == "rtl":
        package = ROOT / "rtl" / "fld_pkg.sv"
        files = [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
        return files, ["-gsupported-assertions"]
    top = Path(args.netlist or ROOT / RESULTS.format("yser_fld") / BENCHES[args.bench]["netlist"])
    rake = Path(args.rake_netlist or ROOT / RESULTS.format("rake") / "6_final.v")
    for path in (top, rake):
        if not path.is_file():
            raise Failure(f"no netlist {path}")
    return [top, rake], []


# SRAM CONTENT
# Run-time copy of the kit's SRAM core model whose array and output register start with
# random data, as silicon does. Without it every read of a word not yet written returns X,
# which the sample buffer's capture registers then carry along the chains.
def random_sram_core(out_dir):
    source = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not source.is_file():
        raise Failure(f"no SRAM core model at {source}")
    text = source.read_text()
    anchor = re.search(r"reg \[P_DATA_WIDTH-1:0\]\s+dr_r;", text)
    if not anchor:
        raise Failure(f"no output register dr_r in {source}")
    power_up = ("\ninteger power_up_word;\ninitial begin\n"
                "  for (power_up_word = 0; power_up_word < 2**P_ADDR_WIDTH; power_up_word = power_up_word + 1)\n"
                "    memory[power_up_word] = {$random, $random};\n"
                "  dr_r = {$random, $random};\nend\n")
    target = out_dir / "sram_core_random.v"
    target.write_text(text[:anchor.end()] + power_up + text[anchor.end():])
    return source, target


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s ({log_path})")


def phase_at(phases, when):
    """Name of the testbench phase that holds a time in ns."""
    name = None
    for phase, start in phases:
        if start <= when:
            name = phase
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", choices=sorted(BENCHES), default="reset")
    parser.add_argument("--source", choices=["netlist", "rtl"], default="netlist")
    parser.add_argument("--netlist", help="top netlist, the bench's default from the top's results")
    parser.add_argument("--rake-netlist", help="rake netlist, the final one by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run-ns", type=float, default=20000.0, help="length of the reset run")
    parser.add_argument("--load-cycles", type=int, default=4000, help="first load of the modes run")
    parser.add_argument("--shift-cycles", type=int, default=4000, help="checked shift of the modes run")
    parser.add_argument("--plusargs", default="", help="extra plusargs for the testbench")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    bench = BENCHES[args.bench]
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    failures = []
    results = {}
    toggles = {}
    phases = []
    scan_unknown = None
    simulated = False
    try:
        design, options = sources(args)
        for path in design:
            print(f"design {path}")
        models = cell_models(out_dir, q_delay="0.1") + macro_models(out_dir)
        if args.bench == "modes":
            kit_core, random_core = random_sram_core(out_dir)
            models = [random_core if path == kit_core else path for path in models]
            plusargs = [f"+load_cycles={args.load_cycles}", f"+shift_cycles={args.shift_cycles}"]
        else:
            plusargs = [f"+run_ns={args.run_ns}"]
        build = ["iverilog", "-g2012", *options, "-DFUNCTIONAL", "-o", str(out_dir / "xprop.vvp"),
                 "-s", bench["top"], str(ROOT / "tb" / f"{bench['top']}.sv"), *map(str, design),
                 *map(str, models)]
        start = time.time()
        result = run(build, out_dir / "build.log", args.timeout)
        if result.returncode != 0:
            tail = (out_dir / "build.log").read_text().strip().splitlines()[-3:]
            raise Failure(f"iverilog failed with {result.returncode} ({out_dir / 'build.log'}): "
                          + " | ".join(tail))
        built = time.time()
        simulate = ["vvp", "-n", str(out_dir / "xprop.vvp"), *plusargs, *args.plusargs.split()]
        result = run(simulate, out_dir / "sim.log", args.timeout, cwd=out_dir)
        simulated = True

        done = None
        data_unknown = None
        for line in (out_dir / "sim.log").read_text().splitlines():
            if line.startswith("XPROP"):
                output = OUTPUT_LINE.match(line)
                data = DATA_LINE.match(line)
                phase = PHASE_LINE.match(line)
                scan = SCAN_LINE.match(line)
                toggle = TOGGLE_LINE.match(line)
                if output:
                    results[output.group(1)] = output.groups()[1:]
                elif data:
                    data_unknown = int(data.group(1))
                    print(f"sym_data (qualified by sym_valid): unknown in {data.group(2)} samples, "
                          f"final {data.group(3)}")
                elif phase:
                    phases.append((phase.group(1), float(phase.group(2))))
                    print(line)
                elif toggle:
                    toggles[toggle.group(1)] = toggle.group(2)
                elif scan:
                    scan_unknown = (int(scan.group(1)), int(scan.group(2)))
                    print(f"scan outputs sym_data[3:0]: unknown in {scan.group(1)} of {scan.group(2)} shift cycles")
                elif line.startswith("XPROP done at"):
                    done = float(line.split()[3])
                elif NOTE_LINE.match(line):
                    print(line)
                else:
                    failures.append(f"unparsed testbench line: {line}")
            elif re.search(r"ERROR|error:|Assertion|Segmentation", line):
                failures.append(f"simulator: {line.strip()}")
        simulated_ns = done if done is not None else args.run_ns
        print(f"built in {built - start:.0f} s, simulated {simulated_ns / 1000:.1f} us in "
              f"{time.time() - built:.0f} s")
        if result.returncode != 0:
            failures.append(f"vvp exited with {result.returncode} ({out_dir / 'sim.log'})")
        if done is None:
            failures.append(f"simulation did not reach its end ({out_dir / 'sim.log'})")
        if data_unknown:
            failures.append(f"sym_data unknown in {data_unknown} samples while sym_valid is 1")
        if args.bench == "modes":
            if "shift" not in [phase for phase, _ in phases]:
                failures.append("the testbench reported no shift")
            if scan_unknown is None or scan_unknown[1] == 0:
                failures.append("no result for the scan outputs")
            elif scan_unknown[0] > 0:
                failures.append(f"scan outputs unknown in {scan_unknown[0]} of {scan_unknown[1]} shift cycles")
    except Failure as error:
        failures.append(str(error))

    # REPORT
    # The modes run adds the toggles of each output in the checked shift, as a sign that
    # chain data passed through it.
    extra = " Toggles in the shift |" if args.bench == "modes" else ""
    rows = [f"| Output | Unknown samples | First unknown (ns) | Final value |{extra}",
            "| --- | --- | --- | --- |" + (" --- |" if extra else "")]
    for name in CONTROL:
        toggled = f" {toggles.get(name, '-')} |" if extra else ""
        if name not in results:
            if simulated:
                failures.append(f"no result for {name}")
            rows.append(f"| {name} | - | - | - |{toggled}")
            continue
        unknown, first, final = results[name]
        if int(unknown) > 0 or final not in ("0", "1"):
            where = phase_at(phases, float(first)) if float(first) >= 0 else None
            failures.append(f"{name} unknown in {unknown} samples, first at {first} ns"
                            f"{f' ({where})' if where else ''}, final {final}")
        rows.append(f"| {name} | {unknown} | {first if float(first) >= 0 else '-'} | {final} |{toggled}")
    report = "\n".join(rows)
    print(report)
    (out_dir / "report.md").write_text(report + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {bench['name']}: {len(failures)} problems")
        return 1
    if args.bench == "modes":
        print(f"PASS {bench['name']}: {len(CONTROL)} control outputs known from reset through test mode, "
              f"a {args.shift_cycles}-cycle shift, the return to func mode and a reset")
    else:
        print(f"PASS {bench['name']}: {len(CONTROL)} control outputs known from reset to "
              f"{args.run_ns / 1000:.1f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
