#!/usr/bin/env python3
"""Every clocked cell that an ECO added must hang on a clock leaf net of the frozen tree."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, read_def, read_pins  # noqa: E402

CLOCK_DRIVER = re.compile(r"^(BUF|INV|ICG)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the frozen revision")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    args = parser.parse_args()

    failures = 0

    def verdict(item, ok, text):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
        failures += 0 if ok else 1

    def stop(text):
        print("FAIL clock_leaves: %s" % text)
        print("ECO_CLOCK FAIL")
        sys.exit(1)

    try:
        pins = read_pins(args.lef)
        design_before, cells_before, nets_before = read_def(args.before, with_nets=True)
        design_after, cells_after, nets_after = read_def(args.after, with_nets=True)
    except Unreadable as problem:
        stop(str(problem))
    if design_before != design_after:
        stop("%s holds %s and %s holds %s" % (args.before, design_before, args.after, design_after))
    unknown = sorted({cell.master for cells in (cells_before, cells_after) for cell in cells.values() if cell.master not in pins})
    if unknown:
        stop("masters in no LEF: %s" % " ".join(unknown[:5]))

    clock_pins = {master: sorted(pin for pin, (direction, use) in master_pins.items() if direction == "INPUT" and use == "CLOCK")
                  for master, master_pins in pins.items()}
    missing = sorted({instance for nets, cells in ((nets_before, cells_before), (nets_after, cells_after))
                      for use, connections in nets.values() for instance, pin in connections
                      if instance != "PIN" and instance not in cells})
    if missing:
        stop("nets name cells that are no components: %s" % " ".join(missing[:5]))

    def drivers(cells, connections):
        return [(instance, cells[instance].master) for instance, pin in connections
                if instance != "PIN" and pins[cells[instance].master].get(pin, ("INPUT",))[0] == "OUTPUT"]

    def clocked_loads(cells, connections):
        return sum(1 for instance, pin in connections if instance != "PIN" and pin in clock_pins[cells[instance].master])

    net_of = {}
    for net, (use, connections) in nets_after.items():
        for connection in connections:
            net_of[connection] = net

    new_clocked = sorted(name for name, cell in cells_after.items()
                         if name not in cells_before and clock_pins[cell.master])
    if not new_clocked:
        stop("no clocked cell of %s is new against %s, so there is nothing to judge" % (args.after, args.before))

    # One item a new clocked cell, judged on each of its clock pins
    for name in new_clocked:
        master = cells_after[name].master
        problems = []
        notes = []
        for pin in clock_pins[master]:
            net = net_of.get((name, pin))
            if net is None:
                problems.append("%s is on no net" % pin)
                continue
            if net not in nets_before:
                problems.append("%s is on %s, a net new in the ECO" % (pin, net))
                continue
            use_before, connections_before = nets_before[net]
            ports = [pin_name for instance, pin_name in nets_after[net][1] if instance == "PIN"]
            if ports:
                problems.append("%s is on %s, which reaches the port %s" % (pin, net, ports[0]))
                continue
            driven_after = drivers(cells_after, nets_after[net][1])
            driven_before = drivers(cells_before, connections_before)
            if len(driven_after) != 1:
                problems.append("%s is on %s with %d drivers" % (pin, net, len(driven_after)))
                continue
            driver, driver_master = driven_after[0]
            if driven_before != driven_after:
                problems.append("%s is on %s, driven by %s (%s), where the frozen revision had %s" % (
                    pin, net, driver, driver_master,
                    " ".join("%s (%s)" % item for item in driven_before) or "no driver"))
                continue
            if not CLOCK_DRIVER.match(driver_master):
                problems.append("%s is on %s, driven by %s, not by a clock buffer or gate" % (pin, net, driver))
                continue
            registers_before = clocked_loads(cells_before, connections_before)
            if use_before != "CLOCK" or registers_before == 0:
                problems.append("%s is on %s, which was no clock leaf before (USE %s, %d clock pins)" % (
                    pin, net, use_before, registers_before))
                continue
            notes.append("%s on %s, driven by %s (%s) as before, %d clock pins there before and %d now" % (
                pin, net, driver, driver_master, registers_before, clocked_loads(cells_after, nets_after[net][1])))
        verdict("clock_leaf_%s" % name, not problems, "%s: %s" % (master, "; ".join(problems or notes)))

    print("INFO clock_leaves: %d clocked cells new in %s against %s" % (len(new_clocked), args.after, args.before))
    print("ECO_CLOCK %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
