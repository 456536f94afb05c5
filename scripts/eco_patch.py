#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the rev A layout netlist and the rev B synthesized one."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import TOKEN, Failure, instance_head, name_of, strip_comments  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# A kept net <scope>.<name>_loop carries the masked value of the register
# <scope>.<name>, and takes its place wherever the loop reads it.
KEPT_SUFFIX = "_loop"


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)


def expression(tokens, position, widths):
    """Bit names of one connection from tokens[position], MSB first, and the next position."""
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token or token.isdigit():
        raise Failure("constant %s on a pin; the patch takes tie cells only" % token)
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position + 5
        return ["%s[%d]" % (name, first)], position + 3
    if name in widths:
        first, last = widths[name]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position
    return [name], position


def read_lef(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, top, directions):
    text = strip_comments(open(path).read())
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise Failure("%s: module %s not found" % (path, top))
    body = text[start.start():text.index("endmodule", start.end())]
    netlist = Netlist()
    widths = {}
    statements = [[]]
    for token in TOKEN.findall(body):
        if token == ";":
            statements.append([])
        else:
            statements[-1].append(token)
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = name_of(token)
                if width:
                    widths[name] = width
                if keyword == "wire":
                    continue
                bits = ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)] if width else [name]
                for bit in bits:
                    netlist.ports[bit] = keyword
                    if keyword == "input":
                        netlist.driver[bit] = ("port", bit)
                    else:
                        netlist.loads[bit].append(("port", bit))
        elif keyword == "assign":
            raise Failure("%s: assign statements are not taken: %s" % (path, " ".join(statement[:6])))
        else:
            read_instance(netlist, statement, widths, directions, path)
    return netlist


def read_instance(netlist, statement, widths, directions, path):
    master, name, position = instance_head(statement)
    if master not in directions:
        raise Failure("%s: no LEF view of %s (instance %s)" % (path, master, name))
    pins = {}
    position += 2
    while position < len(statement) and statement[position] == ".":
        pin = statement[position + 1]
        bits, position = expression(statement, position + 3, widths)
        position += 1
        if len(bits) == 1 and pin in directions[master]:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        if position < len(statement) and statement[position] == ",":
            position += 1
    netlist.masters[name] = master
    netlist.pins[name] = pins
    for pin, net in pins.items():
        direction = directions[master].get(pin)
        if direction is None:
            raise Failure("%s: %s has no pin %s in its LEF" % (path, master, pin))
        if direction == "output":
            if net in netlist.driver:
                raise Failure("%s: net %s has two drivers" % (path, net))
            netlist.driver[net] = (name, pin)
        else:
            netlist.loads[net].append((name, pin))


def read_liberty(paths):
    """Functions of the combinational outputs of every cell: {master: {pin: function}}."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


PYTHON_OPERATORS = {"not": "(~%s & MASK)", "and": "(%s & %s)", "or": "(%s | %s)", "xor": "(%s ^ %s)",
                    "zero": "0", "one": "MASK", "pin": "v.get(%r, 0)"}
SMT_OPERATORS = {"not": "(not %s)", "and": "(and %s %s)", "or": "(or %s %s)", "xor": "(xor %s %s)",
                 "zero": "false", "one": "true", "pin": "%s"}


def translate_function(function, operators, pin=lambda name: name):
    """A Liberty function written with the given operators; pin maps a pin name to its operand."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = operators["not"] % unary()
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = operators["zero"]
        elif token == "1":
            value = operators["one"]
        else:
            value = operators["pin"] % (pin(token),)
        while peek() == "'":
            take()
            value = operators["not"] % value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = operators["xor"] % (value, unary())
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = operators["and"] % (value, exclusive())
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = operators["or"] % (value, both())
        return value

    return either()


def compile_function(function):
    """Python function over bit vectors for a Liberty function."""
    return eval("lambda v, MASK: " + translate_function(function, PYTHON_OPERATORS))


# Random simulation
# Register outputs, ports and macro outputs take the same random words in both
# netlists, drawn from their names. Part of the words lean to 0 or 1, so that
# wide ANDs and ORs, such as counter compares, show their rare values too.
WORD_BITS = 4096
LEANS = (None, 3, -3, 6, -6)
MASK = (1 << (WORD_BITS * len(LEANS))) - 1
LEAST_ONES = 24

# A rev A net is used in place of a rev B net only once the solver has
# proved them equal; simulation only picks the candidates.
PROOF_CANDIDATES = 3
PROOF_TIMEOUT_MS = 30000


def random_word(key):
    generator = random.Random(repr(key))
    word = 0
    for lean in LEANS:
        part = generator.getrandbits(WORD_BITS)
        for _ in range(abs(lean or 0)):
            other = generator.getrandbits(WORD_BITS)
            part = part & other if lean > 0 else part | other
        word = (word << WORD_BITS) | part
    return word


def simulate(netlist, functions, macros, overrides):
    """Value of every net; overrides give (instance, pin) a net value of their own."""
    values = {}
    compiled = {}

    def net_value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            instance, pin = netlist.driver.get(current, (None, None))
            if instance is None:
                values[current] = random_word(("open", current))
                stack.pop()
                continue
            if instance == "port":
                values[current] = random_word(("port", current))
                stack.pop()
                continue
            master = netlist.masters[instance]
            if is_register(netlist, instance):
                values[current] = random_word(("register", instance, pin))
                stack.pop()
                continue
            function = functions.get(master, {}).get(pin)
            if is_macro(netlist, instance, macros) or function is None:
                values[current] = random_word(("cell", instance, pin))
                stack.pop()
                continue
            inputs = {name: input_net for name, input_net in netlist.pins[instance].items()
                      if netlist.driver.get(input_net) != (instance, name)}
            missing = [input_net for name, input_net in inputs.items()
                       if (instance, name) not in overrides and input_net not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    raise Failure("combinational loop near %s" % instance)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            bits = {}
            for name, input_net in inputs.items():
                if (instance, name) in overrides:
                    bits[name] = overrides[(instance, name)]
                else:
                    bits[name] = values[input_net]
            values[current] = compiled[key](bits, MASK)
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        net_value(net)
    return values


def is_register(netlist, name):
    return bool(REGISTER.match(netlist.masters[name]))


def rename_instance(netlist, name, new_name):
    netlist.masters[new_name] = netlist.masters.pop(name)
    netlist.pins[new_name] = netlist.pins.pop(name)
    for pin, net in netlist.pins[new_name].items():
        if netlist.driver.get(net) == (name, pin):
            netlist.driver[net] = (new_name, pin)
        netlist.loads[net] = [(new_name, load_pin) if (load, load_pin) == (name, pin) else (load, load_pin)
                              for load, load_pin in netlist.loads[net]]


def align_register_names(old, new):
    """Rev B registers that synthesis named with another cell type than rev A
    (an enable folded into the logic, say) take the rev A name, since the name
    before the type is that of the same RTL register. Returns the pairs."""
    def by_register(netlist):
        names = defaultdict(list)
        for name in netlist.masters:
            if is_register(netlist, name):
                names[name.split("$")[0]].append(name)
        return names
    old_names, new_names = by_register(old), by_register(new)
    pairs = []
    for register, names in sorted(new_names.items()):
        olds = old_names.get(register, [])
        if len(names) == 1 and len(olds) == 1 and names[0] != olds[0] \
                and names[0] not in old.masters and olds[0] not in new.masters:
            rename_instance(new, names[0], olds[0])
            pairs.append((names[0], olds[0]))
    return pairs


def is_macro(netlist, name, macros):
    return netlist.masters[name] in macros


class Prover:
    """Proves rev B nets equal to rev A nets with an SMT solver, cone by cone down to
    registers, ports and macros. Rev A's moved readers read rev B's kept nets."""

    def __init__(self, old, new, functions, macros, moves):
        self.netlists = {"a": old, "b": new}
        self.functions = functions
        self.macros = macros
        self.overrides = {(instance, pin): (kept, inverted) for instance, pin, kept, inverted in moves}
        self.names = {}
        try:
            self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                           stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise Failure("no SMT solver to prove the reused nets: %s" % error)
        self.send("(set-option :timeout %d)" % PROOF_TIMEOUT_MS)
        self.checks = self.proved = 0

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def leaf(self, key):
        name = "in%d" % len(self.names)
        self.names[key] = name
        self.send("(declare-const %s Bool)" % name)
        return name

    def term(self, side, net):
        """Name of a solver constant with the value of a net of side a (rev A) or b (rev B)."""
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            instance, pin = netlist.driver.get(current, (None, None))
            function = None
            if instance not in (None, "port") and not is_register(netlist, instance) \
                    and not is_macro(netlist, instance, self.macros):
                function = self.functions.get(netlist.masters[instance], {}).get(pin)
            if function is None:
                if instance is None:
                    key = ("open", side, current)
                elif instance == "port":
                    key = ("port", current)
                elif is_register(netlist, instance) or is_macro(netlist, instance, self.macros):
                    key = ("pin", instance, pin)
                else:
                    key = ("cell", side, instance, pin)
                self.names[(side, current)] = self.names[key] if key in self.names else self.leaf(key)
                stack.pop()
                continue
            inputs = {name: input_net for name, input_net in netlist.pins[instance].items()
                      if netlist.driver.get(input_net) != (instance, name)}
            operands = {}
            missing = []
            for name, input_net in inputs.items():
                if side == "a" and (instance, name) in self.overrides:
                    kept, inverted = self.overrides[(instance, name)]
                    if ("b", kept) not in self.names:
                        missing.append(None)
                        self.term("b", kept)
                        continue
                    operands[name] = ("(not %s)" if inverted else "%s") % self.names[("b", kept)]
                elif (side, input_net) in self.names:
                    operands[name] = self.names[(side, input_net)]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(net for net in missing if net is not None)
                continue
            name = "%s%d" % (side, len(self.names))
            self.send("(define-fun %s () Bool %s)" % (
                name, translate_function(function, SMT_OPERATORS, lambda pin: operands.get(pin, "false"))))
            self.names[(side, current)] = name
            stack.pop()
        return self.names[(side, net)]

    def equal(self, new_net, old_net):
        first = self.term("b", new_net)
        second = self.term("a", old_net)
        self.send("(push)\n(assert (distinct %s %s))\n(check-sat)\n(pop)" % (first, second))
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise Failure("SMT solver: %s" % answer)
        self.checks += 1
        self.proved += answer == "unsat"
        return answer == "unsat"

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()


class Patch:
    """The edits in order: new nets, flops and cells, their pins, moved readers, removed cells."""

    def __init__(self, old, new, macros, matches, tainted, prover):
        self.prover = prover
        self.old = old
        self.new = new
        self.macros = macros
        self.matches = matches
        self.tainted = tainted
        self.net_of = {}
        self.copy_of = {}
        self.nets = []
        self.cells = []
        self.flops = []
        self.pending_flops = []
        self.connections = []
        self.moves = []
        self.removed = []
        self.reused = 0
        self.taken = set(old.masters) | set(old.driver) | set(old.loads)

    def fresh(self, name):
        if re.match(r"^_\d+_$", name):
            name = "eco" + name
        if name in self.taken:
            raise Failure("name %s is already in the rev A netlist" % name)
        self.taken.add(name)
        return name

    def new_net(self, net):
        name = net
        if net in self.taken:
            # a rev B net named like a port of rev A, an output read inside
            name = "eco_" + re.sub(r"\W", "_", net)
        reference = ("net", self.fresh(name))
        self.nets.append(reference[1])
        self.net_of[net] = reference
        return reference

    def source(self, net, loop):
        """Reference in the database to the value of a rev B net, copying its cone as needed.
        In the loop's cones (loop true) no net behind a moved reader may be used."""
        if net in self.net_of:
            return self.net_of[net]
        if net not in self.new.driver:
            raise Failure("rev B net %s has no driver" % net)
        instance, pin = self.new.driver[net]
        if instance == "port":
            if self.old.ports.get(net) != "input":
                raise Failure("rev B reads port %s, which rev A lacks" % net)
            reference = ("port", net)
        elif is_register(self.new, instance) and instance in self.old.masters:
            if pin != "QN" or not is_register(self.old, instance):
                raise Failure("register %s: rev B reads %s, rev A stores it otherwise" % (instance, pin))
            reference = ("pin", instance, "QN")
        elif is_register(self.new, instance):
            reference = self.new_net(net)
            self.add_flop(instance)
            return reference
        elif is_macro(self.new, instance, self.macros):
            if instance not in self.old.masters:
                raise Failure("macro %s is not in rev A" % instance)
            reference = ("pin", instance, pin)
        else:
            same = [old_net for old_net in self.matches.get(net, [])[:PROOF_CANDIDATES]
                    if not (loop and old_net in self.tainted) and self.prover.equal(net, old_net)]
            if same:
                self.reused += 1
                reference = ("net", same[0])
            else:
                reference = self.new_net(net)
                self.copy_cell(instance, pin, loop)
                return reference
        self.net_of[net] = reference
        return reference

    def copy_cell(self, instance, output, loop):
        """Copies a cell of rev B once; each of its outputs joins when first read."""
        if instance in self.copy_of:
            self.connections.append((self.copy_of[instance], output, self.net_of[self.new.pins[instance][output]]))
            return
        name = self.fresh("eco" + instance if instance.startswith("_") else "eco_" + instance)
        self.copy_of[instance] = name
        self.cells.append((name, self.new.masters[instance]))
        self.connections.append((name, output, self.net_of[self.new.pins[instance][output]]))
        for pin, net in sorted(self.new.pins[instance].items()):
            if self.new.driver.get(net) != (instance, pin):
                self.connections.append((name, pin, self.source(net, loop)))

    def add_flop(self, instance):
        master = self.new.masters[instance]
        size = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not size:
            raise Failure("new register %s is a %s, which has no scan twin" % (instance, master))
        self.taken.add(instance)
        self.copy_of[instance] = instance
        self.flops.append((instance, "SDFHx%s_ASAP7_75t_%s" % size.groups()))
        self.connections.append((instance, "QN", self.net_of[self.new.pins[instance]["QN"]]))
        self.pending_flops.append(instance)

    def finish_flops(self):
        """D cones of the new flops, once the loop's cones stand."""
        while self.pending_flops:
            instance = self.pending_flops.pop(0)
            self.connections.append((instance, "D", self.source(self.new.pins[instance]["D"], False)))


def output_nets(netlist, instance):
    return [net for pin, net in netlist.pins[instance].items() if netlist.driver.get(net) == (instance, pin)]


def forward(netlist, pins, macros, stop=None):
    """Register D pins, ports and macro inputs that the given input pins reach through
    logic, not passing the net stop; the nets passed; and whether stop was reached."""
    ends = set()
    nets = set()
    seen = set()
    reached = False
    work = list(pins)
    while work:
        instance, pin = work.pop()
        if instance == "port":
            ends.add(("port", pin))
            continue
        if (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        if is_register(netlist, instance):
            if pin == "D":
                ends.add(("register", instance))
            continue
        if is_macro(netlist, instance, macros):
            ends.add(("macro", instance, pin))
            continue
        for net in output_nets(netlist, instance):
            if net == stop:
                reached = True
            elif net not in nets:
                nets.add(net)
                work.extend(netlist.loads[net])
    return ends, nets, reached


def value_readers(netlist, register):
    """Readers of a register's value behind its buffers and inverters: (instance, pin, inverted),
    the scan inputs that its output reaches, and the buffers and inverters passed."""
    readers, scan, tree = [], [], []
    work = [(netlist.pins[register]["QN"], True)]
    while work:
        net, inverted = work.pop()
        for instance, pin in netlist.loads[net]:
            if instance == "port":
                readers.append((instance, pin, inverted))
            elif SCAN_FLOP.match(netlist.masters[instance]) and pin == "SI":
                scan.append((instance, pin))
            elif PASS_CELL.match(netlist.masters[instance]) or INVERTER.match(netlist.masters[instance]):
                tree.append(instance)
                work.append((output_nets(netlist, instance)[0], inverted ^ bool(INVERTER.match(netlist.masters[instance]))))
            else:
                readers.append((instance, pin, inverted))
    return readers, scan, tree


def loop_readers(old, new, macros, kept, register):
    """Readers of a rev A register that move to the kept net of rev B.

    In rev B the register is read directly by some ends (its own hold, say)
    and through the kept net by the loop. A reader of rev A that reaches an
    end which only the kept net reaches in rev B belongs to the loop and
    moves; one whose ends rev B reaches directly stays."""
    new_readers, _, _ = value_readers(new, register)
    direct, _, reached = forward(new, [(instance, pin) for instance, pin, _ in new_readers], macros, stop=kept)
    if not reached:
        raise Failure("kept net %s does not read register %s" % (kept, register))
    through_kept, _, _ = forward(new, new.loads[kept], macros)
    loop_only = through_kept - direct

    readers, scan, tree = value_readers(old, register)
    moves, stayed = [], 0
    for instance, pin, inverted in readers:
        ends, _, _ = forward(old, [(instance, pin)], macros)
        if ends & loop_only:
            moves.append((instance, pin, kept, inverted))
        elif ends <= direct:
            stayed += 1
        else:
            raise Failure("%s/%s reads %s for ends that rev B reaches neither way: %s" % (
                instance, pin, register, sorted(ends - direct)[:3]))
    line = "%s replaces %s: %d readers moved, %d stay (for %s), scan input %s stays" % (
        kept, register, len(moves), stayed, ", ".join(sorted(end[1] for end in direct)) or "nothing",
        ", ".join("%s/%s" % reader for reader in scan) or "none")
    return moves, tree, line


def inverted_source(patch, kept):
    """The complement of a kept net: its rev B inverter's copy, or a new inverter."""
    for instance, pin in patch.new.loads[kept]:
        if instance != "port" and INVERTER.match(patch.new.masters[instance]):
            return patch.source(patch.new.pins[instance]["Y"], True)
    name = kept + "_n"
    if name not in patch.net_of:
        reference = patch.new_net(name)
        cell = patch.fresh("eco_" + name)
        patch.cells.append((cell, "INVx1_ASAP7_75t_L"))
        patch.connections.append((cell, "Y", reference))
        patch.connections.append((cell, "A", patch.source(kept, True)))
    return patch.net_of[name]


def sweep(patch, candidates):
    """Cells of rev A left without readers once the readers have moved."""
    old = patch.old
    moved = {(instance, pin) for instance, pin, _ in patch.moves}
    removed = set()
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if instance in removed:
                continue
            live = [load for net in output_nets(old, instance) for load in old.loads[net]
                    if load not in moved and load[0] not in removed]
            if not live:
                removed.add(instance)
                changed = True
    patch.removed = sorted(removed)


def matching_nets(old, new, functions, macros, moves):
    """Rev A nets with the value of each rev B net, once the moved readers read the
    kept nets; drivers other than buffers first."""
    new_values = simulate(new, functions, macros, {})
    overrides = {}
    for instance, pin, kept, inverted in moves:
        overrides[(instance, pin)] = (~new_values[kept] & MASK) if inverted else new_values[kept]
    old_values = simulate(old, functions, macros, overrides)
    by_value = defaultdict(list)
    for net, value in old_values.items():
        ones = bin(value).count("1")
        if min(ones, WORD_BITS * len(LEANS) - ones) < LEAST_ONES:
            continue
        instance = old.driver[net][0]
        buffered = instance != "port" and bool(PASS_CELL.match(old.masters[instance]))
        by_value[value].append((buffered, net))
    matches = {}
    for net, value in new_values.items():
        if value in by_value:
            matches[net] = [old_net for _, old_net in sorted(by_value[value])]
    return matches


def write_patch(patch, path):
    def reference(value):
        return "{%s}" % " ".join("{%s}" % part for part in value)

    lines = []
    for net in patch.nets:
        lines.append("net {%s}" % net)
    for name, master in patch.flops:
        lines.append("flop {%s} %s" % (name, master))
    for name, master in patch.cells:
        lines.append("cell {%s} %s" % (name, master))
    for instance, pin, target in patch.connections:
        lines.append("connect {%s} {%s} %s" % (instance, pin, reference(target)))
    for instance, pin, target in patch.moves:
        lines.append("move {%s} {%s} %s" % (instance, pin, reference(target)))
    for instance in patch.removed:
        lines.append("remove {%s}" % instance)
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="rev A netlist of the routed database")
    parser.add_argument("--new", required=True, help="rev B synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--out", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = read_lef(args.lef)
        functions = read_liberty(args.liberty)
        macros = {master for master in directions if not re.search(r"_ASAP7_75t_", master)}
        old = read_netlist(args.old, args.top, directions)
        new = read_netlist(args.new, args.top, directions)
        report = []

        # Registers
        for name, old_name in align_register_names(old, new):
            report.append("register %s takes its rev A name %s" % (name, old_name))
        new_registers = sorted(name for name in new.masters if is_register(new, name) and name not in old.masters)
        lost = sorted(name for name in old.masters if is_register(old, name) and name not in new.masters)
        if lost:
            raise Failure("rev B lacks %d registers of rev A, such as %s" % (len(lost), lost[0]))

        # Kept nets and the readers of the registers they replace
        moves, tree = [], []
        for net in sorted(new.driver):
            if not net.endswith(KEPT_SUFFIX) or net in old.driver:
                continue
            base = net[:-len(KEPT_SUFFIX)]
            register = [name for name in old.masters if name.split("$")[0] == base and is_register(old, name)]
            if len(register) != 1 or register[0] not in new.masters:
                raise Failure("kept net %s has no register %s in both revisions" % (net, base))
            pair_moves, pair_tree, line = loop_readers(old, new, macros, net, register[0])
            moves += pair_moves
            tree += pair_tree
            report.append(line)
        if not report:
            raise Failure("rev B has no kept net that replaces a register")

        # Nets of rev A that rev B's cones can use as they are
        matches = matching_nets(old, new, functions, macros, moves)
        tainted = set()
        for instance, pin, _, _ in moves:
            tainted |= forward(old, [(instance, pin)], macros)[1]
        prover = Prover(old, new, functions, macros, moves)
        patch = Patch(old, new, macros, matches, tainted, prover)

        # Cones of the kept nets, then of the new flops
        for instance, pin, kept, inverted in moves:
            target = inverted_source(patch, kept) if inverted else patch.source(kept, True)
            patch.moves.append((instance, pin, target))
        for register in new_registers:
            patch.source(new.pins[register]["QN"], True)
        patch.finish_flops()
        sweep(patch, sorted(set(tree)))
        prover.close()
    except Failure as failure:
        print("FAIL eco_patch: %s" % failure)
        return 1

    write_patch(patch, args.out)
    lanes = defaultdict(int)
    for name, _ in patch.flops:
        lanes[name.split(".")[0]] += 1
    report[:0] = [
        "new registers: %d (%s)" % (len(patch.flops), ", ".join("%s %d" % item for item in sorted(lanes.items()))),
        "copied cells: %d, new nets: %d, rev A nets used as they are: %d" % (len(patch.cells), len(patch.nets), patch.reused),
        "rev A nets that simulate alike: %d tried, %d proved equal" % (prover.checks, prover.proved),
        "moved readers: %d" % len(patch.moves),
        "cells left without readers: %d%s" % (len(patch.removed), (" (%s)" % ", ".join(patch.removed)) if patch.removed else ""),
    ]
    open(args.report, "w").write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
