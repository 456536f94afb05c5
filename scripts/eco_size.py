#!/usr/bin/env python3
"""Cells that an ECO added or moved in a partition, against a share of the partition's instances."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import FILL, Unreadable, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the frozen revision")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    def stop(text):
        print("FAIL eco_size: %s" % text)
        print("ECO_SIZE FAIL")
        sys.exit(1)

    try:
        design_before, before, _ = read_def(args.before)
        design_after, after, _ = read_def(args.after)
    except Unreadable as problem:
        stop(str(problem))
    if design_before != design_after:
        stop("%s holds %s and %s holds %s" % (args.before, design_before, args.after, design_after))

    # Fill comes and goes with every change, so it is left out on both sides.
    before = {name: cell for name, cell in before.items() if not FILL.match(cell.master)}
    after = {name: cell for name, cell in after.items() if not FILL.match(cell.master)}
    instances = len(before)
    if instances == 0:
        stop("no placed cells in %s" % args.before)

    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    kept = [name for name in after if name in before]
    moved = sorted(name for name in kept if after[name].place != before[name].place)
    resized = sorted(name for name in kept if after[name].master != before[name].master)

    print("INFO eco_cells: %d added, %d moved, %d removed, %d resized, fill aside" % (
        len(added), len(moved), len(removed), len(resized)))
    for kind, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
        if names:
            print("INFO eco_%s: %s%s" % (kind, " ".join(names[:args.examples]),
                                         " and %d more" % (len(names) - args.examples) if len(names) > args.examples else ""))

    limit = instances * args.limit_pct / 100.0
    changed = len(added) + len(moved)
    print("%s eco_size: %d added + %d moved = %d cells, %.2f%% of the %d instances of %s in %s "
          "(fill aside), at most %g%% = %d" % (
              "PASS" if changed <= limit else "FAIL", len(added), len(moved), changed, 100.0 * changed / instances,
              instances, design_before, args.before, args.limit_pct, int(limit)))
    print("ECO_SIZE %s" % ("PASS" if changed <= limit else "FAIL"))
    sys.exit(0 if changed <= limit else 1)


if __name__ == "__main__":
    main()
