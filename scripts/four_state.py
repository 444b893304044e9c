#!/usr/bin/env python3
# usage: scripts/four_state.py [--out DIR] [--substitute RTL_FILE=COPY ...]
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/four_state_tb.sv"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv"]
TIMEOUT_S = 1500

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/four_state")
parser.add_argument("--substitute", action="append", default=[],
                    help="compile COPY in place of RTL_FILE")
arguments = parser.parse_args()

design = json.loads((ROOT / "design.json").read_text())
files = design["files"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/macros").glob("*.sv"))
for pair in arguments.substitute:
    original, _, copy = pair.partition("=")
    if original not in files or not Path(copy).is_file():
        sys.exit(f"FAIL four_state: cannot substitute {copy!r} for {original!r}")
    files[files.index(original)] = str(Path(copy).resolve())
    print(f"NOTE {original} replaced by {copy}")

out = ROOT / arguments.out
out.mkdir(parents=True, exist_ok=True)
image = out / "four_state.vvp"
log = out / "four_state.log"

# the bench comes first so that its time scale covers the RTL
sources = [BENCH] + CELL_MODELS + files
start = time.monotonic()
compiled = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + sources,
                          cwd=ROOT, capture_output=True, text=True)
compile_s = time.monotonic() - start
if compiled.returncode != 0:
    print(compiled.stdout + compiled.stderr)
    print(f"FAIL four_state: iverilog exit {compiled.returncode}")
    sys.exit(1)

start = time.monotonic()
try:
    ran = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    print(f"FAIL four_state: simulation still running after {TIMEOUT_S} s")
    sys.exit(1)
run_s = time.monotonic() - start
log.write_text(ran.stdout + ran.stderr)

lines = [line for line in ran.stdout.splitlines() if line.strip() and "$finish called" not in line]
for line in lines:
    if line.startswith(("FOUR-STATE", "four_state")):
        print(line)
shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
print(f"four_state: compile {compile_s:.1f} s, simulation {run_s:.1f} s, log {shown}")

passed = (ran.returncode == 0 and bool(lines) and lines[-1] == "FOUR-STATE PASS"
          and not any(line.startswith("FOUR-STATE FAIL") for line in lines))
if not passed:
    print(f"FAIL four_state: vvp exit {ran.returncode}, last line {lines[-1] if lines else 'none'!r}")
    sys.exit(1)
print("PASS four_state")
