#!/usr/bin/env python3
"""Proof for the top's functional-mode exception on the slices' scan inputs.

The functional SDC of tcm_bank leaves setup out through the slices' scan_in
pins. That holds when no register captures a scan input while scan_en is 0:

* in the slice's netlist, each scan_in port reaches, through buffers only,
  nothing but the SI pins of scan flops, and each of those flops takes its SE
  from the slice's scan_en port, through buffers only;
* in the top's netlist, each slice instance's scan_en pin is driven from the
  top's scan_en port, through buffers only (the functional SDC holds that
  port at 0).

usage: check_scan_inputs.py SLICE_NETLIST [TOP_NETLIST]
Exits 1 with the first break it finds; prints what it traced otherwise.
"""

import re
import sys

# output pins of the kit's cells; every other pin of a cell is an input
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(),{}]*?)\s*\)")


def read(path):
    """{instance: (cell, {pin: net})}, nets as written, without concatenations."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net:
                connections[pin] = net
        instances[name.strip()] = (cell, connections)
    if not instances:
        sys.exit(f"check_scan_inputs: no instances read from {path}")
    return instances


def index(instances):
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def source(net, instances, drivers):
    """The net that drives NET through buffers only, and the buffers passed."""
    passed = []
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = instances[name]
        if not BUFFER.match(cell):
            return None, passed + [f"{name} ({cell})"]
        passed.append(name)
        net = pins["A"]
    return net, passed


def check_slice(path):
    instances = read(path)
    drivers, loads = index(instances)
    heads = [net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)]
    if not heads:
        sys.exit(f"check_scan_inputs: {path} has no scan_in port bit with loads")
    flops = 0
    for head in sorted(heads, key=lambda n: int(n[8:-1])):
        frontier, seen, reached = [head], set(), []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if BUFFER.match(cell) and pin == "A":
                    frontier.append(pins["Y"])
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(name)
                else:
                    sys.exit(f"check_scan_inputs: FAIL {head} reaches {name}/{pin} ({cell}), "
                             "not a scan flop's SI")
        if not reached:
            sys.exit(f"check_scan_inputs: FAIL {head} reaches no scan flop")
        for name in reached:
            enable = instances[name][1].get("SE")
            if enable is None:
                sys.exit(f"check_scan_inputs: FAIL {name} has no SE connection")
            root, passed = source(enable, instances, drivers)
            if root != "scan_en":
                sys.exit(f"check_scan_inputs: FAIL {name}/SE comes from {root} via {passed}, not scan_en")
        flops += len(reached)
        print(f"check_scan_inputs: {head} reaches only SI of {', '.join(reached)}, SE from scan_en")
    print(f"check_scan_inputs: slice: {len(heads)} scan inputs, {flops} scan flops, pass")


def check_top(path):
    instances = read(path)
    drivers, _ = index(instances)
    slices = [name for name, (cell, _) in instances.items() if cell == "tcm_slice"]
    if not slices:
        sys.exit(f"check_scan_inputs: {path} has no tcm_slice instance")
    for name in sorted(slices):
        enable = instances[name][1].get("scan_en")
        if enable is None:
            sys.exit(f"check_scan_inputs: FAIL {name} has no scan_en connection")
        root, passed = source(enable, instances, drivers)
        if root != "scan_en":
            sys.exit(f"check_scan_inputs: FAIL {name}/scan_en comes from {root} via {passed}, not scan_en")
        print(f"check_scan_inputs: {name}/scan_en from the scan_en port through {len(passed)} buffers")
    print(f"check_scan_inputs: top: {len(slices)} slices, pass")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    check_slice(sys.argv[1])
    if len(sys.argv) == 3:
        check_top(sys.argv[2])


if __name__ == "__main__":
    main()
