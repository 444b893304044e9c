# Macro and pin placement on OpenDB. Objects are found by master and name,
# positions follow from the outline and the level's settings.
import fnmatch
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as level_settings

build = Path(os.environ["BUILD_DIR"])
level = os.environ["LEVEL"]
cfg = level_settings.load(level)

technology = Tech()
design = Design(technology)
design.readDb(str(build / "floorplan_outline.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tech = block.getTech()


def to_dbu(value):
    return int(round(value * dbu))


core = block.getCoreArea()
die = block.getDieArea()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def track_grid(layer_name, vertical):
    """Origin and pitch of a layer's tracks across the direction of its wires."""
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if vertical:
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    return origin, step


def snap(value, origin, step, upward):
    offset = (value - origin) % step
    if offset == 0:
        return value
    return value - offset + step if upward else value - offset


def pin_centre_y(master, orient):
    """Centre height of the master's first signal pin once placed in orient."""
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) // 2
                return master.getHeight() - centre if orient in ("MX", "R180") else centre
    raise SystemExit(f"floorplan: {master.getName()} has no signal pin")


def place(inst, x, y, orient, upward):
    master = inst.getMaster()
    layer = None
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer().getName()
            break
    # Macro pins run on a horizontal layer: put their centres on its tracks.
    origin, step = track_grid(layer, vertical=False)
    centre = pin_centre_y(master, orient)
    y = snap(y + centre, origin, step, upward) - centre
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} {master.getName()} {orient} at "
          f"({x / dbu:.3f}, {y / dbu:.3f})")


def find_macros(master_name, order):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    ordered = []
    for key in order:
        matches = [inst for inst in found if key in inst.getName().replace("\\", "")]
        if len(matches) != 1:
            raise SystemExit(f"floorplan: {key} matches {len(matches)} instances of {master_name}")
        ordered.append(matches[0])
    if len(ordered) != len(found):
        raise SystemExit(f"floorplan: {len(found)} instances of {master_name}, {len(ordered)} named in the settings")
    return ordered


# Each group stands in mirrored pairs on one core edge: the west macro of a
# pair is mirrored so that both pin edges face the channel between them. Spread
# pairs run from the west core edge to the east one, others are centred.
site_width = block.getRows()[0].getSite().getWidth()
centre_x = (core.xMin() + core.xMax()) // 2
for group in cfg["macros"]["group"]:
    members = find_macros(group["master"], group["order"])
    if len(members) % 2:
        raise SystemExit(f"floorplan: {group['master']} does not come in pairs")
    width = members[0].getMaster().getWidth()
    height = members[0].getMaster().getHeight()
    channel = to_dbu(group["channel"])
    pair_width = 2 * width + channel
    pairs = len(members) // 2
    if group["spread"]:
        free = core.dx() - pairs * pair_width
        if free < 0:
            raise SystemExit(f"floorplan: the {group['master']} pairs are wider than the core")
        starts = [core.xMin() + index * pair_width + (free * index // (pairs - 1) if pairs > 1 else free // 2)
                  for index in range(pairs)]
    elif group.get("align") == "west":
        starts = [core.xMin() + index * pair_width for index in range(pairs)]
    else:
        west = centre_x - pairs * pair_width // 2
        west -= (west - core.xMin()) % site_width
        starts = [west + index * pair_width for index in range(pairs)]
    if group["edge"] == "south":
        y, upward = core.yMin(), True
    elif group["edge"] == "north":
        y, upward = core.yMax() - height, False
    else:
        raise SystemExit(f"floorplan: edge {group['edge']} is not south or north")
    for index, x in enumerate(starts):
        place(members[2 * index], x, y, "MY", upward)
        place(members[2 * index + 1], x + width + channel, y, "R0", upward)

    # The lower part of a channel carries wires only. A cell there that talks
    # to another channel would need a horizontal track across an SRAM, and
    # the SRAMs leave none below M5.
    if "wires_only_height" in group:
        wires_only = to_dbu(group["wires_only_height"])
        bottom = y if upward else y + height - wires_only
        for x in starts:
            box = odb.Rect(x + width, bottom, x + width + channel, bottom + wires_only)
            odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for row in list(block.getRows()):
                row_box = row.getBBox()
                if (row_box.yMin() >= box.yMax() or row_box.yMax() <= box.yMin()
                        or row_box.xMax() <= box.xMin() or row_box.xMin() >= box.xMax()):
                    continue
                site = row.getSite()
                pieces = [(row_box.xMin(), box.xMin()), (box.xMax(), row_box.xMax())]
                name, y_row, orient = row.getName(), row_box.yMin(), row.getOrient()
                odb.dbRow_destroy(row)
                for index, (west, east) in enumerate(pieces):
                    sites = (east - west) // site.getWidth()
                    if sites > 0:
                        odb.dbRow_create(block, f"{name}_{index}", site, west, y_row, orient, "HORIZONTAL",
                                         sites, site.getWidth())

# Pins on the north edge, on the tracks of a vertical layer, clear of the
# supply straps of that layer.
pins = cfg["pins"]
pin_layer = tech.findLayer(pins["layer"])
track_origin, track_step = track_grid(pins["layer"], vertical=True)
pitch = pins["pitch_tracks"] * track_step
gap = to_dbu(pins["group_gap"])
length = to_dbu(pins["length"])
half_width = pin_layer.getWidth() // 2

pdn = cfg["pdn"]
strap_pitch = to_dbu(pdn["m5_pitch"])
strap_start = core.xMin() + to_dbu(pdn["m5_offset"])
strap_span = 2 * to_dbu(pdn["m5_width"]) + to_dbu(pdn["m5_spacing"])
clearance = 2 * track_step


def clear_of_straps(x):
    offset = (x - strap_start) % strap_pitch
    return clearance <= offset <= strap_pitch - strap_span - clearance


bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
taken = set()


def group_terms(patterns):
    groups = []
    for pattern in patterns:
        names = sorted((name for name in bterms if fnmatch.fnmatch(name, pattern) and name not in taken), key=natural_key)
        if not names:
            raise SystemExit(f"floorplan: pin pattern {pattern} matches no port")
        taken.update(names)
        groups.append(names)
    return groups


def lay_out(groups, start):
    """Track positions for the groups from start eastward; returns them and the end."""
    positions = []
    x = snap(start, track_origin, track_step, upward=True)
    for group_index, names in enumerate(groups):
        if group_index:
            x = snap(x + gap, track_origin, track_step, upward=True)
        for name in names:
            while not clear_of_straps(x):
                x += track_step
            positions.append((name, x))
            x += pitch
    return positions, x - pitch


centre_groups = group_terms(pins["centre"])
west_groups = group_terms(pins["west"])
east_groups = group_terms(pins["east"])
missing = sorted(set(bterms) - taken)
if missing:
    raise SystemExit(f"floorplan: no pin group for {' '.join(missing[:8])}")

# centre group about the core centre, the others packed against it
trial, trial_end = lay_out(centre_groups, 0)
centre_positions, centre_end = lay_out(centre_groups, centre_x - trial_end // 2)
centre_start = centre_positions[0][1]
trial, trial_end = lay_out(west_groups, 0)
west_positions, west_end = lay_out(west_groups, centre_start - gap - trial_end - 2 * pitch)
east_positions, east_end = lay_out(east_groups, centre_end + gap)
if west_positions[0][1] < core.xMin() or east_end > core.xMax():
    raise SystemExit("floorplan: the pins do not fit on the north edge")

for name, x in west_positions + centre_positions + east_positions:
    bterm = bterms[name]
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, pin_layer, x - half_width, die.yMax() - length, x + half_width, die.yMax())
    bpin.setPlacementStatus("FIRM")
print(f"floorplan: {len(taken)} pins on {pins['layer']} from x = {west_positions[0][1] / dbu:.2f} "
      f"to {east_end / dbu:.2f}, taps from {centre_start / dbu:.2f} to {centre_end / dbu:.2f}")

design.writeDb(str(build / "floorplan_macros.odb"))
