#!/usr/bin/env python3
"""Two layouts (DEF) and netlists equal but for comment and date lines: the frozen top of rev B against rev A."""

import argparse
import hashlib
import os
import sys


def digest(path, comment):
    """Statements and digest of a file without its comment lines. A DEF is
    compared line by line; a netlist statement by statement in sorted order,
    because a netlist written from the same layout may declare its wires in
    another order."""
    with open(path, "rb") as text:
        lines = [line for line in text if not line.lstrip().startswith(comment)]
    if comment == b"//":
        lines = sorted(b" ".join(statement.split()) for statement in b"".join(lines).split(b";"))
    body = hashlib.sha256()
    for line in lines:
        body.update(line + b"\n")
    return len(lines), body.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--item", required=True, help="name of the PASS or FAIL line")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("START", "FINAL"),
                        help="a rev A file and its rev B counterpart (.def or .v)")
    args = parser.parse_args()

    failures = 0
    for start, final in args.pair:
        kind = os.path.splitext(start)[1]
        comment = {".def": b"#", ".v": b"//"}.get(kind)
        if comment is None or os.path.splitext(final)[1] != kind:
            print("FAIL %s: cannot compare %s with %s" % (args.item, start, final))
            failures += 1
            continue
        missing = [path for path in (start, final) if not os.path.isfile(path)]
        if missing:
            print("FAIL %s: missing %s" % (args.item, " ".join(missing)))
            failures += 1
            continue
        start_lines, start_digest = digest(start, comment)
        final_lines, final_digest = digest(final, comment)
        if start_lines == 0:
            print("FAIL %s: %s is empty" % (args.item, start))
            failures += 1
        elif start_digest != final_digest:
            print("FAIL %s: %s differs from %s (%d and %d lines or statements besides comments)" % (
                args.item, final, start, final_lines, start_lines))
            failures += 1
        else:
            print("PASS %s: %s equals %s, %d lines or statements besides comments" % (args.item, final, start, final_lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
