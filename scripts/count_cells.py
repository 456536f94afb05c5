#!/usr/bin/env python3
"""Cell count of a netlist or a placed DEF: cells by kind and by threshold voltage."""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def netlist_cells(path, top):
    """Instances of the top module of a flat Verilog netlist: (master, name)."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("count_cells: module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            yield master, name


def def_cells(path):
    """Components of a DEF: (master, name)."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("count_cells: no COMPONENTS in %s" % path)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield master, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the logic cells, in percent; taps and fill count in neither part")
    args = parser.parse_args()

    cells = netlist_cells(args.netlist, args.top) if args.netlist else def_cells(args.def_file)
    kinds = Counter()
    flavours = Counter()
    for master, _ in cells:
        match = KIT_CELL.match(master)
        if not match:
            kinds["macro " + master] += 1
            continue
        base = match.group(1)
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            kinds["physical"] += 1
            continue
        flavours[VT_NAMES[match.group(2)]] += 1
        if base.startswith(("DFF", "SDF", "ICG")):
            kinds["sequential"] += 1
        elif base.startswith(("BUF", "HB")):
            kinds["buffer"] += 1
        elif base.startswith("INV"):
            kinds["inverter"] += 1
        elif base.startswith("TIE"):
            kinds["tie"] += 1
        else:
            kinds["logic"] += 1

    logic_cells = sum(count for kind, count in kinds.items() if kind not in ("physical",) and not kind.startswith("macro "))
    print("cells %d" % logic_cells)
    for kind in sorted(kinds):
        print("  %-28s %8d" % (kind, kinds[kind]))
    kit_cells = sum(flavours.values())
    slvt = flavours["SLVT"]
    for flavour in sorted(flavours):
        print("  %-28s %8d" % (flavour, flavours[flavour]))
    share = 100.0 * slvt / kit_cells if kit_cells else 0.0
    print("slvt_share_pct %.1f" % share)
    if args.max_slvt is not None and share > args.max_slvt:
        print("FAIL: SLVT share %.1f%% is over %.0f%%" % (share, args.max_slvt))
        sys.exit(1)


if __name__ == "__main__":
    main()
