# Setup WNS of the placement, clock tree and global route stages, less their margins, against sign-off.
# usage: python3 scripts/stage_margin.py LEVEL SIGNOFF_DIR [--build build/LEVEL] [--margins build/tech/margins.json]
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(prog="stage_margin.py")
parser.add_argument("level")
parser.add_argument("signoff", help="folder of a whole sign-off run, build/signoff/NAME")
parser.add_argument("--build")
parser.add_argument("--margins", default="build/tech/margins.json")
parser.add_argument("--bound", type=float, default=20.0, help="most a stage may read above sign-off, ps")
arguments = parser.parse_args()
build = Path(arguments.build or f"build/{arguments.level}")
reports = build / "reports"
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    return path.read_text()


# stage margins of the technology set-up
tech = read(Path(arguments.margins))
margins = json.loads(tech)["margins"] if tech else {}

# Sign-off's setup slack per mode at the slow corner, from its report
signoff = {}
report_text = read(Path(arguments.signoff) / "report.json")
if report_text:
    report = json.loads(report_text)
    if report.get("top") != arguments.level:
        fail(f"{arguments.signoff} is a run of {report.get('top')}, not {arguments.level}")
    if report.get("early") or "slack" in report.get("not_run", []):
        fail(f"{arguments.signoff} did not time the layout (early run, or slack not run)")
    figures = {}
    for check in report.get("checks", {}).values():
        figures.update(check.get("figures", {}))
    figures.update(report.get("figures", {}))
    for name, value in figures.items():
        match = re.fullmatch(r"setup_slack_([a-z0-9]+)_(ss|SS)_ns", name)
        # checks also give per-item tables, which are not figures
        if match and isinstance(value, (int, float)):
            signoff[match.group(1)] = 1000.0 * float(value)
if report_text and not signoff:
    fail(f"{arguments.signoff}/report.json gives no setup_slack_MODE_SS_ns figure")

# Stage figures. Placement is timed per mode with ideal clocks. The clock
# tree and global route stages time the functional SDC with scan_en and
# test_mode left free, so they answer to the worst mode of sign-off.
rows = []
for mode in ("func", "shift"):
    text = read(reports / f"place_{mode}.summary.txt")
    if text is None:
        continue
    slacks = [float(value) for value in re.findall(rf"^{mode}\s+\S+\s+WNS\s+(-?[\d.]+) ps", text, re.M)]
    if not slacks:
        fail(f"{reports}/place_{mode}.summary.txt gives no WNS")
        continue
    rows.append(("place", mode, min(slacks), mode))

for stage, report_name, margin_name in (("cts", "cts_timing.txt", "cts"), ("groute", "groute_timing.txt", "grt")):
    text = read(reports / report_name)
    if text is None:
        continue
    match = re.search(rf"^{stage}\s+ss\s+setup\s+WNS\s+(-?[\d.]+) ps", text, re.M)
    if not match:
        fail(f"{reports}/{report_name} gives no ss setup WNS")
        continue
    rows.append((stage, "both", float(match.group(1)), "worst"))

# table
print(f"{arguments.level}: stage WNS less its margin against sign-off at SS, bound {arguments.bound:.0f} ps")
print(f"{'stage':8s} {'mode':6s} {'WNS':>9s} {'margin':>7s} {'net':>9s} {'sign-off':>9s} {'optimism':>9s}  verdict")
for stage, mode, wns, against in rows:
    margin_key = "grt" if stage == "groute" else stage
    if margin_key not in margins:
        fail(f"no setup margin for {stage} in {arguments.margins}")
        continue
    margin = margins[margin_key]["setup"]
    if against == "worst":
        reference = min(signoff.values()) if signoff else None
    else:
        reference = signoff.get(against)
    net = wns - margin
    if reference is None:
        print(f"{stage:8s} {mode:6s} {wns:9.1f} {margin:7.0f} {net:9.1f} {'none':>9s} {'':>9s}  FAIL")
        failures.append(f"{stage} {mode} has no sign-off figure")
        continue
    optimism = net - reference
    verdict = "pass" if optimism <= arguments.bound else "FAIL"
    print(f"{stage:8s} {mode:6s} {wns:9.1f} {margin:7.0f} {net:9.1f} {reference:9.1f} {optimism:+9.1f}  {verdict}")
    if verdict == "FAIL":
        failures.append(f"{stage} {mode}")

if len(rows) < 4:
    fail(f"{len(rows)} of 4 stage figures found")
if failures:
    print(f"FAIL stage margins, faults above: {len(failures)}")
    sys.exit(1)
print(f"PASS no stage reads more than {arguments.bound:.0f} ps above sign-off")
