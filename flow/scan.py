# Scan flops in place of plain flops, on OpenDB. Each DFFHQN becomes the
# SDFH of the same drive and name; SE goes to the scan enable and SI to a
# tie until the chains are stitched after placement.
import json
import os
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
design.readDb(str(build / "pdn.odb"))
block = design.getBlock()
db = block.getDb()


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"scan: no master {name}")
    return master


twins = {plain: find_master(scan) for plain, scan in tech_setup["scan_twins"].items()}

enable_port = block.findBTerm(cfg["scan"]["enable"])
if enable_port is None or enable_port.getNet() is None:
    raise SystemExit(f"scan: no net on port {cfg['scan']['enable']}")
enable_net = enable_port.getNet()

# one tie for every SI until stitching; its net is left alone by repair
tie_master_name, tie_pin = tech_setup["tie_low"]
tie = odb.dbInst.create(block, find_master(tie_master_name), "scan_si_tie")
tie_net = odb.dbNet.create(block, "scan_si_low")
tie.findITerm(tie_pin).connect(tie_net)
tie.findITerm("VDD").connect(block.findNet("VDD"))
tie.findITerm("VSS").connect(block.findNet("VSS"))

swapped = 0
left = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if name not in twins:
        if name.startswith(("DFF", "ASYNC")):
            left[name] = left.get(name, 0) + 1
        continue
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    instance_name = inst.getName()
    group = inst.getGroup()
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twins[name], instance_name)
    # the flop keeps its placement region
    if group is not None:
        group.addInst(scan_flop)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    scan_flop.findITerm("SI").connect(tie_net)
    swapped += 1

if left:
    raise SystemExit("scan: flops without a scan twin remain: "
                     + ", ".join(f"{count} {name}" for name, count in sorted(left.items())))
print(f"scan: {swapped} flops swapped for scan flops, SE on {enable_net.getName()}, SI on {tie_net.getName()}")
design.writeDb(str(build / "scan.odb"))
