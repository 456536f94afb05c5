#!/usr/bin/env python3
"""Cells of one level's netlist by unit and by class."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, Tracer, parse_netlist, port_bits  # noqa: E402

RULES = """\
units:
  Flops, clock gates and macros belong to the unit of the RTL instance in
  their name (u_lane_0.u_tx.u_elastic.fill[5]$_DFF_P_ is tx_elastic). The
  SRAM of a transmit lane (u_tx.u_sram) counts to tx_elastic, which drives
  all its pins. Every other cell is followed forward through combinational
  cells to the first flops, clock gates, macro pins and output ports that it
  reaches, and takes the unit that most of these belong to (each instance or
  port bit counted once, a tie going to the unit listed first). The rest is
  the logic of rtmr_lane, rx_lane, tx_lane and rtmr_quad itself in a
  partition, and of rtmr_core itself at the top, and it owns the output
  ports. At the top the four rtmr_quad instances form the unit partitions,
  so the top's cells read mostly by partition pins count there. Cells
  without pins (taps, fill, decap) have no unit.

classes:
  flops        flops, scan flops and the reset synchronizers' flops
  icg          integrated clock gates
  qn_inv       inverters whose input is a flop's QN, directly or through
               buffers
  inv          other inverters
  logic        other combinational cells, the rebuilt cones of repair
               (remapN) and the buffers that synthesis writes
  port_buf     buffers beside the ports (inputN, outputN)
  repair       buffers and inverters added by repair (rebufferN, splitN,
               load_slewN, max_lengthN, max_capN, wireN, fanoutN)
  clock        buffers and inverters on a clock net, whatever their name
  hold         hold buffers (holdN)
  tie          tie cells
  cells        all of the above, as scripts/count_cells.py counts them
  physical     taps, fill and decap
  macro        SRAMs and partitions

A cell that fits no class, an instance path that the RTL does not have, a
master missing from the LEFs, a combinational loop or a total that differs
from scripts/count_cells.py stops the script with exit 1."""

CLASSES = ["flops", "icg", "qn_inv", "inv", "logic", "port_buf", "repair", "clock", "hold", "tie"]
COLUMNS = CLASSES + ["cells", "physical", "macro"]

# Instance paths of the RTL
# Each entry is a path pattern, its unit and whether deeper instances belong
# to it too. The longest matching pattern wins. Below a closed pattern only
# leaf names are allowed, so an instance that the RTL does not have fails.
LANE = r"u_lane_[0-3]"
LEVELS = {
    "rtmr_quad": {
        "rows": ["rx_align", "rx_gearbox", "rx_decode", "rx_oob", "tx_elastic", "tx_encode", "lane_regs", "rest"],
        "paths": [
            ((), "rest", False),
            ((LANE,), "rest", False),
            ((LANE, "u_gate"), "rest", True),
            ((LANE, "u_regs"), "lane_regs", True),
            ((LANE, "u_rx"), "rest", False),
            ((LANE, "u_rx", "u_oob"), "rx_oob", True),
            ((LANE, "u_rx", "u_align"), "rx_align", True),
            ((LANE, "u_rx", "u_align", "u_gearbox"), "rx_gearbox", True),
            ((LANE, "u_rx", "u_decode"), "rx_decode", True),
            ((LANE, "u_tx"), "rest", False),
            ((LANE, "u_tx", "u_elastic"), "tx_elastic", True),
            ((LANE, "u_tx", "u_sram"), "tx_elastic", True),
            ((LANE, "u_tx", "u_encode"), "tx_encode", True),
        ],
    },
    "rtmr_core": {
        "rows": ["xbar", "event_counters", "train_trace", "cfg_packet", "cfg_bridge", "reg_master", "reset_sync",
                 "partitions", "rest"],
        "paths": [
            ((), "rest", False),
            (("u_xbar",), "xbar", True),
            (("u_counters",), "event_counters", True),
            (("u_trace",), "train_trace", True),
            (("u_cfg_packet",), "cfg_packet", True),
            (("u_cfg_bridge",), "cfg_bridge", True),
            (("u_reg_master",), "reg_master", True),
            (("u_core_reset_sync",), "reset_sync", True),
            (("u_cfg_reset_sync",), "reset_sync", True),
            ((r"u_quad_[0-3]",), "partitions", True),
        ],
    },
}
NO_UNIT = "no unit"

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOPS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
PORT_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+)$")


class Broken(Exception):
    pass


def lef_pins(paths):
    """Pin directions of every LEF macro: {master: {pin: direction}}, bus bits folded to the bus."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction:
                    pins[re.sub(r"\[\d+\]$", "", pin)] = direction.group(1).upper()
            masters[name] = pins
    return masters


class Netlist:
    """The top module of a flat netlist, read by the scan shift's reader."""

    def __init__(self, path, top):
        raw = open(path, "rb").read()
        self.sha256 = hashlib.sha256(raw).hexdigest()
        if not raw.rstrip().endswith(b"endmodule"):
            raise Broken("the netlist does not close with endmodule")
        first = raw.decode("utf-8", "replace").lstrip().split("\n", 1)[0]
        self.origin = first.strip("/* ").strip() if "generated-by" in first else "unknown"
        try:
            modules = parse_netlist([path])
        except (Failure, IndexError, ValueError) as problem:
            raise Broken("cannot read the netlist: %s" % (problem or "it ends inside a statement"))
        if top not in modules:
            raise Broken("module %s not found" % top)
        self.module = modules[top]
        self.tracer = Tracer(modules)
        self.instances = [(master, name, list(pins.items())) for master, name, pins in self.module.instances]
        self.inputs = [port for port in self.module.order if self.module.ports.get(port) == "input"]
        self.outputs = [port for port in self.module.order if self.module.ports.get(port) == "output"]

    def bits(self, port):
        return port_bits(self.module, port)

    def net(self, name):
        return self.tracer.root(self.module, name)


def unit_of(name, level):
    parts = name.split(".")
    best = None
    for pattern, unit, deep in LEVELS[level]["paths"]:
        if len(pattern) <= len(parts) and all(re.fullmatch(part, component) for part, component in zip(pattern, parts)):
            if best is None or len(pattern) > len(best[0]):
                best = (pattern, unit, deep)
    pattern, unit, deep = best
    if not deep and len(parts) > len(pattern) + 1:
        raise Broken("instance %s lies under %s, which the RTL does not have" % (name, ".".join(parts[:len(pattern) + 1])))
    return unit


def kit_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def breakdown(netlist, level, masters, clocks):
    """Unit and class of every instance: [(unit, class)], and facts on the walk."""
    rows = LEVELS[level]["rows"]
    count = len(netlist.instances)
    kinds = [None] * count
    units = [None] * count
    classes = [None] * count

    # Kinds and pins
    pins_of = []
    for index, (master, name, pins) in enumerate(netlist.instances):
        base = kit_base(master)
        if base is not None and base.startswith(PHYSICAL):
            kinds[index] = "physical"
        elif base is None:
            kinds[index] = "macro"
        elif base.startswith(FLOPS):
            kinds[index] = "flop"
        elif base.startswith("ICG"):
            kinds[index] = "icg"
        else:
            kinds[index] = "comb"
        if master not in masters:
            raise Broken("no LEF gives the pins of %s (instance %s)" % (master, name))
        directions = masters[master]
        resolved = []
        for pin, nets in pins:
            if pin not in directions:
                raise Broken("%s has no pin %s (instance %s)" % (master, pin, name))
            resolved.append((pin, directions[pin], [netlist.net(net) for net in nets]))
        pins_of.append(resolved)

    # Drivers and loads of each net
    drivers = {}
    loads = defaultdict(list)
    for name in netlist.inputs:
        for bit in netlist.bits(name):
            drivers[netlist.net(bit)] = ("port", bit)
    for index, pins in enumerate(pins_of):
        for pin, direction, nets in pins:
            for net in nets:
                if direction == "OUTPUT":
                    if net in drivers:
                        raise Broken("net %s has two drivers (%s and %s)" % (net, drivers[net], netlist.instances[index][1]))
                    drivers[net] = (index, pin)
                elif direction == "INPUT":
                    loads[net].append((index, pin))

    # Clock nets, from the clock ports through buffers, inverters and clock gates
    clock_nets = set()
    pending = [netlist.net(bit) for name in clocks if name in netlist.inputs for bit in netlist.bits(name)]
    if not pending:
        raise Broken("none of the clock ports %s is an input" % " ".join(clocks))
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for index, pin in loads.get(net, ()):
            base = kit_base(netlist.instances[index][0]) or ""
            if base.startswith(("BUF", "INV")) or (kinds[index] == "icg" and pin == "CLK"):
                for _, direction, nets in pins_of[index]:
                    if direction == "OUTPUT":
                        pending += nets

    # Hold and repair buffers may stand between a flop and its inverter, so
    # the source is looked for behind them.
    def from_flop(net):
        for _ in range(count):
            source = drivers.get(net)
            if source is None or source[0] == "port":
                return False
            if kinds[source[0]] == "flop":
                return True
            if not (kit_base(netlist.instances[source[0]][0]) or "").startswith(("BUF", "HB")):
                return False
            net = next(nets[0] for _, direction, nets in pins_of[source[0]] if direction == "INPUT")
        return False

    # Classes
    for index, (master, name, pins) in enumerate(netlist.instances):
        base = kit_base(master)
        kind = kinds[index]
        if kind in ("physical", "macro"):
            classes[index] = kind
        elif kind == "flop":
            classes[index] = "flops"
        elif kind == "icg":
            classes[index] = "icg"
        elif base.startswith("TIE"):
            classes[index] = "tie"
        elif base.startswith(("BUF", "INV", "HB")):
            inputs = [net for _, direction, nets in pins_of[index] if direction == "INPUT" for net in nets]
            if any(net in clock_nets for net in inputs):
                classes[index] = "clock"
            elif HOLD_NAME.match(name):
                classes[index] = "hold"
            elif PORT_NAME.match(name):
                classes[index] = "port_buf"
            elif REPAIR_NAME.match(name):
                classes[index] = "repair"
            elif LOGIC_NAME.match(name) and base.startswith("INV"):
                classes[index] = "qn_inv" if inputs and from_flop(inputs[0]) else "inv"
            elif LOGIC_NAME.match(name):
                classes[index] = "logic"
            else:
                raise Broken("cannot class %s %s: not on a clock net, and no known origin in its name" % (master, name))
        else:
            classes[index] = "logic"

    # Units of flops, clock gates and macros from their names
    sinks = []
    sink_of = {}
    for index, kind in enumerate(kinds):
        if kind in ("flop", "icg", "macro"):
            units[index] = unit_of(netlist.instances[index][1], level)
            sink_of[index] = len(sinks)
            sinks.append(units[index])
        elif kind == "physical" and not pins_of[index]:
            units[index] = NO_UNIT
        elif kind == "physical":
            raise Broken("physical cell %s has connections" % netlist.instances[index][1])
    port_sinks = defaultdict(list)
    for name in netlist.outputs:
        for bit in netlist.bits(name):
            port_sinks[netlist.net(bit)].append(len(sinks))
            sinks.append("rest")
    masks = {row: 0 for row in rows}
    for bit, unit in enumerate(sinks):
        masks[unit] |= 1 << bit

    # Forward walk over the combinational cells, last ones first
    combinational = [index for index, kind in enumerate(kinds) if kind == "comb"]
    successors = {}
    predecessors = defaultdict(set)
    direct = {}
    for index in combinational:
        following = set()
        reached = 0
        for _, direction, nets in pins_of[index]:
            if direction != "OUTPUT":
                continue
            for net in nets:
                for load, _ in loads.get(net, ()):
                    if load in sink_of:
                        reached |= 1 << sink_of[load]
                    elif kinds[load] == "comb":
                        following.add(load)
                for bit in port_sinks.get(net, ()):
                    reached |= 1 << bit
        successors[index] = following
        direct[index] = reached
        for load in following:
            predecessors[load].add(index)
    remaining = {index: len(following) for index, following in successors.items()}
    ready = [index for index, left in remaining.items() if left == 0]
    reach = {}
    while ready:
        index = ready.pop()
        value = direct[index]
        for load in successors[index]:
            value |= reach[load]
        reach[index] = value
        for driver in predecessors[index]:
            remaining[driver] -= 1
            if remaining[driver] == 0:
                ready.append(driver)
    if len(reach) != len(combinational):
        stuck = next(index for index in combinational if index not in reach)
        raise Broken("combinational loop through %s" % netlist.instances[stuck][1])

    facts = {"several": 0, "unreached": []}
    for index in combinational:
        value = reach[index]
        counts = [((value & masks[row]).bit_count(), row) for row in rows]
        best = max(counts, key=lambda item: item[0])
        if best[0] == 0:
            facts["unreached"].append(netlist.instances[index][1])
            units[index] = NO_UNIT
            continue
        facts["several"] += sum(1 for number, _ in counts if number) > 1
        units[index] = best[1]
    return list(zip(units, classes)), facts


def count_cells_totals(path, top):
    """Totals of scripts/count_cells.py for the same file: (cells, physical, macros)."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "count_cells.py")
    result = subprocess.run([sys.executable, script, "--netlist", path, "--top", top], capture_output=True, text=True)
    if result.returncode != 0:
        raise Broken("count_cells.py failed: %s" % (result.stdout + result.stderr).strip())
    cells = re.search(r"^cells (\d+)$", result.stdout, re.M)
    if not cells:
        raise Broken("count_cells.py printed no total")
    physical = re.search(r"^\s+physical\s+(\d+)$", result.stdout, re.M)
    macros = sum(int(number) for number in re.findall(r"^\s+macro \S+\s+(\d+)$", result.stdout, re.M))
    return int(cells.group(1)), int(physical.group(1)) if physical else 0, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of one level")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS), help="level, also the top module")
    parser.add_argument("--lef", action="append", required=True, help="LEF of standard cells or macros, for pin directions")
    parser.add_argument("--clock", action="append", help="clock input (default core_clk and cfg_clk)")
    parser.add_argument("--csv", help="also write the table as CSV")
    args = parser.parse_args()

    def stop(text):
        print("FAIL cell_breakdown: %s: %s" % (args.netlist, text))
        sys.exit(1)

    try:
        masters = lef_pins(args.lef)
        netlist = Netlist(args.netlist, args.top)
        placement, facts = breakdown(netlist, args.top, masters, args.clock or ["core_clk", "cfg_clk"])
        reference = count_cells_totals(args.netlist, args.top)
    except (OSError, Broken, ValueError) as problem:
        stop(problem)

    rows = LEVELS[args.top]["rows"] + [NO_UNIT]
    table = {row: dict.fromkeys(COLUMNS, 0) for row in rows}
    for unit, kind in placement:
        table[unit][kind] += 1
        if kind in CLASSES:
            table[unit]["cells"] += 1
    total = {column: sum(table[row][column] for row in rows) for column in COLUMNS}
    mine = (total["cells"], total["physical"], total["macro"])
    if mine != reference:
        stop("totals of cells, physical cells and macros %s differ from count_cells.py's %s" % (mine, reference))
    if not any(table[NO_UNIT].values()):
        rows.remove(NO_UNIT)

    # Text table
    print("%s in %s" % (args.top, args.netlist))
    print("sha256 %s, %s" % (netlist.sha256[:12], netlist.origin))
    width = max(len(row) for row in rows + ["total"])
    columns = [max(len(column), len(str(total[column]))) for column in COLUMNS]
    print("  ".join(["%-*s" % (width, "unit")] + ["%*s" % (size, column) for size, column in zip(columns, COLUMNS)]))
    for row, values in [(row, table[row]) for row in rows] + [("total", total)]:
        print("  ".join(["%-*s" % (width, row)] + ["%*d" % (size, values[column]) for size, column in zip(columns, COLUMNS)]))
    print("count_cells.py: cells %d, physical %d, macros %d, the same totals" % reference)
    print("combinational cells reaching several units: %d, reaching none: %d%s" % (
        facts["several"], len(facts["unreached"]),
        " (%s)" % " ".join(facts["unreached"][:5]) if facts["unreached"] else ""))

    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            netlist_name = os.path.basename(args.netlist)
            writer.writerow(["level", "netlist", "unit"] + COLUMNS)
            for row in rows:
                writer.writerow([args.top, netlist_name, row] + [table[row][column] for column in COLUMNS])
            writer.writerow([args.top, netlist_name, "total"] + [total[column] for column in COLUMNS])


if __name__ == "__main__":
    main()
