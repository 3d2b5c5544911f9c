import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# Rule names of the deck by layer: global rules, then those on 800 um windows.
RULES = {
    "Activ": r"AFil\.g\d*",
    "GatPoly": r"GFil\.g",
    "TopMetal1": r"TM1\.[cd]",
    "TopMetal2": r"TM2\.[cd]",
    "LBE": r"LBE\.i",
}
for number in range(1, 6):
    RULES[f"Metal{number}"] = rf"M{number}(\.[jk]|Fil\.[hk])"

arguments = argparse.ArgumentParser()
arguments.add_argument("--gds", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--folder", required=True)
arguments.add_argument("--threads", type=int, default=4)
options = arguments.parse_args()


def fail(text):
    print(f"FAIL density: {text}")
    sys.exit(1)


# RUN
# The kit's runner with only its density deck. Its precheck switch leaves out the slit
# rules (Slt.i), which are no density rules and took half of the deck's time on the rake.
# Sign-off's drc still judges them.
runner = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
folder = Path(options.folder).resolve()
folder.mkdir(parents=True, exist_ok=True)
for old in list(folder.glob("*.lyrdb")) + list(folder.glob("*.log")):
    old.unlink()
gds = Path(options.gds).resolve()
if not gds.is_file():
    fail(f"no layout {gds}")
with open(folder / "run_drc.log", "w") as log:
    subprocess.run([sys.executable, str(runner), f"--path={gds}", "--density_only", f"--run_dir={folder}",
                    f"--topcell={options.top}", f"--density_thr={options.threads}", "--precheck_drc"],
                   stdout=log, stderr=subprocess.STDOUT, check=False)

# READ
deck_log = folder / f"{gds.stem}_{options.top}_density.log"
report = folder / f"{gds.stem}_{options.top}_density.lyrdb"
text = deck_log.read_text() if deck_log.is_file() else ""
if "density table completed" not in text:
    fail(f"the density deck did not finish; see {folder / 'run_drc.log'}")
if not report.is_file():
    fail(f"the density deck wrote no report {report}")

figures = {}
for name, value, limits in re.findall(r"(\w+) +Density % = +([\d.]+)% +(.*)", text):
    figures[name] = (float(value), limits.strip())
missing = [name for name in LAYERS if name not in figures]
if missing:
    fail(f"the deck's table has no figure for {', '.join(missing)}")

markers = {}
root = ElementTree.parse(report).getroot()
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    markers[rule] = markers.get(rule, 0) + 1

# REPORT
print(f"{'layer':<10} {'density':>8}  {'limits':<32} markers")
broken = []
for name in LAYERS:
    value, limits = figures[name]
    found = {rule: count for rule, count in markers.items() if re.fullmatch(RULES[name], rule)}
    broken.extend(found)
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "none"
    print(f"{name:<10} {value:7.2f}%  {limits:<32} {listed}")
others = sorted(set(markers) - set(broken))
if others:
    fail(f"markers of unknown rules {', '.join(others)}")
if broken:
    fail(", ".join(sorted(broken)))
print(f"PASS density: {options.top} in {gds}")
