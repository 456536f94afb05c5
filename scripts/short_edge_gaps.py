#!/usr/bin/env python3
"""Spacing at short edges of a GDS, over the whole die.

The kit's design rule manual sets the spacing of M1 to M3 and of M8 and M9
by the lengths of the two facing edges (tip-to-side and tip-to-tip). The
flow's deck drops the tip-to-side case where one edge is long, and signoff
reads only some windows of a large die, so these rules are measured here on
every shape. M1 inside the kit's cells breaks them in stock blocks too, so
M1 is measured and printed but not judged.
"""

import argparse
import sys

import klayout.db as db

# (layer, GDS number, judged)
LAYERS = [("M1", 19, False), ("M2", 20, True), ("M3", 30, True), ("M8", 80, True), ("M9", 90, True)]

# Edge classes by length in nm, lower bound included, upper bound excluded
LOW_CLASSES = {"tip": (0, 24), "short": (24, 37), "long": (37, None)}
HIGH_CLASSES = {"short": (0, 80), "long": (80, None)}

# Rules as (name, class, class, spacing in nm)
# M1 to M3: design rule manual, M1-M3 design rules, S.2 to S.5
LOW_RULES = [
    ("S.2", "tip", "long", 25),
    ("S.2", "short", "long", 25),
    ("S.3", "short", "short", 27),
    ("S.4", "tip", "tip", 31),
    ("S.5", "short", "tip", 31),
]
# M8 and M9: design rule manual, M8-M9 design rules, S.2 and S.3
HIGH_RULES = [
    ("S.2", "short", "long", 43),
    ("S.3", "short", "short", 46),
]


def edge_classes(region, classes, dbu):
    edges = region.edges()
    result = {}
    for name, (low, high) in classes.items():
        low_dbu = int(round(low / 1000.0 / dbu))
        high_dbu = None if high is None else int(round(high / 1000.0 / dbu))
        result[name] = edges.with_length(low_dbu, high_dbu, False)
    return result


def measure(region, classes, rules, dbu):
    """Edge pairs closer than each rule, measured in projection."""
    found = []
    by_class = edge_classes(region, classes, dbu)
    for rule, first, second, spacing in rules:
        distance = int(round(spacing / 1000.0 / dbu))
        if first == second:
            pairs = by_class[first].space_check(distance, False, db.Metrics.Projection)
        else:
            pairs = by_class[first].separation_check(by_class[second], distance, False, db.Metrics.Projection)
        for pair in pairs.each():
            found.append((rule, spacing, pair.distance() * dbu * 1000.0, pair.bbox().center()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--item", default="short_edge_gaps")
    parser.add_argument("--layers", default="M1,M2,M3,M8,M9", help="layers that the level draws")
    parser.add_argument("--show", type=int, default=10, help="places printed for each layer")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print("FAIL %s: cannot read %s (%s)" % (args.item, args.gds, error))
        sys.exit(1)
    if not layout.has_cell(args.top):
        print("FAIL %s: no cell %s in %s" % (args.item, args.top, args.gds))
        sys.exit(1)
    top = layout.cell(args.top)
    dbu = layout.dbu

    wanted = args.layers.split(",")
    unknown = sorted(set(wanted) - {name for name, _, _ in LAYERS})
    if unknown:
        print("FAIL %s: no rules for %s" % (args.item, ", ".join(unknown)))
        sys.exit(1)

    failed = False
    for name, number, judged in LAYERS:
        if name not in wanted:
            continue
        index = layout.find_layer(number, 0)
        if index is None:
            print("FAIL %s_%s: no layer %d/0 in the GDS" % (args.item, name, number))
            failed = True
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print("FAIL %s_%s: layer %d/0 holds no shape" % (args.item, name, number))
            failed = True
            continue
        if name in ("M8", "M9"):
            found = measure(region, HIGH_CLASSES, HIGH_RULES, dbu)
        else:
            found = measure(region, LOW_CLASSES, LOW_RULES, dbu)
        verdict = "PASS" if not found else ("FAIL" if judged else "NOTE")
        failed = failed or (judged and bool(found))
        least = min((gap for _, _, gap, _ in found), default=None)
        least_text = "" if least is None else ", least %.1f nm" % least
        print("%s %s_%s: %d gaps below the rule in %d polygons%s" % (
            verdict, args.item, name, len(found), region.count(), least_text))
        for rule, spacing, gap, centre in sorted(found, key=lambda entry: entry[2])[:args.show]:
            print("    %s.%s %.1f nm against %d nm at (%.3f, %.3f) um" % (
                name, rule, gap, spacing, centre.x * dbu, centre.y * dbu))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
