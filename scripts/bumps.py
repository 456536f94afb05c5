#!/usr/bin/env python3
"""Feed points of the top's supply bumps on its M9 straps, for the sign-off's IR analysis."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, section_lines  # noqa: E402

# Bump plan
# Each rail has a bump every 50 um in both directions, VDD's first at
# (25, 25) and VSS's at (50, 50). A bump's pad is 16 um square and feeds
# every M9 strap of its rail that lies wholly under it, at the pad's centre
# row and 6 um above and below it.
PITCH = 50.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
PAD = 16.0
FEEDS = (-6.0, 0.0, 6.0)
LAYER = "M9"


def read_def(path):
    """The die box and the M9 straps of each supply net, in um: {net: [(x, width, bottom, top)]}."""
    try:
        units, die, lines = section_lines(path, "SPECIALNETS")
    except Unreadable as problem:
        sys.exit(f"bumps: {problem}")
    straps = {}
    net = None
    shape = re.compile(r"(?:ROUTED|NEW) " + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = shape.search(line)
        if match and net in FIRST:
            width, x1, y1 = (int(value) for value in match.groups()[:3])
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            if x1 != x2:
                sys.exit(f"bumps: {net} has an {LAYER} strap that is not vertical at y {y1 / units}")
            straps.setdefault(net, []).append((x1 / units, width / units, min(y1, y2) / units, max(y1, y2) / units))
    for net in FIRST:
        if net not in straps:
            sys.exit(f"bumps: {path} has no {LAYER} straps on {net}")
    return [value / units for value in die], straps


def feed_points(die, straps):
    """{net: [[layer, x, y]]}, bump by bump from the west, then south to north."""
    left, bottom, right, top = die
    points = {}
    for net, (first_x, first_y) in FIRST.items():
        points[net] = []
        x = first_x
        while x + PAD / 2 <= right:
            y = first_y
            while y + PAD / 2 <= top:
                under = sorted(centre for centre, width, low, high in straps[net]
                               if centre - width / 2 >= x - PAD / 2 and centre + width / 2 <= x + PAD / 2
                               and low <= y + FEEDS[0] and y + FEEDS[-1] <= high)
                if not under:
                    sys.exit(f"bumps: the {net} bump at ({x}, {y}) covers none of its {LAYER} straps")
                for centre in under:
                    for step in FEEDS:
                        points[net].append([LAYER, round(centre, 3), round(y + step, 3)])
                y += PITCH
            x += PITCH
    return points


def as_toml(points):
    lines = []
    for net, entries in points.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{layer}", {x:.3f}, {y:.1f}],' for layer, x, y in entries)
        lines.append("]")
    return "\n".join(lines)


def compare(points, config_path):
    """PASS or FAIL a rail, against the [power] sources of a sign-off configuration."""
    with open(config_path, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    failed = False
    for net, entries in points.items():
        generated = [(layer, round(x, 3), round(y, 3)) for layer, x, y in entries]
        committed = [(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])]
        missing = [point for point in generated if point not in committed]
        extra = [point for point in committed if point not in generated]
        if missing or extra or generated != committed:
            failed = True
            detail = []
            if missing:
                detail.append(f"{len(missing)} not in {config_path}, first {missing[:3]}")
            if extra:
                detail.append(f"{len(extra)} not generated, first {extra[:3]}")
            if not missing and not extra:
                detail.append("the same points in another order")
            print(f"FAIL bumps_{net}: {len(committed)} committed against {len(generated)} generated; {'; '.join(detail)}")
        else:
            print(f"PASS bumps_{net}: {len(generated)} feed points as generated")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", help="the generated [power] sources, in TOML")
    parser.add_argument("--check", help="a sign-off configuration whose [power] sources must equal the generated ones")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    points = feed_points(die, straps)
    text = as_toml(points)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text + "\n")
    elif not arguments.check:
        print(text)
    if arguments.check and not compare(points, arguments.check):
        sys.exit(1)


if __name__ == "__main__":
    main()
