#!/usr/bin/env python3
"""Writes design.json, designs/rake.json, designs/yser_fld_eco.json and designs/yser_fld_eco2.json
from the RTL files in rtl/."""
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RAKE_TOP = "rake"
# The rake's own sign-off bench: the workload, and the runs that reset it mid-run, move and
# assign fingers and replace a commit near a start event, which reach the finger settings,
# the first-report flags and the next-start copy.
RAKE_RUNS = ["+test=workload", "+test=resets", "+test=reassign", "+test=assign", "+test=fctl"]
CHIP_TOP = "yser_fld"


def modules():
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = path
    return found


def instantiated(path, names):
    text = re.sub(r"//.*", "", path.read_text())
    return {n for n in names if re.search(r"\b%s\b\s*(#\s*\(.*?\))?\s*\w+\s*\(" % n, text, re.S)}


def closure(top, mods):
    seen = []
    todo = [top]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.append(name)
        todo.extend(sorted(instantiated(mods[name], set(mods) - {name})))
    return seen


def ordered(names, mods):
    # package first, leaves before their parents
    files = ["rtl/fld_pkg.sv"]
    for name in reversed(names):
        rel = str(mods[name].relative_to(ROOT))
        if rel not in files:
            files.append(rel)
    return files


def main():
    mods = modules()
    if CHIP_TOP not in mods:
        sys.exit("rtl/yser_fld.sv is missing")
    chip_files = ordered(closure(CHIP_TOP, mods), mods)
    rake_files = ordered(closure(RAKE_TOP, mods), mods)
    rest = [f for f in chip_files if f not in rake_files or f == "rtl/fld_pkg.sv"]
    # The scan and reset benches under tb/ run on netlists through their own scripts.
    bench_files = ["tb/yser_fld_tb.sv"]
    runs_file = ROOT / "tb" / "runs.txt"
    runs = [line.strip() for line in runs_file.read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    # Every rake run is a run of make bench too, sign-off or bench alone.
    bench_runs = [line.strip().removeprefix("#") for line in runs_file.read_text().splitlines()
                  if line.startswith(("+", "#+"))]
    missing = [run for run in RAKE_RUNS if run not in bench_runs]
    if missing or len(RAKE_RUNS) > 12:
        sys.exit(f"RAKE_RUNS: {len(RAKE_RUNS)} runs, not in tb/runs.txt: {missing}")
    reset = {"port": "rst_n", "active": "low", "sync": False}
    chip = {
        "top": CHIP_TOP,
        "files": chip_files,
        "inc": [],
        "clocks": [
            {"port": "clk_core", "period_ns": 8.477, "target_ns": 8.477},
            {"port": "clk_sample", "period_ns": 25.431, "target_ns": 25.431},
            {"port": "spi_sck", "period_ns": 100.0, "target_ns": 100.0},
        ],
        "reset": reset,
        "bench": {"top": "yser_fld_tb", "files": bench_files, "inc": [],
                  "data": ["tests/cases"], "seconds": 40, "plusargs": runs},
        "spec": "doc/spec.rst",
        "model": "model/fld_model.py",
        "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                   "RM_IHPSG13_1P_256x32_c2_bm_bist", "rake"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/yser_fld/config.mk",
                 "sdc": ["constraints/yser_fld_func.sdc"]},
        "goal": {"figure": "bench_chip_cycles", "claimed": 96.0},
        "lineage": {"kind": "own", "documents": []},
    }
    rake = {
        "top": RAKE_TOP,
        "files": rake_files,
        "inc": [],
        "clocks": [{"port": "clk_core", "period_ns": 8.477, "target_ns": 8.477}],
        "reset": reset,
        "bench": {"top": "yser_fld_tb", "files": rest + bench_files, "inc": [],
                  "data": ["tests/cases"], "seconds": 40,
                  "instance": "dut.u_rake", "plusargs": RAKE_RUNS},
        "spec": "doc/spec.rst",
        "model": "model/fld_model.py",
        "macros": [],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/rake/config.mk", "sdc": ["constraints/rake_func.sdc"]},
        "goal": {"figure": "bench_chip_cycles", "claimed": 96.0},
        "lineage": {"kind": "own", "documents": []},
    }
    # The pilot-filter ECO reads the patched copies that make builds under build/eco.
    eco_runs_file = ROOT / "eco" / "runs.txt"
    eco_runs = [line.strip() for line in eco_runs_file.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    eco_bench = ["build/eco/tb/yser_fld_tb.sv" if (ROOT / "eco" / "tb.patch").exists() else "tb/yser_fld_tb.sv"]
    eco = dict(chip)
    eco["files"] = [f.replace("rtl/", "build/eco/rtl/", 1) for f in chip_files]
    eco["bench"] = dict(chip["bench"], files=eco_bench, plusargs=eco_runs)
    eco["model"] = "build/eco/model/fld_model.py"
    # The decision-point ECO reads the copies that make builds under build/decision.
    decision_runs_file = ROOT / "eco" / "decision" / "signoff_runs.txt"
    decision_runs = [line.strip() for line in decision_runs_file.read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
    all_runs = [line.strip() for line in (ROOT / "eco" / "decision" / "runs.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    missing = [run for run in decision_runs if run not in all_runs]
    if missing or len(decision_runs) > 12:
        sys.exit(f"eco/decision/signoff_runs.txt: {len(decision_runs)} runs, not in runs.txt: {missing}")
    decision = dict(chip)
    decision["files"] = [f.replace("rtl/", "build/decision/rtl/", 1) for f in chip_files]
    decision["bench"] = dict(chip["bench"], files=["build/decision/tb/yser_fld_tb.sv"], plusargs=decision_runs)
    decision["model"] = "build/decision/model/fld_model.py"
    (ROOT / "design.json").write_text(json.dumps(chip, indent=2) + "\n")
    (ROOT / "designs").mkdir(exist_ok=True)
    (ROOT / "designs" / "rake.json").write_text(json.dumps(rake, indent=2) + "\n")
    (ROOT / "designs" / "yser_fld_eco.json").write_text(json.dumps(eco, indent=2) + "\n")
    (ROOT / "designs" / "yser_fld_eco2.json").write_text(json.dumps(decision, indent=2) + "\n")


if __name__ == "__main__":
    main()
