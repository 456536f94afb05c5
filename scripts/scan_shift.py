#!/usr/bin/env python3
"""Scan shift simulation of a level's layout netlist through every chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 128


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    tokens = TOKEN.findall(strip_comments(text))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",) and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise Failure("netlist ends inside a statement: %s" % " ".join(statement[:8]))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, tokens, position):
    """Bits of one expression from tokens[position], MSB first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token or token.isdigit():
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if not match:
            return ["const"], position + 1
        width = int(match.group(1) or 32)
        value = match.group(3).replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        number = int(value, base) if re.fullmatch(r"[0-9a-fA-F]+", value) else 0
        return ["const%d" % ((number >> bit) & 1) for bit in reversed(range(width))], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position + 5
        return ["%s[%d]" % (name, first)], position + 3
    if name in module.widths:
        first, last = module.widths[name]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position
    return [name], position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("netlist %s is missing" % path)
        module = None
        for statement in statements(open(path).read()):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(name_of(statement[1]))
                modules[module.name] = module
                module.order = [name_of(token) for token in statement[3:] if token not in (",", ")")]
            elif keyword == "endmodule":
                module = None
            elif module is None:
                raise Failure("%s: statement outside a module: %s" % (path, " ".join(statement[:6])))
            elif keyword in ("input", "output", "inout", "wire"):
                width = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                left, _ = bits_of(module, statement, 1)
                right, _ = bits_of(module, statement, equals + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                parse_instance(module, statement, path)
    return modules


def instance_head(statement):
    """Master and name of an instance statement, and the position after the name."""
    master = name_of(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    return master, name_of(statement[position]), position


def parse_instance(module, statement, path):
    master, name, position = instance_head(statement)
    if statement[position + 1] != "(":
        raise Failure("%s: cannot read the statement %s" % (path, " ".join(statement[:6])))
    position += 2
    pins = {}
    while statement[position] != ")":
        if statement[position] != ".":
            raise Failure("%s: instance %s connects by order, which the tracer cannot follow" % (path, name))
        pin = name_of(statement[position + 1])
        position += 3
        if statement[position] == ")":
            pins[pin] = []
        else:
            pins[pin], position = bits_of(module, statement, position)
        position += 1
        if statement[position] == ",":
            position += 1
    module.instances.append((master, name, pins))


def port_bits(module, port):
    if port in module.widths:
        first, last = module.widths[port]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (port, bit) for bit in range(first, last + step, step)]
    return [port]


class Tracer:
    """Follows scan chains through flops, buffers, inverters and hardened partitions."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.cache = {}

    def root(self, module, net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    def index(self, module):
        if module.name in self.loads:
            return
        loads = defaultdict(list)
        outputs = defaultdict(list)
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    pin_bits = port_bits(child, pin)
                    if len(pin_bits) != len(bits):
                        raise Failure("%s.%s: %d bits on a %d-bit pin" % (name, pin, len(bits), len(pin_bits)))
                    direction = child.ports.get(pin)
                else:
                    pin_bits = [pin] * len(bits)
                    direction = "output" if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") else "input"
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.root(module, net)
                    if direction == "input":
                        loads[net].append((master, name, pin_bit, pins))
                    else:
                        outputs[(name, pin_bit)] = net
        port_nets = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    port_nets[self.root(module, bit)] = bit
        self.loads[module.name] = loads
        self.drivers[module.name] = (outputs, port_nets)

    def next_element(self, module, net):
        """The scan element that a net feeds: ('flop', inst, parity), ('block', ...) or ('port', bit, parity)."""
        loads = self.loads[module.name]
        outputs, port_nets = self.drivers[module.name]
        found = []
        pending = [(self.root(module, net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if port_nets.get(net, "").startswith("scan_out["):
                found.append(("port", port_nets[net], parity))
            for master, name, pin, pins in loads.get(net, []):
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (master, name, pin), parity))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", (master, name, pins), parity))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    pending.append((self.root(module, pins["Y"][0]), parity ^ master.startswith("INV")))
        return found

    def trace(self, module_name, start):
        """Flops, inverting stages, flop names and end port of the chain from an input port bit."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        self.index(module)
        outputs, _ = self.drivers[module.name]
        net = start
        length = 0
        parity = 0
        flops = []
        visited = set()
        while True:
            found = self.next_element(module, net)
            if len(found) != 1:
                what = "a dead end" if not found else "%d scan loads" % len(found)
                raise Failure("%s: the chain from %s meets %s after %d flops" % (module_name, start, what, length))
            kind, element, stage_parity = found[0]
            parity ^= stage_parity
            if kind == "port":
                result = (length, parity, flops, element)
                self.cache[key] = result
                return result
            if kind == "flop":
                master, name, pins = element
                if name in visited:
                    raise Failure("%s: the chain from %s loops at %s" % (module_name, start, name))
                visited.add(name)
                flops.append("%s.%s" % (module_name, name))
                length += 1
                parity ^= 1
                net = pins["QN"][0]
            else:
                master, name, pin = element
                inner_length, inner_parity, inner_flops, end = self.trace(master, pin)
                length += inner_length
                parity ^= inner_parity
                flops += ["%s/%s" % (name, flop) for flop in inner_flops]
                if (name, end) not in outputs:
                    raise Failure("%s: %s.%s drives nothing" % (module_name, name, end))
                net = outputs[(name, end)]

    def scan_flops(self, module_name):
        count = 0
        for master, name, pins in self.modules[module_name].instances:
            if master in self.modules:
                count += self.scan_flops(master)
            elif master.startswith("SDF"):
                count += 1
        return count


def cell_models(work, platform, seq_libs, sim_models, yosys):
    """Kit models for the level's cells, renamed to the flavours that the netlists use."""
    models = []
    stdcell = os.path.join(platform, "verilog", "stdcell")
    kit_files = [os.path.join(stdcell, name) for name in sorted(os.listdir(stdcell))
                 if name.startswith("asap7sc7p5t_") and "_SEQ_" not in name or name == "empty.v"]
    for flavour in ("L", "SL"):
        for path in kit_files:
            target = os.path.join(work, "%s_%s.v" % (os.path.basename(path)[:-2], flavour))
            text = open(path).read()
            if flavour == "SL":
                # The second flavour takes the cells alone, because both use the primitives of the first.
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            open(target, "w").write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
            models.append(target)

    # The kit's flop models are tables that Verilator runs as blocking updates,
    # so a flop passes its new value on to the next one in the same edge. The
    # flops are taken from the kit's Liberty functions instead. The clock gate
    # comes from the project's own model.
    for lib in seq_libs:
        target = os.path.join(work, os.path.basename(lib).split(".")[0] + ".v")
        script = "read_liberty -ignore_miss_func %s; delete ICG*; write_verilog -noattr %s" % (lib, target)
        run([yosys, "-q", "-p", script], os.path.join(work, "liberty.log"), 600, "flop models")
        models.append(target)
    return models + sim_models


def clock_gate_models(path, modules, model="ICGx1_ASAP7_75t_L"):
    """Other sizes and flavours of the clock gate, as the project's model of the cell."""
    masters = {master for module in modules.values() for master, name, pins in module.instances}
    lines = []
    for master in sorted(masters):
        if master.startswith("ICG") and master != model:
            lines += ["module %s (input CLK, input ENA, input SE, output GCLK);" % master,
                      "  %s u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));" % model,
                      "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def without_fill(path, work):
    """A copy of a netlist without fill, decap and tap cells, which have no function and slow the compile."""
    target = os.path.join(work, "simulated_" + os.path.basename(path))
    physical = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
    with open(path) as source, open(target, "w") as output:
        for line in source:
            if not physical.match(line):
                output.write(line)
    return target


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure("%s: %s is not installed" % (what, command[0]))
    except subprocess.TimeoutExpired:
        raise Failure("%s: no end after %d s (%s)" % (what, timeout, log))
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure("%s: exit %d (%s)\n%s" % (what, result.returncode, log, "\n".join(tail)))


def testbench(path, module, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for port in module.order:
        direction = module.ports[port]
        width = module.widths.get(port)
        range_text = "[%d:%d] " % width if width else ""
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", range_text, port))
    lines.append("  logic [%d:0] pattern [0:%d];" % (len(chains) - 1, cycles - 1))
    lines.append("  logic [%d:0] observed [0:%d];" % (len(chains) - 1, cycles - 1))
    lines.append("  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in module.order)))
    clocks = [port for port in ("core_clk", "cfg_clk") if port in module.ports]
    for clock in clocks:
        lines.append("  initial %s = 1'b0;" % clock)
        lines.append("  always #%g %s = ~%s;" % (SHIFT_PERIOD_NS / 2, clock, clock))
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    for port in module.order:
        if module.ports[port] != "input" or port in clocks:
            continue
        value = "'1" if port in ("scan_en", "core_rst_n", "cfg_rst_n") else "'0"
        lines.append("    %s = %s;" % (port, value))
    lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles)
    lines.append("      @(negedge %s);" % clocks[0])
    for bit, chain in enumerate(chains):
        lines.append("      observed[cycle][%d] = scan_out[%d];" % (bit, chain))
    for bit, chain in enumerate(chains):
        lines.append("      scan_in[%d] = pattern[cycle][%d];" % (chain, bit))
    lines.append("    end")
    lines.append('    $writememh("observed.hex", observed);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def read_hex(path, cycles, width):
    values = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    if len(values) != cycles:
        raise Failure("%s holds %d cycles, %d expected" % (path, len(values), cycles))
    words = []
    for value in values:
        if not re.fullmatch(r"[0-9a-fA-F]+", value):
            raise Failure("%s: unknown value %s on scan_out" % (path, value))
        words.append(int(value, 16))
    return [[(word >> bit) & 1 for word in words] for bit in range(width)]


def delay_of(sent, seen, longest):
    """Shift delay and inversion at which the output repeats the input, or None."""
    cycles = len(sent)
    for delay in range(1, longest + 1):
        for inversion in (0, 1):
            if all(seen[cycle + delay] == sent[cycle] ^ inversion for cycle in range(cycles - delay)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--chains", type=int, required=True, help="number of chains, numbered from 0")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--seq-lib", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or clock gate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = 0

    def verdict(item, ok, text):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text), flush=True)
        failures += 0 if ok else 1

    try:
        for path in args.seq_lib + args.model:
            if not os.path.isfile(path):
                raise Failure("model or Liberty file %s is missing" % path)
        if not os.path.isdir(os.path.join(args.platform, "verilog", "stdcell")):
            raise Failure("no cell models under %s" % args.platform)

        # Chains in the netlist
        modules = parse_netlist(args.netlist)
        if args.level not in modules:
            raise Failure("module %s is in none of %s" % (args.level, " ".join(args.netlist)))
        top = modules[args.level]
        if top.widths.get("scan_in") != (args.chains - 1, 0) or top.widths.get("scan_out") != (args.chains - 1, 0):
            raise Failure("%s has scan ports %s and %s, %d chains expected" % (
                args.level, top.widths.get("scan_in"), top.widths.get("scan_out"), args.chains))
        tracer = Tracer(modules)
        chains = list(range(args.chains))
        traced = {}
        for chain in chains:
            try:
                length, parity, flops, end = tracer.trace(args.level, "scan_in[%d]" % chain)
            except Failure as problem:
                verdict("chain_%d" % chain, False, str(problem))
                continue
            if end != "scan_out[%d]" % chain:
                verdict("chain_%d" % chain, False, "scan_in[%d] reaches %s" % (chain, end))
                continue
            traced[chain] = (length, parity, flops)
        in_chains = [flop for length, parity, flops in traced.values() for flop in flops]
        total = tracer.scan_flops(args.level)
        verdict("chain_cover", len(in_chains) == len(set(in_chains)) == total and total > 0,
                "%d of %d scan flops in the chains, %d twice" % (len(set(in_chains)), total,
                                                                 len(in_chains) - len(set(in_chains))))
        if not traced:
            raise Failure("no chain could be traced")

        # Simulation
        os.makedirs(args.work, exist_ok=True)
        longest = max(length for length, parity, flops in traced.values())
        cycles = 2 * longest + EXTRA_CYCLES
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(len(chains)) for cycle in range(cycles)]
        width_digits = (len(chains) + 3) // 4
        with open(os.path.join(args.work, "pattern.hex"), "w") as output:
            for word in pattern:
                output.write("%0*x\n" % (width_digits, word))
        testbench(os.path.join(args.work, "scan_shift_tb.sv"), top, chains, cycles)
        models = cell_models(args.work, args.platform, args.seq_lib, args.model, args.yosys)
        models.append(clock_gate_models(os.path.join(args.work, "clock_gates.v"), modules))
        netlists = [without_fill(path, args.work) for path in args.netlist]
        sources = [os.path.abspath(path) for path in [os.path.join(args.work, "scan_shift_tb.sv")] + netlists + models]
        build = os.path.abspath(os.path.join(args.work, "obj_dir"))
        shutil.rmtree(build, ignore_errors=True)
        run([args.verilator, "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MODDUP", "--x-assign", "unique", "--x-initial", "unique", "--Mdir", build,
             "--build-jobs", str(args.jobs), "--verilate-jobs", str(args.jobs), "-o", "scan_shift_sim"] + sources,
            os.path.join(args.work, "verilate.log"), args.timeout, "compile")
        observed_file = os.path.join(args.work, "observed.hex")
        if os.path.exists(observed_file):
            os.remove(observed_file)
        here = os.getcwd()
        os.chdir(args.work)
        try:
            run([os.path.join(build, "scan_shift_sim"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed],
                "simulate.log", args.timeout, "simulation")
        finally:
            os.chdir(here)
        seen = read_hex(observed_file, cycles, len(chains))

        # Each chain's output against its input
        for bit, chain in enumerate(chains):
            if chain not in traced:
                continue
            length, parity, flops = traced[chain]
            sent = [(word >> bit) & 1 for word in pattern]
            found = delay_of(sent, seen[bit], longest + EXTRA_CYCLES // 2)
            sense = "inverted" if parity else "true"
            if found is None:
                verdict("chain_%d" % chain, False, "%d flops traced; the pattern never came out of scan_out[%d]" % (length, chain))
                continue
            delay, inversion = found
            ok = delay == length and inversion == parity
            verdict("chain_%d" % chain, ok, "%d flops traced, %s; the pattern came out after %d cycles, %s" % (
                length, sense, delay, "inverted" if inversion else "true"))
    except (Failure, OSError) as problem:
        verdict("scan_shift_" + args.level, False, str(problem))

    print("SCAN %s %s" % (args.level, "FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
