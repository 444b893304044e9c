# Unit R and C of the estimates per layer against extraction of a routed level.
# usage: openroad -python -exit scripts/rc_correlation.py LEVEL [--db ODB] [--spef SPEF] [--rc RC_TCL]
import argparse
import re
import sys
from pathlib import Path

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="rc_correlation.py")
parser.add_argument("level")
parser.add_argument("--db")
parser.add_argument("--spef")
parser.add_argument("--rc", default="build/tech/rc.tcl")
parser.add_argument("--bound", type=float, default=5.0, help="largest difference, percent")
parser.add_argument("--share", type=float, default=3.0, help="least share of the wire for a layer to be judged, percent")
parser.add_argument("--min-length", type=float, default=5.0, help="shortest net fitted, um")
parser.add_argument("--min-nets", type=int, default=200)
arguments = parser.parse_args()
database = Path(arguments.db or f"build/{arguments.level}/final.odb")
spef = Path(arguments.spef or f"build/{arguments.level}/final.spef")
rc_file = Path(arguments.rc)



def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


for path in (database, spef, rc_file):
    if not path.is_file():
        fail(f"{path} is missing")


# estimates
estimate = {}
wire_rc = {}
for number, line in enumerate(rc_file.read_text().splitlines(), start=1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    match = re.fullmatch(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
    if match:
        estimate[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        continue
    match = re.fullmatch(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
    if match:
        wire_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        continue
    # cut resistances are the kit's, not estimates
    if re.fullmatch(r"set_layer_rc -via \S+ -resistance \S+", line):
        continue
    fail(f"{rc_file}:{number} not understood: {line}")
if not estimate:
    fail(f"{rc_file} sets no layer RC")

# Extracted totals per net. Names lose their escapes on both sides, since
# the SPEF writer escapes brackets and dots that the database keeps bare.
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}


def plain(name):
    return name.replace("\\", "")


names = {}
extracted = {}
scale = {"C": None, "R": None}
section = None
current = None
unparsed = []
with open(spef) as handle:
    for number, raw in enumerate(handle, start=1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        fields = line.split()
        keyword = fields[0]
        if re.fullmatch(r"\*\d+", keyword) and section in ("*NAME_MAP", "*PORTS"):
            if section == "*NAME_MAP":
                names[keyword] = fields[1]
        elif keyword in ("*C_UNIT", "*R_UNIT"):
            unit = fields[2].upper()
            if unit not in UNITS:
                fail(f"{spef}:{number} unit {fields[2]}")
            scale[keyword[1]] = float(fields[1]) * UNITS[unit]
        elif keyword == "*D_NET":
            current = [float(fields[2]), 0.0]
            extracted[plain(names.get(fields[1], fields[1]))] = current
            section = None
        elif keyword == "*END":
            current = None
            section = None
        elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = keyword
        elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
            pass
        elif section == "*CAP" and keyword.isdigit() and len(fields) in (3, 4):
            pass
        elif section == "*RES" and keyword.isdigit() and len(fields) == 4:
            current[1] += float(fields[3])
        elif section == "*PORTS":
            pass
        elif keyword.startswith("*") and current is None:
            section = None
        else:
            unparsed.append(f"{number}: {line}")
if unparsed:
    fail(f"{len(unparsed)} SPEF lines not understood, first {unparsed[0]}")
if scale["C"] is None or scale["R"] is None:
    fail(f"{spef} gives no C or R unit")
if not extracted:
    fail(f"{spef} holds no net")

# Routed length per layer and vias per cut layer for each signal net.
# A segment's box carries half its width at each end, so its length is
# the long side less the short one.
technology = Tech()
design = Design(technology)
design.readDb(str(database))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routing = [layer.getName() for layer in block.getTech().getLayers()
           if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "CUT"]

rows = []
missing = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(routing, 0.0)
    vias = dict.fromkeys(cuts, 0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"a via of {net.getName()} has no master")
                vias[via.getTopLayer().getLowerLayer().getName()] += 1
                continue
            box = shape.getBox()
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in lengths:
                fail(f"a wire of {net.getName()} is on no routing layer")
            long_side, short_side = max(box.dx(), box.dy()), min(box.dx(), box.dy())
            lengths[layer.getName()] += (long_side - short_side) / dbu
    total = sum(lengths.values())
    if total < arguments.min_length:
        continue
    name = plain(net.getName())
    if name not in extracted:
        missing.append(name)
        continue
    capacitance, resistance = extracted[name]
    rows.append((net.getSigType(), lengths, vias, capacitance * scale["C"], resistance * scale["R"]))

if missing:
    fail(f"{len(missing)} routed nets are not in {spef}, first {missing[0]}")
if len(rows) < arguments.min_nets:
    fail(f"{len(rows)} routed nets of {arguments.min_length} um or more, at least {arguments.min_nets} needed")

# Least squares over the nets, one unknown per routed layer that carries
# wire and one per via layer, so that via resistance stays out of the wire's.
layers = [layer for layer in routing if sum(row[1][layer] for row in rows) > 0]
via_layers = [cut for cut in cuts if sum(row[2][cut] for row in rows) > 0]
matrix = numpy.array([[row[1][layer] for layer in layers] + [row[2][cut] for cut in via_layers] for row in rows])
capacitance = numpy.array([row[3] for row in rows])
resistance = numpy.array([row[4] for row in rows])
fit_c = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
fit_r = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
residual_c = numpy.linalg.norm(matrix @ fit_c - capacitance) / numpy.linalg.norm(capacitance)
residual_r = numpy.linalg.norm(matrix @ fit_r - resistance) / numpy.linalg.norm(resistance)

wire_total = sum(sum(row[1].values()) for row in rows)
print(f"{arguments.level}: {len(rows)} nets, {wire_total:.0f} um of wire, residual R {100 * residual_r:.1f}%, C {100 * residual_c:.1f}%")
print(f"{'layer':6s} {'share %':>8s} {'R est':>10s} {'R ext':>10s} {'dR %':>7s} {'C est':>8s} {'C ext':>8s} {'dC %':>7s}  verdict")

failures = []
judged = 0
for index, layer in enumerate(layers):
    share = 100 * sum(row[1][layer] for row in rows) / wire_total
    if layer not in estimate:
        fail(f"{layer} carries {share:.1f}% of the wire and has no estimate in {rc_file}")
    r_estimate, c_estimate = estimate[layer]
    r_extracted, c_extracted = fit_r[index], fit_c[index]
    r_difference = 100 * (r_estimate - r_extracted) / r_extracted
    c_difference = 100 * (c_estimate - c_extracted) / c_extracted
    if share <= arguments.share:
        verdict = "not judged"
    elif abs(r_difference) > arguments.bound or abs(c_difference) > arguments.bound:
        verdict = "FAIL"
        failures.append(layer)
        judged += 1
    else:
        verdict = "pass"
        judged += 1
    print(f"{layer:6s} {share:8.1f} {r_estimate:10.3e} {r_extracted:10.3e} {r_difference:+7.1f} "
          f"{c_estimate:8.4f} {c_extracted:8.4f} {c_difference:+7.1f}  {verdict}")

for index, cut in enumerate(via_layers, start=len(layers)):
    print(f"{cut:6s} {'via':>8s} {'':>10s} {fit_r[index]:10.3e} kohm a via, {fit_c[index]:.4f} fF a via")

# The layer-averaged set_wire_rc values, against all nets of each kind with
# a single unknown for wire; shown for reference only.
for kind, (r_estimate, c_estimate) in wire_rc.items():
    chosen = [row for row in rows if (row[0] == "CLOCK") == (kind == "clock")]
    if not chosen:
        print(f"{kind:6s} no routed nets")
        continue
    single = numpy.array([[sum(row[1].values())] + [row[2][cut] for cut in via_layers] for row in chosen])
    r_extracted = numpy.linalg.lstsq(single, numpy.array([row[4] for row in chosen]), rcond=None)[0][0]
    c_extracted = numpy.linalg.lstsq(single, numpy.array([row[3] for row in chosen]), rcond=None)[0][0]
    print(f"{kind:6s} {len(chosen):>8d} {r_estimate:10.3e} {r_extracted:10.3e} "
          f"{100 * (r_estimate - r_extracted) / r_extracted:+7.1f} {c_estimate:8.4f} {c_extracted:8.4f} "
          f"{100 * (c_estimate - c_extracted) / c_extracted:+7.1f}  set_wire_rc, not judged")

if not judged:
    fail(f"no layer carries more than {arguments.share}% of the wire")
if failures:
    fail(f"{' '.join(failures)} more than {arguments.bound}% from extraction")
print(f"PASS every layer over {arguments.share}% of the wire within {arguments.bound}% of extraction")
