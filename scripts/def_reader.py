"""Components and nets of a DEF, and pins of the LEF masters, for the ECO checks;
the units, die and one section of a DEF, line by line, for the bump and pin
order scripts."""

import re

FILL = re.compile(r"^(FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


class Component:
    def __init__(self, master, place):
        self.master = master
        self.place = place


def section(text, keyword, path):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (keyword, keyword), text, re.M | re.S)
    if not match:
        raise Unreadable("no %s section in %s" % (keyword, path))
    return int(match.group(1)), match.group(2)


def statements(body):
    """The statements of a section, each beginning with its dash."""
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def read_def(path, with_nets=False):
    """Design name, {component: Component} and, if asked, {net: (use, [(instance, pin)])}."""
    try:
        text = open(path).read()
    except OSError as problem:
        raise Unreadable(str(problem))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise Unreadable("no DESIGN line in %s" % path)

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[words[1]] = Component(words[2], place.groups() if place else None)
    if len(components) != declared:
        raise Unreadable("%d components read from %s, which declares %d" % (len(components), path, declared))

    nets = {}
    if with_nets:
        declared, body = section(text, "NETS", path)
        for statement in statements(body):
            name = statement.split()[1]
            head = statement.split("+", 1)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            nets[name] = (use.group(1) if use else "SIGNAL", CONNECTION.findall(head[0]))
        if len(nets) != declared:
            raise Unreadable("%d nets read from %s, which declares %d" % (len(nets), path, declared))
    return design.group(1), components, nets


def read_pins(paths):
    """{master: {pin: (direction, use)}} from LEF files."""
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as problem:
            raise Unreadable(str(problem))
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins[master] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[master][pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
    if not pins:
        raise Unreadable("no macros in %s" % " ".join(paths))
    return pins


def section_lines(path, keyword):
    """Database units, die box in those units and the lines of one section, read line by line."""
    units = None
    die = None
    lines = []
    inside = False
    try:
        text = open(path)
    except OSError as problem:
        raise Unreadable(str(problem))
    with text:
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if re.match(r"\s*%s \d+" % keyword, line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*END %s" % keyword, line):
                break
            lines.append(line)
    if units is None or die is None:
        raise Unreadable("%s has no units or die area" % path)
    if not inside:
        raise Unreadable("%s has no %s section" % (path, keyword))
    return units, die, lines
