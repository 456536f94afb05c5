#!/usr/bin/env python3
"""Utilization of a placed level: standard cells over the core that the macros and their halos leave."""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes["site " + name] = (float(size.group(1)), float(size.group(2)), False)
    return sizes


def union_area(boxes):
    """Area of the union of boxes (x0, y0, x1, y1)."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out round each macro, um")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
    args = parser.parse_args()

    def stop(text):
        print("FAIL utilization: %s" % text)
        sys.exit(1)

    try:
        sizes = lef_sizes(args.lef)
        text = open(args.def_file).read()
    except OSError as problem:
        stop(str(problem))

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not components or not rows:
        stop("%s lacks units, components or rows" % args.def_file)
    scale = float(units.group(1))

    # Core: the rows' outline
    row_boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if "site " + site not in sizes:
            stop("site %s is in none of the LEFs" % site)
        width, height, _ = sizes["site " + site]
        x0, y0 = int(x) / scale, int(y) / scale
        row_boxes.append((x0, y0, x0 + (int(across) - 1) * int(step_x) / scale + width,
                          y0 + (int(up) - 1) * int(step_y) / scale + height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells and macros
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(2), re.M)
    if len(entries) != int(components.group(1)):
        stop("%d components read, the DEF declares %s" % (len(entries), components.group(1)))
    cell_area = 0.0
    macro_area = 0.0
    keep_out = []
    unplaced = 0
    for name, master, rest in entries:
        if master not in sizes:
            stop("master %s of %s is in none of the LEFs" % (master, name))
        width, height, block = sizes[master]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            unplaced += 1
            continue
        if block:
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(place.group(1)) / scale, int(place.group(2)) / scale
            macro_area += width * height
            keep_out.append(clip((x0 - args.halo, y0 - args.halo, x0 + width + args.halo, y0 + height + args.halo), core))
        elif not FILL.match(master):
            cell_area += width * height
    if unplaced:
        stop("%d components are not placed" % unplaced)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for box in re.findall(r"PLACEMENT(?:\s+\+\s+\w+(?:\s+[\d.]+)?)*\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              blockages.group(1)):
            keep_out.append(clip(tuple(int(value) / scale for value in box), core))
    kept_out = union_area([box for box in keep_out if box[2] > box[0] and box[3] > box[1]])
    free_area = core_area - kept_out
    if free_area <= 0 or cell_area <= 0:
        stop("no free core or no cells (core %.1f um2, kept out %.1f um2)" % (core_area, kept_out))

    utilization = 100.0 * cell_area / free_area
    ok = abs(utilization - args.target) <= args.tolerance
    print("%s utilization: %.2f%% = %.1f um2 of standard cells (fill aside, taps in) over %.1f um2, the core of %.1f um2 "
          "less %.1f um2 of macros and %.1f um halos and blockages; target %g%% +- %g points" % (
              "PASS" if ok else "FAIL", utilization, cell_area, free_area, core_area, kept_out, args.halo,
              args.target, args.tolerance))
    print("INFO utilization_with_macros: %.1f%% = cells and macros (%.1f um2) over the whole core" % (
        100.0 * (cell_area + macro_area) / core_area, cell_area + macro_area))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
