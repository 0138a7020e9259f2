#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold repair buffers by the endpoints they feed
# ============================================================================

import argparse
import collections
import fnmatch
import re
import statistics
import sys

BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TAP = re.compile(r"^TAPCELL")
SCAN_PORT_OUT = re.compile(r"^scan_out\[\d+\]$")

CLASSES = ("scan shift", "SRAM", "slice pin", "functional")

Hop = collections.namedtuple("Hop", "launch capture held buffers distance skew shared_leaf levels")


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = macros[words[1]] = Macro(words[1])
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                macro.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1].lower()
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
        if not macros:
            raise InputError(f"{path}: no MACRO in LEF")
    return macros


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Instance name to (master, x, y) in um; names lose DEF's escapes."""
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not units or not start or not end or end.start() < start.end():
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    body = text[start.end():end.start()]
    line_base = text.count("\n", 0, start.end()) + 1
    statement = ""
    first = 0
    for offset, line in enumerate(body.splitlines()):
        if not line.strip():
            continue
        if not statement:
            first = line_base + offset
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            raise InputError(f"{path}:{first}: unparsed component: {statement.strip()[:120]}")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        x, y = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else (None, None)
        components[name.replace("\\", "")] = (master, x, y)
        statement = ""
    if statement.strip():
        raise InputError(f"{path}: component without ';': {statement.strip()[:120]}")
    if len(components) != int(start.group(1)):
        raise InputError(f"{path}: COMPONENTS says {start.group(1)}, {len(components)} read")
    return components


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.vectors = {}
        self.aliases = []


def tokens(path, text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        yield kind, value, line
        line += value.count("\n")
    if position != len(text):
        start = text.rfind("\n", 0, position) + 1
        end = text.find("\n", position)
        bad = text[start:end if end >= 0 else len(text)].strip()
        raise InputError(f"{path}:{line}: unparsed netlist line: {bad[:120]}")


class Statement:
    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.index = 0

    def fail(self, why):
        line = self.items[min(self.index, len(self.items) - 1)][2]
        text = " ".join(item[1] for item in self.items)
        raise InputError(f"{self.path}:{line}: unparsed netlist line ({why}): {text[:120]}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, *expected):
        if self.index >= len(self.items):
            self.fail("ends early")
        kind, value, _ = self.items[self.index]
        if expected and value not in expected and kind not in expected:
            self.fail(f"expected {' or '.join(expected)}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take("name", "escaped")
        return plain(value)

    def done(self):
        if self.index != len(self.items):
            self.fail("trailing text")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take("number")[1])
        self.take(":")
        low = int(self.take("number")[1])
        self.take("]")
        return high, low

    def net(self):
        if self.items[self.index][0] == "constant":
            return ["'" + self.take("constant")[1]]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take("number")[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take("number")[1])
                self.take("]")
                return bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = self.net()
            while self.peek() == ",":
                self.take(",")
                nets += self.net()
            self.take("}")
            return nets
        return self.net()


def bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top=None):
    """One module's cells, pin-to-net map, ports and assigns."""
    text = read_text(path, "netlist")
    modules = {}
    module = None
    items = []
    for item in tokens(path, text):
        if item[1] == "endmodule" and not items:
            if module is None:
                raise InputError(f"{path}:{item[2]}: endmodule outside a module")
            modules[module.name] = module
            module = None
            continue
        if item[1] != ";":
            items.append(item)
            continue
        statement = Statement(path, items)
        items = []
        keyword = statement.peek()
        if keyword == "module":
            statement.take()
            module = Module(statement.identifier())
            continue
        if module is None:
            statement.fail("outside a module")
        if keyword in ("input", "output", "inout", "wire"):
            statement.take()
            span = statement.range()
            names = [statement.identifier()]
            while statement.peek() == ",":
                statement.take(",")
                names.append(statement.identifier())
            statement.done()
            if keyword != "wire":
                for name in names:
                    for bit in bits(name, span):
                        module.ports[bit] = keyword
            for name in names:
                module.vectors[name] = span
            continue
        if keyword == "assign":
            statement.take()
            target = statement.net()
            statement.take("=")
            source = statement.expression()
            statement.done()
            if len(target) != len(source):
                statement.fail("widths differ")
            module.aliases += list(zip(target, source))
            continue
        master = statement.identifier()
        name = statement.identifier()
        statement.take("(")
        pins = {}
        while statement.peek() == ".":
            statement.take(".")
            pin = statement.identifier()
            statement.take("(")
            nets = [] if statement.peek() == ")" else statement.expression()
            statement.take(")")
            pins[pin] = nets
            if statement.peek() == ",":
                statement.take(",")
        statement.take(")")
        statement.done()
        if name in module.cells:
            raise InputError(f"{path}: instance {name} declared twice")
        module.cells[name] = master
        module.connections[name] = pins
    if items:
        Statement(path, items).fail("no closing ';'")
    if module is not None:
        raise InputError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    if top is None:
        if len(modules) > 1:
            raise InputError(f"{path}: {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    return modules[top]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    """Drivers and loads by net, with bus pins split into bits."""

    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.cells = module.cells
        self.vectors = module.vectors
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.canonical = {}
        for target, source in module.aliases:
            self.canonical[self.find(target)] = self.find(source)

        for port, direction in module.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

        for name, pins in module.connections.items():
            master = module.cells[name]
            macro = macros.get(master)
            if macro is None:
                raise InputError(f"{module.name}: no LEF macro {master} (instance {name})")
            for pin, nets in pins.items():
                if len(nets) == 1 and nets[0] in self.vectors and self.vectors[nets[0]]:
                    nets = bits(nets[0], self.vectors[nets[0]])
                for offset, net in enumerate(nets):
                    bit = pin if len(nets) == 1 and pin in macro.pins else f"{pin}[{len(nets) - 1 - offset}]"
                    direction = macro.pins.get(bit)
                    if direction is None:
                        raise InputError(f"{module.name}: {master} has no pin {bit} (instance {name})")
                    if net.startswith("'"):
                        continue
                    net = self.find(net)
                    self.pin_net[(name, bit)] = net
                    if direction == "output":
                        self.drivers[net] = (name, bit)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, bit))
                        self.inputs[name].append(net)

    def find(self, net):
        while net in self.canonical:
            net = self.canonical[net]
        return net


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def endpoint_class(graph, cell, pin, stage_patterns):
    """Class and pin family of one load, or None where the path goes on."""
    if cell == "port":
        return ("scan shift", "scan_out port") if SCAN_PORT_OUT.match(pin) else ("functional", "output port")
    master = graph.cells[cell]
    macro = graph.macros[master]
    family = re.sub(r"\[\d+\]$", "", pin)
    if master.startswith("fakeram_"):
        return "SRAM", family
    if macro.kind.startswith("BLOCK"):
        return "slice pin", family
    if FLOP.match(master):
        if pin == "SI":
            return "scan shift", "flop SI"
        if pin == "D" and any(fnmatch.fnmatchcase(cell, p) for p in stage_patterns):
            return "scan shift", "stage flop D"
        return "functional", f"flop {pin}"
    if CLOCK_GATE.match(master):
        return "functional", f"clock gate {pin}"
    return None


def classify(graph, name, stage_patterns):
    """Endpoint classes reached from one buffer, through buffers and on
    through logic where a buffer feeds a gate."""
    reached = collections.Counter()
    families = collections.Counter()
    seen = set()
    queue = [(net, False) for net in graph.outputs.get(name, [])]
    while queue:
        net, through_logic = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in graph.loads.get(net, []):
            found = endpoint_class(graph, cell, pin, stage_patterns)
            if found is None:
                logic = through_logic or not BUFFER.match(graph.cells[cell])
                queue += [(output, logic) for output in graph.outputs.get(cell, [])]
                continue
            kind, family = found
            reached[kind] += 1
            families[(kind, family + (" via logic" if through_logic else ""))] += 1
    return reached, families


def pick(reached):
    """A buffer that reaches several classes goes to the first in CLASSES."""
    for name in CLASSES:
        if reached.get(name):
            return name
    return None


# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------
def read_sinks(path, scene):
    """Clock latency at each flop's CLK pin, in ps, for one scene."""
    latency = {}
    for number, line in enumerate(read_text(path, "clock sink report").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise InputError(f"{path}:{number}: unparsed sink line: {line.strip()}")
        try:
            value = float(words[2])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed sink line: {line.strip()}")
        if words[0] == scene and words[1] == "flop" and words[3].endswith("/CLK"):
            latency[words[3][:-4].replace("\\", "")] = value
    if not latency:
        raise InputError(f"{path}: no {scene} flop latencies")
    return latency


def scan_hops(graph, components, hold_names, latency):
    """Each flop-to-flop link into an SI pin, with the hold buffers on it."""
    hops = []
    paths = {}
    for (cell, pin), net in graph.pin_net.items():
        if pin != "SI" or not FLOP.match(graph.cells[cell]):
            continue
        buffers = 0
        held = 0
        driver = graph.drivers.get(net)
        while driver and driver[0] != "port" and BUFFER.match(graph.cells[driver[0]]):
            buffers += 1
            held += driver[0] in hold_names
            driver = graph.drivers.get(next(iter(graph.inputs.get(driver[0], [])), None))
        if not driver or driver[0] == "port" or not FLOP.match(graph.cells[driver[0]]):
            continue
        launch = driver[0]
        if launch not in components or cell not in components:
            raise InputError(f"scan hop {launch} to {cell} not placed in the DEF")
        (_, x0, y0), (_, x1, y1) = components[launch], components[cell]
        distance = abs(x1 - x0) + abs(y1 - y0) if None not in (x0, y0, x1, y1) else None
        skew = None
        if launch in latency and cell in latency:
            skew = latency[cell] - latency[launch]
        shared_leaf = graph.pin_net.get((launch, "CLK")) == graph.pin_net.get((cell, "CLK"))
        levels = unshared_levels(clock_path(graph, launch, paths), clock_path(graph, cell, paths))
        hops.append(Hop(launch, cell, held, buffers, distance, skew, shared_leaf, levels))
    return hops


def clock_path(graph, cell, paths):
    """Clock buffers and gates from a flop up to the clock port."""
    net = graph.pin_net.get((cell, "CLK"))
    trail = []
    while net is not None and net not in paths:
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port":
            paths[net] = ()
            break
        trail.append((net, driver[0]))
        source = graph.pin_net.get((driver[0], "CLK")) or graph.pin_net.get((driver[0], "A"))
        net = source
    tail = paths.get(net, ()) if net is not None else ()
    for index in range(len(trail) - 1, -1, -1):
        tail = (trail[index][1],) + tail
        paths[trail[index][0]] = tail
    return paths.get(graph.pin_net.get((cell, "CLK")), ())


def unshared_levels(launch, capture):
    """Clock cells below the point where two flops' clock paths meet."""
    common = set(capture)
    for index, cell in enumerate(launch):
        if cell in common:
            return max(index, capture.index(cell))
    return max(len(launch), len(capture))


def binned(hops, field, edges, unit):
    rows = []
    bounds = [None] + list(edges) + [None]
    for low, high in zip(bounds, bounds[1:]):
        chosen = [h for h in hops if getattr(h, field) is not None
                  and (low is None or getattr(h, field) >= low) and (high is None or getattr(h, field) < high)]
        if low is None:
            label = f"< {high:g} {unit}"
        elif high is None:
            label = f">= {low:g} {unit}"
        else:
            label = f"{low:g} to {high:g} {unit}"
        rows.append(hop_row(label, chosen))
    return rows


def hop_row(label, chosen):
    buffered = sum(1 for h in chosen if h.held)
    share = 100.0 * buffered / len(chosen) if chosen else 0.0
    return f"  {label:<18} {len(chosen):>7} {buffered:>9} {share:>6.1f}% {sum(h.held for h in chosen):>9}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args):
    macros = read_lef(args.lef)
    components = read_def(args.def_file)
    module = read_netlist(args.netlist, args.top)
    graph = Graph(module, macros)

    placed = {name for name, (master, _, _) in components.items() if not PHYSICAL.match(master)}
    logical = {name for name, master in graph.cells.items() if not PHYSICAL.match(master)}
    if placed != logical:
        missing = sorted(placed ^ logical)[:5]
        raise InputError(f"DEF and netlist differ in {len(placed ^ logical)} cells, e.g. {missing}")

    prefix = re.compile(args.prefix)
    hold_names = {name for name in graph.cells if prefix.match(name)}
    wrong = sorted(name for name in hold_names if not BUFFER.match(graph.cells[name]))
    if wrong:
        raise InputError(f"{len(wrong)} hold instances are not delay cells, e.g. {wrong[0]} ({graph.cells[wrong[0]]})")

    stage_patterns = args.stage or []
    by_class = {name: collections.Counter() for name in CLASSES}
    area = collections.Counter()
    families = collections.Counter()
    mixed = collections.Counter()
    empty = []
    for name in sorted(hold_names):
        reached, found = classify(graph, name, stage_patterns)
        chosen = pick(reached)
        if chosen is None:
            empty.append(name)
            continue
        if len(reached) > 1:
            mixed[" and ".join(c for c in CLASSES if reached.get(c))] += 1
        master = graph.cells[name]
        by_class[chosen][master] += 1
        area[chosen] += macros[master].area
        for (kind, family), count in found.items():
            if kind == chosen:
                families[(kind, family)] += 1
    if empty:
        raise InputError(f"{len(empty)} hold buffers reach no endpoint, e.g. {empty[0]}")

    flops = [n for n, m in graph.cells.items() if FLOP.match(m) and not n.startswith("spare_")]
    spares = [n for n, m in graph.cells.items() if FLOP.match(m) and n.startswith("spare_")]
    masters = sorted({m for counter in by_class.values() for m in counter})
    total = sum(sum(c.values()) for c in by_class.values())
    total_area = sum(area.values())
    cell_area = sum(macros[m].area for n, m in graph.cells.items()
                    if not PHYSICAL.match(m) and not macros[m].kind.startswith("BLOCK"))

    lines = []
    lines.append(f"level      {args.level}")
    lines.append(f"layout     {args.def_file}")
    lines.append(f"netlist    {args.netlist}")
    lines.append(f"flops      {len(flops)} ({len(spares)} spare flops apart)")
    lines.append(f"hold cells {total} named {args.prefix}, {total_area:.2f} um2, "
                 f"{100.0 * total_area / cell_area:.1f}% of {cell_area:.1f} um2 of standard cells")
    lines.append("")
    header = f"{'class':<12} {'buffers':>8} " + " ".join(f"{m.replace('_ASAP7_75t', ''):>9}" for m in masters)
    lines.append(header + f" {'area um2':>10} {'share':>6} {'per flop':>8}")
    for name in CLASSES:
        count = sum(by_class[name].values())
        row = f"{name:<12} {count:>8} " + " ".join(f"{by_class[name][m]:>9}" for m in masters)
        share = 100.0 * count / total if total else 0.0
        lines.append(row + f" {area[name]:>10.2f} {share:>5.1f}% {count / len(flops):>8.3f}")
    lines.append(f"{'total':<12} {total:>8} " + " ".join(
        f"{sum(by_class[c][m] for c in CLASSES):>9}" for m in masters) + f" {total_area:>10.2f} {100.0:>5.1f}%"
        f" {total / len(flops):>8.3f}")
    lines.append(f"{sum(mixed.values())} buffers reach endpoints of more than one class and count in the first:")
    for combination, count in mixed.most_common():
        lines.append(f"  {combination:<40} {count:>7}")
    lines.append("")
    lines.append("endpoint pins by class (buffers that reach each pin family)")
    for (kind, family), count in sorted(families.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        lines.append(f"  {kind:<12} {family:<28} {count:>7}")

    if args.sinks:
        latency = read_sinks(args.sinks, args.scene)
        hops = scan_hops(graph, components, hold_names, latency)
        held = [h for h in hops if h.held]
        lines.append("")
        lines.append(f"scan hops   {len(hops)} flop to flop, {len(held)} with hold buffers, "
                     f"{sum(h.held for h in hops)} buffers on them")
        direct = [h for h in hops if h.buffers == 0]
        lines.append(f"            {len(direct)} hops have no cell between QN and SI")
        leaves = {graph.pin_net.get((name, "CLK")) for name in flops}
        crossing = sum(1 for h in hops if not h.shared_leaf)
        lines.append(f"            {crossing} hops join flops of different leaf nets; the flops hang on "
                     f"{len(leaves)} leaf nets")
        for label, chosen in (("with buffers", held), ("without", [h for h in hops if not h.held])):
            distances = [h.distance for h in chosen if h.distance is not None]
            skews = [h.skew for h in chosen if h.skew is not None]
            if distances and skews:
                lines.append(f"  {label:<13} distance median {statistics.median(distances):6.2f} um, "
                             f"skew (capture - launch, {args.scene}) median {statistics.median(skews):6.1f} ps, "
                             f"shared leaf {100.0 * sum(h.shared_leaf for h in chosen) / len(chosen):5.1f}%")
        table = f"{'hops':>7} {'buffered':>9} {'share':>7} {'buffers':>9}"
        lines.append("")
        lines.append(f"  {'skew ' + args.scene:<18} {table}")
        lines += binned(hops, "skew", (-20, -10, 0, 10, 20, 30), "ps")
        lines.append("")
        lines.append(f"  {'distance':<18} {table}")
        lines += binned(hops, "distance", (2, 5, 10, 20, 40), "um")
        lines.append("")
        lines.append(f"  {'clock cells apart':<18} {table}")
        for levels in sorted({h.levels for h in hops}):
            label = "0 (same leaf net)" if levels == 0 else str(levels)
            lines.append(hop_row(label, [h for h in hops if h.levels == levels]))

    if args.chains:
        lines.append("")
        lines.append("chain stitch (" + args.chains + ")")
        lines += ["  " + line for line in read_text(args.chains, "chain report").splitlines() if line.strip()]

    lines.append("")
    summary = " ".join(f"{name.replace(' ', '_')}={sum(by_class[name].values())}" for name in CLASSES)
    lines.append(f"hold_buffers {args.level} total={total} area={total_area:.2f} flops={len(flops)} {summary}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module of the netlist, if it holds several")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and block LEF files")
    parser.add_argument("--prefix", default=r"^hold\d+$", help="name of the instances that hold repair adds")
    parser.add_argument("--stage", action="append", help="plain flops on a block's chain, as a name pattern")
    parser.add_argument("--sinks", help="clock sink report, for the scan hop table")
    parser.add_argument("--scene", default="fast")
    parser.add_argument("--chains", help="stitch report of the chains")
    parser.add_argument("-o", "--output", help="report file, else standard output")
    args = parser.parse_args()
    try:
        text = report(args)
    except InputError as error:
        print(f"hold_buffers: FAIL {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
