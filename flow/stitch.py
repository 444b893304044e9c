# Scan chains, stitched leaf by leaf of the built clock tree
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as level_settings

build = Path(os.environ["BUILD_DIR"])
cfg = level_settings.load(os.environ["LEVEL"])
chains = cfg["scan"]["chains"]
port_buffer = cfg["scan"]["port_buffer"]

technology = Tech()
design = Design(technology)
design.readDb(str(build / "cts_tree.odb"))
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()

tie_net = block.findNet("scan_si_low")
if tie_net is None:
    raise SystemExit("stitch: no placeholder net scan_si_low")
flops = [iterm.getInst() for iterm in tie_net.getITerms() if iterm.getMTerm().getName() == "SI"]
ties = [iterm.getInst() for iterm in tie_net.getITerms() if iterm.getMTerm().getName() != "SI"]

# serpentine over bands, west to east in even bands
def serpentine(location, height):
    x, y = location
    band = y // round(height * dbu)
    return (band, x if band % 2 == 0 else -x)


# The walk takes the flops of one leaf net before moving on to the next
# leaf, so that most SI pins are fed from a flop clocked by the same buffer
# and the shift path needs no hold buffer. Stitched in plain location order,
# 9,818 shift paths missed hold at the fast corner and hold repair ran out
# of buffers (RSZ-0060). SDFH has QN only, so each stage inverts the data.
def clock_port(net):
    """The clock port behind a clock net, through buffers, inverters and gates."""
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            break
        inst = driver.getInst()
        clock_input = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_input is None or clock_input.getNet() is None:
            break
        net = clock_input.getNet()
    raise SystemExit(f"stitch: no clock port behind {net.getName()}")


leaves = {}
for flop in flops:
    driver = flop.findITerm("CLK").getNet().getFirstOutput().getInst()
    leaves.setdefault(driver.getName(), (driver, []))[1].append(flop)

# A chain stays in one clock domain, so it needs no lockup latch. Each
# domain gets chains in proportion to its flops, and at least one.
domains = {}
for driver, members in leaves.values():
    domains.setdefault(clock_port(members[0].findITerm("CLK").getNet()), []).append((driver, members))
counts = {clock: sum(len(members) for _, members in group) for clock, group in domains.items()}
if len(domains) > chains:
    raise SystemExit(f"stitch: {len(domains)} clock domains for {chains} chains")
shares = {clock: 1 for clock in domains}
while sum(shares.values()) < chains:
    widest = max(domains, key=lambda clock: counts[clock] / shares[clock])
    shares[widest] += 1

chain_members = []
for clock in sorted(domains):
    walk = []
    for driver, members in sorted(domains[clock],
                                  key=lambda leaf: serpentine(leaf[0].getLocation(), cfg["scan"]["leaf_band_height"])):
        walk += sorted(members, key=lambda flop: serpentine(flop.getLocation(), cfg["scan"]["band_height"]))
    length = -(-len(walk) // shares[clock])
    for index in range(shares[clock]):
        members = walk[index * length:(index + 1) * length]
        # a chain must not end on the first stage of a synchroniser
        if members[-1].getName().endswith("stage1_reg") and len(members) > 1:
            members[-1], members[-2] = members[-2], members[-1]
        chain_members.append((clock, members))
    print(f"stitch: {clock}, {len(walk)} flops in {shares[clock]} chains")
print(f"stitch: {len(flops)} flops on {len(leaves)} leaf nets")


def qn_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return net


def supply(inst):
    inst.findITerm("VDD").connect(block.findNet("VDD"))
    inst.findITerm("VSS").connect(block.findNet("VSS"))


def port_location(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - dbu)
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - dbu)
    return x, y


buffer_master = db.findMaster(port_buffer)
if buffer_master is None:
    raise SystemExit(f"stitch: no master {port_buffer}")

# placement left the placeholder dont_touch
tie_net.setDoNotTouch(False)
for iterm in list(tie_net.getITerms()):
    iterm.disconnect()
for tie in ties:
    odb.dbInst.destroy(tie)
odb.dbNet.destroy(tie_net)

for chain, (clock, members) in enumerate(chain_members):
    # synthesis keeps the bus bits as escaped names
    scan_in = block.findBTerm(f"scan_in\\[{chain}\\]")
    scan_out = block.findBTerm(f"scan_out\\[{chain}\\]")
    if scan_in is None or scan_out is None:
        raise SystemExit(f"stitch: no scan ports for chain {chain}")

    # scan_in port buffer
    in_buffer = odb.dbInst.create(block, buffer_master, f"scan_input{chain}")
    in_buffer.setLocation(*port_location(scan_in))
    in_buffer.setPlacementStatus("PLACED")
    supply(in_buffer)
    in_buffer.findITerm("A").connect(scan_in.getNet())
    chain_net = odb.dbNet.create(block, f"scan_chain{chain}_in")
    in_buffer.findITerm("Y").connect(chain_net)

    for flop in members:
        flop.findITerm("SI").connect(chain_net)
        chain_net = qn_net(flop)

    # scan_out port buffer, in place of the RTL's tie
    out_net = scan_out.getNet()
    for iterm in list(out_net.getITerms()):
        inst = iterm.getInst()
        iterm.disconnect()
        if inst.getMaster().getName().startswith("TIELO"):
            odb.dbInst.destroy(inst)
    out_buffer = odb.dbInst.create(block, buffer_master, f"scan_output{chain}")
    out_buffer.setLocation(*port_location(scan_out))
    out_buffer.setPlacementStatus("PLACED")
    supply(out_buffer)
    out_buffer.findITerm("A").connect(chain_net)
    out_buffer.findITerm("Y").connect(out_net)
    print(f"stitch: chain {chain} on {clock}, {len(members)} flops, {members[0].getName()} to {members[-1].getName()}")

design.writeDb(str(build / "stitch.odb"))
