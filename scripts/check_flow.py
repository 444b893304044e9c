# Fails a placed level on what must never pass CI: an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
# usage: openroad -python -exit scripts/check_flow.py LEVEL BUILD_DIR
import re
import sys
from pathlib import Path

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: check_flow.py LEVEL BUILD_DIR")
level, build = sys.argv[1], Path(sys.argv[2])
failures = []


def result(name, count, detail=""):
    print(f"{'PASS' if count == 0 else 'FAIL'} {name:34s} {count:6d}  {detail}")
    if count:
        failures.append(name)


def read(path):
    if not path.is_file():
        print(f"FAIL missing {path}")
        failures.append(str(path))
        return ""
    return path.read_text()


# unconstrained endpoints and other timing set-up faults, functional mode
setup_report = read(build / "reports" / "place_func.check_setup.txt")
lines = [line for line in setup_report.splitlines() if line.strip()]
result("check_setup lines (func)", len(lines), lines[0] if lines else "")

# constraints that match nothing, in every mode's timing session
report_log = read(build / "logs" / "report.log")
unmatched = [line for line in report_log.splitlines()
             if re.search(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matches no|no objects)", line)]
result("SDC objects matching nothing", len(unmatched), unmatched[0] if unmatched else "")
errors = [line for line in report_log.splitlines() if "[ERROR" in line]
result("errors in the timing sessions", len(errors), errors[0] if errors else "")

# macros: placed, inside the core, apart from each other
technology = Tech()
design = Design(technology)
database = build / "place.odb"
if not database.is_file():
    print(f"FAIL missing {database}")
    sys.exit(1)
design.readDb(str(database))
block = design.getBlock()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
illegal = []
for inst in macros:
    box = inst.getBBox()
    if not inst.isPlaced():
        illegal.append(f"{inst.getName()} not placed")
    elif box.xMin() < core.xMin() or box.yMin() < core.yMin() \
            or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        illegal.append(f"{inst.getName()} outside the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            illegal.append(f"{first.getName()} overlaps {second.getName()}")
result("illegal macros", len(illegal), illegal[0] if illegal else f"{len(macros)} macros")

# every supply pin of every instance on a supply net
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
result("unconnected supply pins", len(unconnected), unconnected[0] if unconnected else "")

print(f"check_flow {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
