#!/usr/bin/env python3
"""Placed cells, SLVT share and SRAMs over every level: four partitions and the top."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import KIT_CELL, VT_NAMES, def_cells  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def level_counts(path):
    """Placed cells of one DEF, fill and taps aside: (cells, SLVT cells, macros by master)."""
    cells = 0
    slvt = 0
    macros = Counter()
    for master, _ in def_cells(path):
        match = KIT_CELL.match(master)
        if not match:
            macros[master] += 1
        elif not match.group(1).startswith(PHYSICAL):
            cells += 1
            slvt += VT_NAMES[match.group(2)] == "SLVT"
    return cells, slvt, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--max-slvt", type=float, default=32.0)
    # The plan's size, derived from the cell breakdown (plan, section "Cell
    # count"); the requirements' estimate is printed beside it.
    parser.add_argument("--planned", type=int, default=164000)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--estimate", type=int, default=112000)
    args = parser.parse_args()

    failures = 0

    def verdict(item, ok, text):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
        failures += 0 if ok else 1

    # Each level on its own
    levels = {}
    for level, path in (("rtmr_quad", args.quad_def), ("rtmr_core", args.core_def)):
        if not os.path.isfile(path):
            verdict("cells_" + level, False, "missing %s" % path)
            continue
        try:
            cells, slvt, macros = level_counts(path)
        except SystemExit as problem:
            verdict("cells_" + level, False, str(problem))
            continue
        if cells == 0:
            verdict("cells_" + level, False, "no placed cells in %s" % path)
            continue
        levels[level] = (cells, slvt, macros)
        share = 100.0 * slvt / cells
        verdict("slvt_" + level, share <= args.max_slvt,
                "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" % (slvt, cells, share, args.max_slvt))

    # All levels together
    if len(levels) == 2:
        quad_cells, quad_slvt, quad_macros = levels["rtmr_quad"]
        core_cells, core_slvt, core_macros = levels["rtmr_core"]
        copies = core_macros["rtmr_quad"]
        verdict("partition_copies", copies == args.partitions,
                "%d instances of rtmr_quad at the top, %d planned" % (copies, args.partitions))
        total = args.partitions * quad_cells + core_cells
        slvt = args.partitions * quad_slvt + core_slvt
        share = 100.0 * slvt / total
        verdict("slvt_total", share <= args.max_slvt,
                "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" % (slvt, total, share, args.max_slvt))
        deviation = 100.0 * (total - args.planned) / args.planned
        verdict("cells_total", abs(deviation) <= args.tolerance,
                "%d x %d + %d = %d placed cells, %+.1f%% from the plan's %d (within %.0f%%)" % (
                    args.partitions, quad_cells, core_cells, total, deviation, args.planned, args.tolerance))
        print("INFO cells_estimate: %d placed cells, %+.1f%% from the requirements' estimate of about %d, not met" % (
            total, 100.0 * (total - args.estimate) / args.estimate, args.estimate))
        regfiles = args.partitions * quad_macros["fakeregfile_64x64"] + core_macros["fakeregfile_64x64"]
        rams = args.partitions * quad_macros["fakeram7_256x32"] + core_macros["fakeram7_256x32"]
        others = sorted((set(quad_macros) | set(core_macros)) - {"rtmr_quad", "fakeregfile_64x64", "fakeram7_256x32"})
        verdict("macros", regfiles == 16 and rams == 2 and not others,
                "%d fakeregfile_64x64 (%d a partition) and %d fakeram7_256x32, against 16 and 2%s" % (
                    regfiles, quad_macros["fakeregfile_64x64"], rams,
                    "; also %s" % " ".join(others) if others else ""))

    print("CELLS %s" % ("FAIL" if failures or len(levels) < 2 else "PASS"))
    sys.exit(1 if failures or len(levels) < 2 else 0)


if __name__ == "__main__":
    main()
