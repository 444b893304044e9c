# Holds a placed database to its level's floorplan and scan targets.
# usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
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


# outline and utilisation
width, height = um(core.dx()), um(core.dy())
result("core width um", f"{width:.2f}", f"= {cfg['floorplan']['core_width']:.2f}",
       abs(width - cfg["floorplan"]["core_width"]) < 0.01)
result("core height um", f"{height:.2f}", f"= {cfg['floorplan']['core_height']:.2f}",
       abs(height - cfg["floorplan"]["core_height"]) < 0.01)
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
utilisation = 100 * (area["cells"] + area["macros"]) / (width * height)
result("utilisation %", f"{utilisation:.1f}", f"<= {cfg['floorplan']['utilisation_max']} "
       f"(target {cfg['floorplan']['utilisation_target']} once routed)",
       utilisation <= cfg["floorplan"]["utilisation_max"])
unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
result("unplaced instances", len(unplaced), "= 0", not unplaced)

# macros: inside the core, orientation and edge by kind
halo = int(round(cfg["macros"]["halo"] * dbu))


def inside(box, area):
    return (box.xMin() >= area.xMin() and box.yMin() >= area.yMin()
            and box.xMax() <= area.xMax() and box.yMax() <= area.yMax())


def overlap(box, xmin, ymin, xmax, ymax):
    return box.xMax() > xmin and box.xMin() < xmax and box.yMax() > ymin and box.yMin() < ymax


outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), core)]
result("macros outside the core", len(outside), "= 0", not outside)
groups = []
for group in cfg["macros"]["group"]:
    members = sorted((inst for inst in macros if inst.getMaster().getName() == group["master"]),
                     key=lambda inst: inst.getBBox().xMin())
    result(f"{group['master']} count", len(members), f"= {len(group['order'])}", len(members) == len(group["order"]))
    groups.append((group, members))
# flush means within one M4 track, the step that puts macro pins on track
track_step = int(round(0.048 * dbu))


def check_pairs(group, edge, label):
    """West macro of each pair MY, east macro R0, flush with the given core edge."""
    wrong = []
    for index, inst in enumerate(group):
        expected = "MY" if index % 2 == 0 else "R0"
        box = inst.getBBox()
        gap = box.yMin() - core.yMin() if edge == "south" else core.yMax() - box.yMax()
        if inst.getOrient() != expected or not 0 <= gap < track_step:
            wrong.append(f"{inst.getName()} {inst.getOrient()} {um(gap):.3f}")
    result(f"{label} orient and edge", len(wrong), f"= 0 (pairs MY|R0, flush {edge})", not wrong)
    for name in wrong:
        print(f"     {name}")


for group, members in groups:
    check_pairs(members, group["edge"], group["master"])

# keep-outs: no cell, and no row, within a macro's halo
intrusions = 0
for macro in macros:
    box = macro.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    intrusions += sum(1 for inst in cells if inst.isPlaced() and overlap(inst.getBBox(), *keep_out))
result("cells inside macro halos", intrusions, f"= 0 (halo {cfg['macros']['halo']} um)", intrusions == 0)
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

# pins: every signal pin on the north edge, on the pin layer
pin_layer = cfg["pins"]["layer"]
max_level = routing_level(cfg["place"]["max_layer"])
off_side = []
wrong_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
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
supply_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
result("supply pin layers", " ".join(sorted(supply_layers)) or "none", "= M6", supply_layers == {"M6"})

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
