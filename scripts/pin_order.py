#!/usr/bin/env python3
"""Pin order of the partition's south edge, read from a DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, section_lines  # noqa: E402


def read_def(path):
    """The die's lower left corner, its database units and each pin's box in those units."""
    try:
        units, die, lines = section_lines(path, "PINS")
    except Unreadable as problem:
        sys.exit(f"pin_order: {problem}")
    pins = {}
    name = None
    layer_box = None
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            layer_box = None
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            layer_box = (match.group(1),) + tuple(int(value) for value in match.groups()[1:])
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and name is not None and layer_box is not None:
            x, y = int(match.group(1)), int(match.group(2))
            layer, left, bottom, right, top = layer_box
            orientation = match.group(3)
            if orientation == "N":
                box = (x + left, y + bottom, x + right, y + top)
            elif orientation == "S":
                box = (x - right, y - top, x - left, y - bottom)
            else:
                sys.exit(f"pin_order: {name} has orientation {orientation}, which this script does not read")
            pins[name] = (layer, box)
    if not pins:
        sys.exit(f"pin_order: {path} has no pins")
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--prefix", default="phy_", help="the PHY pins, which must all be on the south edge")
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)

    # South edge pins, west to east
    south = []
    for name, (layer, box) in pins.items():
        if box[1] == die[1]:
            south.append((box[0] + box[2], name, layer))
        elif name.startswith(arguments.prefix):
            sys.exit(f"pin_order: {name} is not on the south edge")
    south.sort()

    # Lane of each pin
    # A bus is split evenly over the lanes, lane 0 taking its lowest bits.
    widths = {}
    for _, name, _ in south:
        bus = re.sub(r"\[\d+\]$", "", name)
        widths[bus] = widths.get(bus, 0) + 1
    lines = ["# lane pin layer x_um"]
    for doubled_x, name, layer in south:
        if not name.startswith(arguments.prefix):
            sys.exit(f"pin_order: {name} is on the south edge among the PHY pins")
        match = re.match(r"(\S+)\[(\d+)\]$", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        if widths[bus] % arguments.lanes:
            sys.exit(f"pin_order: {bus} has {widths[bus]} pins on the south edge, not a multiple of {arguments.lanes}")
        lane = bit // (widths[bus] // arguments.lanes)
        x = doubled_x / 2 / units - die[0] / units
        lines.append(f"{lane} {name} {layer} {x:.3f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
