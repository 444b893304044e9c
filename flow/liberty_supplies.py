#!/usr/bin/env python3
"""Copies a timing model and declares the abstract's supply pins in it as pg_pins.

usage: liberty_supplies.py ABSTRACT.lef MODEL.lib OUTPUT.lib
"""

import re
import sys


def supply_pins(lef_path):
    """Names of the LEF's power and ground pins, as {name: pg_type}."""
    supplies = {}
    pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "USE" and pin:
                use = words[1].rstrip(";")
                if use == "POWER":
                    supplies[pin] = "primary_power"
                elif use == "GROUND":
                    supplies[pin] = "primary_ground"
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return supplies


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, model_path, output_path = sys.argv[1:]
    supplies = supply_pins(lef_path)
    if not supplies:
        sys.exit(f"liberty_supplies: {lef_path} has no power or ground pin")
    with open(model_path) as handle:
        text = handle.read()

    # write_timing_model lists the supply ports as plain inputs without arcs
    for name, pg_type in supplies.items():
        plain = re.compile(
            r'^( *)pin\("' + re.escape(name) + r'"\) \{\n'
            r' *direction : input;\n'
            r' *capacitance : 0\.0+;\n'
            r' *\}\n', re.MULTILINE)
        found = plain.findall(text)
        if len(found) != 1:
            sys.exit(f"liberty_supplies: {model_path} has {len(found)} plain input pins {name}, expected 1")
        text = plain.sub(lambda match: (f'{match.group(1)}pg_pin("{name}") {{\n'
                                        f'{match.group(1)}  voltage_name : {name};\n'
                                        f'{match.group(1)}  pg_type : {pg_type};\n'
                                        f'{match.group(1)}}}\n'), text)

    nominal = re.search(r'^( *)nom_voltage *: *([0-9.]+);\n', text, re.MULTILINE)
    if not nominal:
        sys.exit(f"liberty_supplies: {model_path} has no nom_voltage")
    indent, voltage = nominal.groups()
    maps = "".join(f"{indent}voltage_map ({name}, {voltage if pg_type == 'primary_power' else '0.0'});\n"
                   for name, pg_type in supplies.items())
    text = text[:nominal.end()] + maps + text[nominal.end():]

    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"liberty_supplies: {output_path} written, supplies {' '.join(sorted(supplies))} at {voltage} V")


if __name__ == "__main__":
    main()
