# Top floorplan on OpenDB: outline from the slice abstract, slices, snapshot
# SRAMs, pins and the register regions of the spine.
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as level_settings

build = Path(os.environ["BUILD_DIR"])
cfg = level_settings.load(os.environ["LEVEL"])
tech_setup = json.load(open(Path(os.environ["TECH_DIR"]) / "tech.json"))

technology = Tech()
design = Design(technology)
design.readDb(str(build / "floorplan_outline.odb"))
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
tech = block.getTech()
floorplan = cfg["floorplan"]
macros = cfg["macros"]


def to_dbu(value):
    return int(round(value * dbu))


def um(value):
    return value / dbu


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def round_up(value, step):
    return -(-value // step) * step


def supply_intervals(master, layer_name):
    """y intervals of the master's supply pin shapes on one layer, merged."""
    spans = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == layer_name and box.xMax() - box.xMin() == master.getWidth():
                    spans.append((box.yMin(), box.yMax()))
    spans.sort()
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1] + to_dbu(0.1):
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def pin_span(master, pattern):
    """x extent of the master's signal pins whose names match pattern."""
    xs = []
    for mterm in master.getMTerms():
        if fnmatch.fnmatch(mterm.getName(), pattern):
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    xs += [box.xMin(), box.xMax()]
    if not xs:
        raise SystemExit(f"floorplan_top: {master.getName()} has no pin {pattern}")
    return min(xs), max(xs)


# outline
slice_master = db.findMaster(macros["slice_master"])
if slice_master is None:
    raise SystemExit(f"floorplan_top: no master {macros['slice_master']}; are the slice views built?")
slice_width = slice_master.getWidth()
slice_height = slice_master.getHeight()
margin = to_dbu(floorplan["core_margin"])
step = to_dbu(floorplan["slice_step"])
row_height = to_dbu(0.27)
if margin % step or slice_height % row_height:
    raise SystemExit("floorplan_top: margin or slice height off the placement grid")

east_x = round_up(margin + slice_width + to_dbu(floorplan["channel_min"]), step)
channel = east_x - margin - slice_width
if channel > to_dbu(floorplan["channel_max"]):
    raise SystemExit(f"floorplan_top: channel {um(channel):.2f} over {floorplan['channel_max']}")

# The north slices are mirrored, so their supply pins come out at
# y' = H - y. Raise the spine until both rows share one M6 pattern.
pairs = supply_intervals(slice_master, "M6")
if len(pairs) < 2:
    raise SystemExit("floorplan_top: the slice abstract has no M6 supply pins")
pattern_pitch = pairs[1][0] - pairs[0][0]
low, high = pairs[0]
spine = round_up(to_dbu(floorplan["spine_min"]), row_height)
tolerance = to_dbu(floorplan["spine_phase_tolerance"])
while True:
    shift = (spine - (low + high - 2 * slice_height)) % pattern_pitch
    if min(shift, pattern_pitch - shift) <= tolerance:
        break
    spine += row_height
    if spine > to_dbu(floorplan["spine_min"]) + pattern_pitch:
        raise SystemExit("floorplan_top: no spine height lines up the slices' M6 pins")

die_width = 2 * margin + 2 * slice_width + channel
die_height = 2 * margin + 2 * slice_height + spine
design.evalTclString(
    f"initialize_floorplan -site {tech_setup['site']} -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
    f"-core_area {{{um(margin)} {um(margin)} {um(die_width - margin)} {um(die_height - margin)}}}")
design.evalTclString(f"source {tech_setup['make_tracks']}")
core = block.getCoreArea()
die = block.getDieArea()
spine_low = core.yMin() + slice_height
spine_high = spine_low + spine
print(f"floorplan_top: die {um(die_width):.3f} x {um(die_height):.3f}, slice {um(slice_width):.2f} x "
      f"{um(slice_height):.2f}, channel {um(channel):.3f}, spine {um(spine):.2f} from y = {um(spine_low):.2f}")


def track_grid(layer_name, vertical):
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if vertical:
        origin, count, pitch = grid.getGridPatternX(0)
    else:
        origin, count, pitch = grid.getGridPatternY(0)
    return origin, pitch


def snap(value, origin, pitch, upward):
    offset = (value - origin) % pitch
    if offset == 0:
        return value
    return value - offset + pitch if upward else value - offset


def find_instance(name, master_name):
    matches = [inst for inst in block.getInsts()
               if inst.getMaster().getName() == master_name and inst.getName().replace("\\", "").startswith(name)]
    if len(matches) != 1:
        raise SystemExit(f"floorplan_top: {name} matches {len(matches)} instances of {master_name}")
    return matches[0]


# slices
slices = [find_instance(name, macros["slice_master"]) for name in macros["slice_order"]]
columns = [core.xMin(), east_x]
north_y = spine_high
for index, inst in enumerate(slices):
    x = columns[index % 2]
    if index < 2:
        inst.setOrient("R0")
        inst.setLocation(x, core.yMin())
    else:
        inst.setOrient("MX")
        inst.setLocation(x, north_y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan_top: {inst.getName()} {inst.getOrient()} at ({um(inst.getBBox().xMin()):.3f}, "
          f"{um(inst.getBBox().yMin()):.3f})")

# every slice pin must lie on a track of its own layer
off_track = []
for inst in slices:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in iterm.getGeometries():
            vertical = layer.getDirection() == "VERTICAL"
            origin, pitch = track_grid(layer.getName(), vertical)
            centre = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
            if (centre - origin) % pitch:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
if off_track:
    raise SystemExit(f"floorplan_top: {len(off_track)} slice pins off track, first {off_track[0]}")
print("floorplan_top: every slice signal pin is on a track of its layer")

# slice pin groups, in the slice's own x
tap_west, tap_east = pin_span(slice_master, "tap_*")
snap_west, snap_east = pin_span(slice_master, "snap_*")


def pin_centre_y(master, orient):
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) // 2
                return master.getHeight() - centre if orient in ("MX", "R180") else centre
    raise SystemExit(f"floorplan_top: {master.getName()} has no signal pin")


def place_macro(inst, x, y, orient):
    # SRAM pins run on M4: put their centres on its tracks
    origin, pitch = track_grid("M4", vertical=False)
    centre = pin_centre_y(inst.getMaster(), orient)
    y = snap(y + centre, origin, pitch, upward=True) - centre
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan_top: {inst.getName()} {orient} at ({um(x):.3f}, {um(y):.3f})")


# Snapshot SRAMs: one pair in each column, centred in the spine's height
# and under the slices' snap_ pins. The bands above and below them hold
# the tap registers beside the slices' tap pins.
halo = to_dbu(macros["halo"])
site = to_dbu(0.054)
sram_boxes = []
for column, names in zip(columns, macros["sram_pairs"]):
    pair = [find_instance(name, macros["sram_master"]) for name in names]
    sram_width = pair[0].getMaster().getWidth()
    sram_height = pair[0].getMaster().getHeight()
    pair_width = 2 * sram_width + to_dbu(macros["sram_channel"])
    x = column + (snap_west + snap_east) // 2 - pair_width // 2
    x = round_up(x - core.xMin(), site) + core.xMin()
    # The east end of the spine needs rows for the through bus's last
    # register column. cut_rows drops the rows beside an SRAM there at
    # exactly min_row_width, so the column's width is kept on top.
    reserve = to_dbu(macros["min_row_width"]) + to_dbu(cfg["regions"]["through_column_width"])
    limit = core.xMax() - reserve - halo - pair_width
    if x > limit:
        x = limit - (limit - core.xMin()) % site
    y = spine_low + (spine - sram_height) // 2
    place_macro(pair[0], x, y, "MY")
    place_macro(pair[1], x + pair_width - sram_width, y, "R0")
    sram_boxes.append((x, x + pair_width))
if sram_boxes[-1][1] + halo > core.xMax():
    raise SystemExit("floorplan_top: the east SRAM pair runs past the core")

# M9 strap columns, which pins on M7 keep clear of
pdn = cfg["pdn"]
strap_pitch = to_dbu(pdn["m9_pitch"])
strap_width = to_dbu(pdn["m9_width"])
# pdngen's offset is the centre of the first strap
first_strap = core.xMin() + to_dbu(pdn["m9_offset"]) - strap_width // 2
strap_starts = [first_strap, first_strap + strap_pitch // 2]

# M6 supply pattern of the spine, which pins on M6 keep clear of
m6_low = (core.yMin() + low) % pattern_pitch
m6_span = high - low

pins = cfg["pins"]
length = to_dbu(pins["length"])
group_gap = to_dbu(pins["group_gap"])
bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
taken = set()


def group_terms(patterns):
    groups = []
    for pattern in patterns:
        names = sorted((name for name in bterms if fnmatch.fnmatch(name, pattern) and name not in taken),
                       key=natural_key)
        if not names:
            raise SystemExit(f"floorplan_top: pin pattern {pattern} matches no port")
        taken.update(names)
        groups.append(names)
    return groups


def clear_of_m9(x, clearance):
    for start in strap_starts:
        offset = (x - start) % strap_pitch
        if offset <= strap_width + clearance or offset >= strap_pitch - clearance:
            return False
    return True


def clear_of_m6(y, clearance):
    offset = (y - m6_low) % pattern_pitch
    return not (offset <= m6_span + clearance or offset >= pattern_pitch - clearance)


def lay_out(groups, start, origin, pitch, clear, tracks):
    """Track positions for the groups from start upward; returns them and the end."""
    positions = []
    position = snap(start, origin, pitch, upward=True)
    for index, names in enumerate(groups):
        if index:
            position = snap(position + group_gap, origin, pitch, upward=True)
        for name in names:
            while not clear(position):
                position += pitch
            positions.append((name, position))
            position += tracks * pitch
    return positions, position


def centred(groups, centre, origin, pitch, clear, tracks=pins["pitch_tracks"]):
    trial, end = lay_out(groups, centre, origin, pitch, clear, tracks)
    width = end - trial[0][1]
    return lay_out(groups, centre - width // 2, origin, pitch, clear, tracks)


def make_pin(name, layer, box):
    bterm = bterms[name]
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


# south: the taps of both slices of a column, west of the slice's tap pins,
# so that they land in the spine beside the SRAM pair
south_layer = tech.findLayer(pins["south_layer"])
origin, pitch = track_grid(pins["south_layer"], vertical=True)
half = south_layer.getWidth() // 2
clearance = 2 * pitch
tap_pins = {}
for index, column in enumerate(columns):
    groups = group_terms([pins["south"].format(slice=index), pins["south"].format(slice=index + 2)])
    landing = (column + to_dbu(pins["group_gap"]) + column + tap_west) // 2
    positions, end = centred(groups, landing, origin, pitch, lambda x: clear_of_m9(x, clearance))
    if positions[0][1] < column or end > column + tap_west:
        raise SystemExit(f"floorplan_top: taps {index} and {index + 2} do not fit west of the slice's tap pins")
    for name, x in positions:
        make_pin(name, south_layer, (x - half, die.yMin(), x + half, die.yMin() + length))
    for tap, names in zip((index, index + 2), groups):
        xs = [x for name, x in positions if name in set(names)]
        tap_pins[tap] = (min(xs), max(xs))
    print(f"floorplan_top: taps {index} and {index + 2} on {pins['south_layer']} from x = "
          f"{um(positions[0][1]):.2f} to {um(end):.2f}")

# west and east: the through bus on M6, centred on the spine
side_layer = tech.findLayer(pins["side_layer"])
origin, pitch = track_grid(pins["side_layer"], vertical=False)
half = side_layer.getWidth() // 2
clearance = 2 * pitch
for edge, patterns in (("west", pins["west"]), ("east", pins["east"])):
    positions, end = centred(group_terms(patterns), (spine_low + spine_high) // 2, origin, pitch,
                             lambda y: clear_of_m6(y, clearance), pins["side_pitch_tracks"])
    if positions[0][1] < spine_low or end > spine_high:
        raise SystemExit(f"floorplan_top: the {edge} pins do not fit in the spine band")
    for name, y in positions:
        x_low = die.xMin() if edge == "west" else die.xMax() - length
        make_pin(name, side_layer, (x_low, y - half, x_low + length, y + half))
    print(f"floorplan_top: {len(positions)} {edge} pins on {pins['side_layer']} from y = "
          f"{um(positions[0][1]):.2f} to {um(end):.2f}")

# north: host, clocks, resets and test, centred on the die
north_layer = tech.findLayer(pins["north_layer"])
origin, pitch = track_grid(pins["north_layer"], vertical=True)
half = north_layer.getWidth() // 2
clearance = 2 * pitch
positions, end = centred(group_terms(pins["north"]), (die.xMin() + die.xMax()) // 2, origin, pitch,
                         lambda x: clear_of_m9(x, clearance))
for name, x in positions:
    make_pin(name, north_layer, (x - half, die.yMax() - length, x + half, die.yMax()))
print(f"floorplan_top: {len(positions)} north pins on {pins['north_layer']} from x = "
      f"{um(positions[0][1]):.2f} to {um(end):.2f}")

missing = sorted(set(bterms) - taken, key=natural_key)
if missing:
    raise SystemExit(f"floorplan_top: no pin side for {' '.join(missing[:8])}")

# Register regions. The through bus stands in three columns across the
# spine. Each tap's first stage lands in a band on the spine's south edge
# over its pins, and its second stands in a band beside its slice's tap
# pins: on the south edge for the south slices, the north edge for the
# north ones.
regions = cfg["regions"]
band = round_up(to_dbu(regions["tap_band_height"]), row_height)
band_margin = to_dbu(regions["band_margin"])
column_width = to_dbu(regions["through_column_width"])
middle = (die.xMin() + die.xMax()) // 2
boxes = {
    "through_west": (core.xMin(), spine_low, core.xMin() + column_width, spine_high),
    "through_middle": (middle - column_width // 2, spine_low, middle + column_width // 2, spine_high),
    "through_east": (core.xMax() - column_width, spine_low, core.xMax(), spine_high),
}
def driving_registers(sinks):
    """Flops that drive the given pins or ports, through inverters and buffers."""
    found = set()
    for sink in sinks:
        net = sink.getNet()
        for depth in range(4):
            if net is None:
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            name = inst.getMaster().getName()
            if name.startswith("DFF"):
                found.add(inst)
                break
            if not name.startswith(("INV", "BUF")):
                break
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
    return found


# Registers by name where synthesis keeps the unit's register name, and by
# the pins they drive where it takes the name of the top's wire instead.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]


def named(prefix):
    return {inst for inst in flops if inst.getName().replace("\\", "").startswith(prefix)}


members = {
    "through_west": named("u_through_bus.stage_west["),
    "through_middle": named("u_through_bus.stage_middle["),
    "through_east": driving_registers(bterm for name, bterm in bterms.items() if name.replace("\\", "").startswith("through_out[")),
}

# each column's own copy of the fabric reset
for column in ("west", "middle", "east"):
    copy = named(f"through_{column}_reset_q")
    if len(copy) != 1:
        raise SystemExit(f"floorplan_top: through_{column}_reset_q matches {len(copy)} registers")
    members[f"through_{column}"] |= copy

for tap in range(4):
    west, east = tap_pins[tap]
    west = max(west, boxes["through_west"][2])
    boxes[f"tap{tap}_spine"] = (west, spine_low + band, east, spine_low + 2 * band)
    members[f"tap{tap}_spine"] = named(f"u_tap{tap}.stage_spine_")
    column = columns[tap % 2]
    y_low = spine_low if tap < 2 else spine_high - band
    boxes[f"tap{tap}_slice"] = (column + tap_west - band_margin, y_low, column + tap_east + band_margin, y_low + band)
    members[f"tap{tap}_slice"] = driving_registers(
        iterm for iterm in slices[tap].getITerms() if iterm.getMTerm().getName().startswith("tap_"))

for name, box in boxes.items():
    if not members[name]:
        raise SystemExit(f"floorplan_top: region {name} finds no register")
    region = odb.dbRegion.create(block, name)
    odb.dbBox.create(region, *box)
    group = odb.dbGroup.create(region, name)
    for inst in sorted(members[name], key=lambda inst: natural_key(inst.getName())):
        group.addInst(inst)
    print(f"floorplan_top: region {name} ({um(box[0]):.2f}, {um(box[1]):.2f}) ({um(box[2]):.2f}, "
          f"{um(box[3]):.2f}) holds {len(members[name])} registers")

# The die's margins west and east of the slices are closed on every routing
# layer that the slice abstract obstructs. The router otherwise took four
# tap inputs down to M3 in the 2.16 um margin west of the south-west slice
# and along it for 165 um, a 5.2 kohm wire with 530 ps of slew at SS
# (runs/021_bank_eco_signoff.rst); closed, they cross on M7 with the others.
blocked = sorted({box.getTechLayer().getName() for box in slice_master.getObstructions()
                  if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"})
strips = 0
for inst in slices:
    box = inst.getBBox()
    rects = []
    if box.xMin() - die.xMin() <= margin:
        rects.append((die.xMin(), box.yMin(), box.xMin(), box.yMax()))
    if die.xMax() - box.xMax() <= margin:
        rects.append((box.xMax(), box.yMin(), die.xMax(), box.yMax()))
    for rect in rects:
        for name in blocked:
            odb.dbObstruction.create(block, tech.findLayer(name), *rect)
            strips += 1
print(f"floorplan_top: {strips} obstructions on {' '.join(blocked)} in the die margins beside the slices")

design.writeDb(str(build / "floorplan_macros.odb"))
