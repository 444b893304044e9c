# Holds a placed or routed level to the specification's targets that sign-off does not measure.
# usage: openroad -python -exit scripts/check_targets.py LEVEL DATABASE
import sys
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings as level_settings

# the specification's targets
UTILISATION_TARGET = 53.0
UTILISATION_RANGE = (50.0, 56.0)
ASPECT_RANGE = (1.4, 1.6)
SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

if len(sys.argv) != 3:
    sys.exit("usage: check_targets.py LEVEL DATABASE")
level, database = sys.argv[1], sys.argv[2]
if not Path(database).is_file():
    print(f"FAIL database {database} is missing")
    sys.exit(1)
cfg = level_settings.load(level)
partitions = cfg["design"].get("partitions", [])

technology = Tech()
design = Design(technology)
design.readDb(database)
block = design.getBlock()
if block is None or block.getName() != cfg["design"]["top"]:
    print(f"FAIL database {database} does not hold {cfg['design']['top']}")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
failures = []


def result(name, value, bound, passed):
    print(f"{'PASS' if passed else 'FAIL'} {name:34s} {value:>12}   {bound}")
    if not passed:
        failures.append(name)


def note(name, value, detail):
    print(f"NOTE {name:34s} {value:>12}   {detail}")


def um(value):
    return value / dbu


# A database counts as routed once its signal nets carry wires.
signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
wired = sum(1 for net in signal_nets if net.getWire() is not None)
routed = wired > 0
note("database", "routed" if routed else "placed", f"{wired} of {len(signal_nets)} signal nets carry wires")

# instances
macros = []
cells = []
physical = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.isFiller() or master.getType() in PHYSICAL_ONLY:
        physical.append(inst)
    else:
        cells.append(inst)


def area(instances):
    return sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in instances)


# utilisation: cells, taps and macros over the core, fillers aside
core = block.getCoreArea()
die = block.getDieArea()
core_area = um(core.dx()) * um(core.dy())
occupied = area(cells) + area(macros) + area([inst for inst in physical if not inst.getMaster().isFiller()])
utilisation = 100 * occupied / core_area
if partitions:
    note("utilisation %", f"{utilisation:.1f}", "top level, no target")
elif routed:
    low, high = UTILISATION_RANGE
    result("utilisation %", f"{utilisation:.1f}", f"{low} to {high} (target {UTILISATION_TARGET})",
           low <= utilisation <= high)
else:
    note("utilisation %", f"{utilisation:.1f}", f"target {UTILISATION_TARGET} once routed")
if not partitions and cfg["floorplan"]["utilisation_target"] != UTILISATION_TARGET:
    result("flow utilisation target %", cfg["floorplan"]["utilisation_target"], f"= {UTILISATION_TARGET}", False)

# outline
width, height = um(die.dx()), um(die.dy())
aspect = max(width, height) / min(width, height)
outline = f"{width:.2f} x {height:.2f} um"
if partitions:
    note("outline aspect", f"{aspect:.3f}", f"{outline}, top level, no target")
else:
    low, high = ASPECT_RANGE
    result("outline aspect", f"{aspect:.3f}", f"{low} to {high} ({outline})", low <= aspect <= high)

# threshold voltage mix
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = 100 * slvt / len(cells) if cells else 100.0
result("SLVT share %", f"{share:.1f}", f"<= {SLVT_MAX_PCT} ({slvt} of {len(cells)} logic cells)",
       bool(cells) and share <= SLVT_MAX_PCT)

# channel between the two partitions of each row
if partitions:
    if cfg["floorplan"]["channel_max"] > CHANNEL_MAX_UM:
        result("flow channel_max um", cfg["floorplan"]["channel_max"], f"<= {CHANNEL_MAX_UM}", False)
    copies = [inst for inst in macros if inst.getMaster().getName() in partitions]
    rows = {}
    for inst in copies:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    shapes = sorted(len(row) for row in rows.values())
    result("partition rows", f"{len(copies)} in {len(rows)}", "two rows of two", shapes == [2, 2])
    for y_min, row in sorted(rows.items()):
        if len(row) != 2:
            continue
        west, east = sorted(row, key=lambda inst: inst.getBBox().xMin())
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        result(f"channel {west.getName()}|{east.getName()} um", f"{channel:.2f}", f"0 to {CHANNEL_MAX_UM}",
               0 <= channel <= CHANNEL_MAX_UM)

print(f"check_targets: {level}: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
