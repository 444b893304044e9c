# Holds a placed database to its level's floorplan and scan targets.
# usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
import fnmatch
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings as level_settings

if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py LEVEL DATABASE")
level, database = sys.argv[1], sys.argv[2]
if not Path(database).is_file():
    print(f"FAIL database {database} is missing")
    sys.exit(1)
cfg = level_settings.load(level)

technology = Tech()
design = Design(technology)
design.readDb(database)
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = []


def result(name, value, bound, passed):
    print(f"{'PASS' if passed else 'FAIL'} {name:28s} {value:>14}   {bound}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def routing_level(name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def inside(box, area):
    return (box.xMin() >= area.xMin() and box.yMin() >= area.yMin()
            and box.xMax() <= area.xMax() and box.yMax() <= area.yMax())


def overlap(box, xmin, ymin, xmax, ymax):
    return box.xMax() > xmin and box.xMin() < xmax and box.yMax() > ymin and box.yMin() < ymax


def signal_bterms():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def supply_pin_layers():
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    return layers


area = {"cells": 0.0, "macros": 0.0}
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    size = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros.append(inst)
        area["macros"] += size
    elif not master.isFiller():
        cells.append(inst)
        area["cells"] += size
max_level = routing_level(cfg["place"]["max_layer"])


def partition_floorplan():
    # outline and utilisation
    width, height = um(core.dx()), um(core.dy())
    result("core width um", f"{width:.2f}", f"= {cfg['floorplan']['core_width']:.2f}",
           abs(width - cfg["floorplan"]["core_width"]) < 0.01)
    result("core height um", f"{height:.2f}", f"= {cfg['floorplan']['core_height']:.2f}",
           abs(height - cfg["floorplan"]["core_height"]) < 0.01)
    utilisation = 100 * (area["cells"] + area["macros"]) / (width * height)
    result("utilisation %", f"{utilisation:.1f}", f"<= {cfg['floorplan']['utilisation_max']} "
           f"(target {cfg['floorplan']['utilisation_target']} once routed)",
           utilisation <= cfg["floorplan"]["utilisation_max"])

    # macros: orientation and edge by kind; flush means within one M4
    # track, the step that puts macro pins on track
    track_step = int(round(0.048 * dbu))
    for group in cfg["macros"]["group"]:
        members = sorted((inst for inst in macros if inst.getMaster().getName() == group["master"]),
                         key=lambda inst: inst.getBBox().xMin())
        result(f"{group['master']} count", len(members), f"= {len(group['order'])}",
               len(members) == len(group["order"]))
        wrong = []
        for index, inst in enumerate(members):
            expected = "MY" if index % 2 == 0 else "R0"
            box = inst.getBBox()
            gap = box.yMin() - core.yMin() if group["edge"] == "south" else core.yMax() - box.yMax()
            if inst.getOrient() != expected or not 0 <= gap < track_step:
                wrong.append(f"{inst.getName()} {inst.getOrient()} {um(gap):.3f}")
        result(f"{group['master']} orient and edge", len(wrong), f"= 0 (pairs MY|R0, flush {group['edge']})",
               not wrong)
        for name in wrong:
            print(f"     {name}")

    # pins: every signal pin on the north edge, on the pin layer
    pin_layer = cfg["pins"]["layer"]
    off_side = []
    wrong_layer = []
    for bterm in signal_bterms():
        pins = list(bterm.getBPins())
        if not pins:
            off_side.append(bterm.getName())
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                if box.yMax() != die.yMax():
                    off_side.append(bterm.getName())
                layer = box.getTechLayer()
                if layer.getName() != pin_layer or layer.getRoutingLevel() > max_level:
                    wrong_layer.append(bterm.getName())
    result("signal pins off the north edge", len(off_side), "= 0", not off_side)
    for name in off_side[:5]:
        print(f"     {name}")
    result(f"signal pins not on {pin_layer}", len(wrong_layer), "= 0", not wrong_layer)

    # supply pins on the top supply layer, for the level above
    supply_layers = supply_pin_layers()
    result("supply pin layers", " ".join(sorted(supply_layers)) or "none", "= M6", supply_layers == {"M6"})


def find_instance(prefix):
    matches = [inst for inst in macros if inst.getName().replace("\\", "").startswith(prefix)]
    return matches[0] if len(matches) == 1 else None


def pin_edge(inst):
    """The edge of a placed macro that its signal pins lie on, east or west."""
    xs = [(box.xMin() + box.xMax()) // 2 for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND") for layer, box in iterm.getGeometries()]
    box = inst.getBBox()
    return "east" if sum(xs) / len(xs) > (box.xMin() + box.xMax()) / 2 else "west"


def die_edge(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def top_floorplan():
    floorplan = cfg["floorplan"]
    placement = cfg["macros"]
    pins = cfg["pins"]

    # slices: 2 x 2 in the core's corners, the north row mirrored about x
    order = placement["slice_order"]
    slices = [block.findInst(name) for name in order]
    count = sum(1 for inst in macros if inst.getMaster().getName() == placement["slice_master"])
    result(f"{placement['slice_master']} count", count, f"= {len(order)}",
           count == len(order) and None not in slices)
    if None in slices:
        return
    wrong = [f"{inst.getName()} {inst.getOrient()}" for index, inst in enumerate(slices)
             if inst.getOrient() != ("R0" if index < 2 else "MX")]
    result("slice orientation", len(wrong), "= 0 (south row R0, north row MX)", not wrong)
    for name in wrong:
        print(f"     {name}")
    boxes = [inst.getBBox() for inst in slices]
    south_west, south_east, north_west, north_east = boxes
    in_corners = (south_west.xMin() == north_west.xMin() == core.xMin()
                  and south_east.xMax() == north_east.xMax() == core.xMax()
                  and south_west.yMin() == south_east.yMin() == core.yMin()
                  and north_west.yMax() == north_east.yMax() == core.yMax()
                  and south_east.xMin() == north_east.xMin())
    result("slices in the core corners", "yes" if in_corners else "no", "= yes (columns and rows aligned)",
           in_corners)
    for row, west, east in (("south", south_west, south_east), ("north", north_west, north_east)):
        channel = um(east.xMin() - west.xMax())
        result(f"channel, {row} row um", f"{channel:.2f}",
               f"{floorplan['channel_min']} to {floorplan['channel_max']}",
               floorplan["channel_min"] <= channel <= floorplan["channel_max"])
    spine_low, spine_high = south_west.yMax(), north_west.yMin()
    spine = um(spine_high - spine_low)
    result("spine height um", f"{spine:.2f}", f">= {floorplan['spine_min']}", spine >= floorplan["spine_min"])

    # snapshot SRAMs: mirrored pairs in the spine, pin edges facing
    srams = [inst for inst in macros if inst.getMaster().getName() == placement["sram_master"]]
    result(f"{placement['sram_master']} count", len(srams), f"= {2 * len(placement['sram_pairs'])}",
           len(srams) == 2 * len(placement["sram_pairs"]))
    for west_name, east_name in placement["sram_pairs"]:
        west, east = find_instance(west_name), find_instance(east_name)
        label = f"pair {west_name.rstrip('.')} {east_name.rstrip('.')}"
        if west is None or east is None:
            result(label, "missing", "= MY|R0", False)
            continue
        west_box, east_box = west.getBBox(), east.getBBox()
        facing = (west.getOrient() == "MY" and east.getOrient() == "R0"
                  and pin_edge(west) == "east" and pin_edge(east) == "west"
                  and west_box.xMax() < east_box.xMin() and west_box.yMin() == east_box.yMin()
                  and west_box.yMin() >= spine_low and west_box.yMax() <= spine_high)
        channel = um(east_box.xMin() - west_box.xMax())
        result(label, f"{channel:.2f} um", "MY|R0 in the spine, pins facing", facing)

    # spine utilisation: the top's own cells over the spine less its SRAMs
    spine_area = um(core.dx()) * spine - sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                                             for inst in srams)
    utilisation = 100 * area["cells"] / spine_area
    result("spine utilisation %", f"{utilisation:.1f}", f"<= {floorplan['utilisation_max']}",
           utilisation <= floorplan["utilisation_max"])

    # pins: taps south, the through bus west and east, the rest north;
    # each side on its layer, and the ones over the slices clear of the
    # M9 strap columns and their via stacks
    sides = {"south": [pins["south"].format(slice="*")], "west": pins["west"], "east": pins["east"]}
    layers = {"south": pins["south_layer"], "north": pins["north_layer"],
              "west": pins["side_layer"], "east": pins["side_layer"]}
    columns = [(box.xMin(), box.xMax()) for net in (block.findNet("VDD"), block.findNet("VSS")) if net
               for swire in net.getSWires() for box in swire.getWires()
               if not box.isVia() and box.getTechLayer().getName() == "M9"]
    per_side = {side: 0 for side in layers}
    wrong_side, wrong_layer, on_straps = [], [], []
    for bterm in signal_bterms():
        name = bterm.getName()
        expected = next((side for side, patterns in sides.items()
                         if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)), "north")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong_side.append(f"{name} unplaced")
        for box in boxes:
            edge = die_edge(box)
            per_side[expected] += edge == expected
            if edge != expected:
                wrong_side.append(f"{name} on the {edge} edge, not {expected}")
            layer = box.getTechLayer()
            if layer.getName() != layers[expected] or layer.getRoutingLevel() > max_level:
                wrong_layer.append(f"{name} on {layer.getName()}, not {layers[expected]}")
            if layer.getDirection() == "VERTICAL":
                spacing = layer.getSpacing()
                if any(box.xMax() + spacing > low and box.xMin() - spacing < high for low, high in columns):
                    on_straps.append(name)
    result("signal pins on a wrong edge", len(wrong_side), "= 0", not wrong_side)
    for line in wrong_side[:5]:
        print(f"     {line}")
    print("     " + ", ".join(f"{side} {count}" for side, count in per_side.items()))
    result("signal pins off their layer", len(wrong_layer), "= 0", not wrong_layer)
    for line in wrong_layer[:5]:
        print(f"     {line}")
    result("pins on M9 strap columns", len(on_straps), f"= 0 ({len(columns)} M9 straps)",
           bool(columns) and not on_straps)
    for name in on_straps[:5]:
        print(f"     {name}")

    # supply pins on the grid's top layer, for the chip
    supply_layers = supply_pin_layers()
    result("supply pin layers", " ".join(sorted(supply_layers)) or "none", f"= {cfg['pdn']['pin_layer']}",
           supply_layers == {cfg["pdn"]["pin_layer"]})

    # signals leave over the slices on the signal top layer, and global
    # routing gives no capacity to any layer above it
    top_layer = cfg["place"]["max_layer"]
    result("signal top layer", top_layer, f"= {pins['south_layer']} and {pins['north_layer']}",
           top_layer == pins["south_layer"] == pins["north_layer"])
    route = cfg.get("route", {})
    global_top = route.get("global_top_layer", top_layer)
    adjustments = dict(zip(route.get("layer_adjustments", [])[::2], route.get("layer_adjustments", [])[1::2]))
    open_layers = [tech.findRoutingLayer(index).getName()
                   for index in range(max_level + 1, routing_level(global_top) + 1)
                   if adjustments.get(tech.findRoutingLayer(index).getName()) != 1.0]
    result("global route layers open", " ".join(open_layers) or "none", f"above {top_layer}: none",
           not open_layers)


if "slice_master" in cfg["macros"]:
    top_floorplan()
else:
    partition_floorplan()

unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
result("unplaced instances", len(unplaced), "= 0", not unplaced)
outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), core)]
result("macros outside the core", len(outside), "= 0", not outside)
for name in outside[:5]:
    print(f"     {name}")

# keep-outs: no cell, and no row, within a macro's halo
halo = int(round(cfg["macros"]["halo"] * dbu))
intrusions = 0
for macro in macros:
    box = macro.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    intrusions += sum(1 for inst in cells if inst.isPlaced() and overlap(inst.getBBox(), *keep_out))
result("cells inside macro halos", intrusions, f"= 0 (halo {cfg['macros']['halo']} um)", intrusions == 0)

# keep-outs: the wires-only part of each channel between a south pair
for group in cfg["macros"].get("group", []):
    if "wires_only_height" not in group:
        continue
    members = sorted((macro for macro in macros if macro.getMaster().getName() == group["master"]),
                     key=lambda macro: macro.getBBox().xMin())
    height = int(round(group["wires_only_height"] * dbu))
    channels = [(members[index].getBBox().xMax(), core.yMin(), members[index + 1].getBBox().xMin(),
                 core.yMin() + height) for index in range(0, len(members) - 1, 2)]
    stray = sum(1 for inst in cells for channel in channels
                if inst.isPlaced() and overlap(inst.getBBox(), *channel))
    result(f"cells in wires-only channels", stray, f"= 0 (lower {group['wires_only_height']} um, "
           f"{len(channels)} channels)", stray == 0 and len(channels) == len(members) // 2)
short_rows = 0
rows_in_halo = 0
min_row = cfg["macros"]["min_row_width"] * dbu
for row in block.getRows():
    box = row.getBBox()
    if box.dx() < min_row:
        short_rows += 1
    for macro in macros:
        mbox = macro.getBBox()
        if overlap(box, mbox.xMin() - halo, mbox.yMin() - halo, mbox.xMax() + halo, mbox.yMax() + halo):
            rows_in_halo += 1
result("rows in macro halos", rows_in_halo, "= 0", rows_in_halo == 0)
result(f"rows under {cfg['macros']['min_row_width']} um", short_rows, "= 0", short_rows == 0)

# routing layers: no signal wire above the level's top layer
high_wires = 0
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > max_level:
                high_wires += 1
        operation = decoder.next()
result(f"signal wires above {cfg['place']['max_layer']}", high_wires,
       f"= 0 ({routed} routed nets)", high_wires == 0)

# scan: every flop a scan flop on the enable; chains where stitched
enable = cfg["scan"]["enable"]
plain = []
scan_flops = []
for inst in cells:
    name = inst.getMaster().getName()
    if name.startswith("DFF"):
        plain.append(inst.getName())
    elif name.startswith("SDF"):
        scan_flops.append(inst)
result("flops without scan", len(plain), "= 0", not plain)
# the enable reaches the flops through repair buffers: follow them
enable_nets = set()
enable_port = block.findBTerm(enable)
frontier = [enable_port.getNet()] if enable_port else []
while frontier:
    net = frontier.pop()
    if net is None or net.getName() in enable_nets:
        continue
    enable_nets.add(net.getName())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            frontier += [output.getNet() for output in iterm.getInst().getITerms() if output.isOutputSignal()]
off_enable = [inst.getName() for inst in scan_flops
              if inst.findITerm("SE").getNet() is None
              or inst.findITerm("SE").getNet().getName() not in enable_nets]
result(f"scan flops off {enable}", len(off_enable), f"= 0 of {len(scan_flops)}", not off_enable)

tied = sum(1 for inst in scan_flops
           if inst.findITerm("SI").getNet() is not None
           and inst.findITerm("SI").getNet().getName() == "scan_si_low")
if tied == len(scan_flops):
    print(f"NOTE scan chains                 not stitched   {tied} SI pins on the placeholder tie")
else:
    chains = 0
    for index in range(cfg["scan"]["chains"]):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is not None and bterm.getNet() is not None and len(list(bterm.getNet().getITerms())) > 0:
            chains += 1
    result("scan chains", chains, f"= {cfg['scan']['chains']}", chains == cfg["scan"]["chains"])
    result("SI pins left on the tie", tied, "= 0", tied == 0)

print(f"check_floorplan: {level}: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
sys.exit(1 if failures else 0)
