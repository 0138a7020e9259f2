#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Rewire points of a metal change, by cone comparison
# ============================================================================

import argparse
import gzip
import heapq
import random
import re
import sys
from collections import defaultdict

WIDTH = 6144


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.cut = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end(): end]
            cell = Cell(name)
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for index, group in enumerate(groups):
                stop = groups[index + 1].start() if index + 1 < len(groups) else len(body)
                section = body[group.end(): stop]
                pin_name = re.sub(r"\[.*", "", group.group(2))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
                if direction:
                    cell.directions.setdefault(pin_name, direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", section)
                if function and group.group(1) == "pin":
                    cell.functions[pin_name] = function.group(1)
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if ff:
                cell.state = (ff.group(1), ff.group(2))
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff.group(3)).group(1)
            if re.search(r"\b(latch|statetable|clock_gating_integrated_cell)\b", body) or (
                    not ff and not cell.functions):
                cell.cut = True
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    # Liberty operators: ! and ' complement, * & and juxtaposition and, + | or, ^ xor
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(M^%s)" % primary()
        elif token == "(":
            result = "(%s)" % disjunction()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in "*&" or peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_01]", peek())):
            if peek() in "*&":
                take()
            terms.append(primary())
        return "(%s)" % " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(%s)" % " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() is not None and peek() in "+|":
            take()
            terms.append(exclusive())
        return "(%s)" % " | ".join(terms)

    expression = disjunction()
    return eval("lambda v, M: " + expression)


def cell_function(cell, pin, cache={}):
    key = (cell.name, pin)
    if key not in cache:
        cache[key] = compile_function(cell.functions[pin])
    return cache[key]


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits_of(expr, netlist):
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(bits_of(part, netlist))
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expr)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(size - 1, -1, -1)]
    if expr.startswith("\\"):
        return [expr[1:].strip()]
    select = re.match(r"([\w$.]+)\s*\[(\d+)(?::(\d+))?\]$", expr)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if expr in netlist.widths:
        high, low = netlist.widths[expr]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expr, bit) for bit in range(high, low + step, step)]
    return [expr]


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    # Escaped names end at white space and may hold ';'
    escaped = {}

    def hide(match):
        key = "__escaped_%d" % len(escaped)
        escaped[key] = match.group(0)[1:].strip()
        return key + " "
    text = re.sub(r"\\\S+\s", hide, text)
    body = text[text.index(";", text.index("module")) + 1: text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[len(head):].strip()
            width = None
            range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if range_match:
                width = (int(range_match.group(1)), int(range_match.group(2)))
                rest = range_match.group(3)
            for name in split_top(rest):
                name = escaped.get(name, name)
                if width:
                    netlist.widths[name] = width
                if head != "wire":
                    netlist.ports[name] = head
        elif head == "assign":
            left, right = statement[len(head):].split("=", 1)
            netlist.assigns.append((left.strip(), right.strip()))
        else:
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if not match:
                continue
            master, name, connections = match.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection)
                if pin:
                    pins[pin.group(1)] = pin.group(2)
            netlist.instances.append((master, escaped.get(name, name), pins))
    restore = re.compile(r"__escaped_\d+")

    def unhide(expr):
        return restore.sub(lambda match: "\\" + escaped[match.group(0)] + " ", expr)
    netlist.assigns = [(unhide(left), unhide(right)) for left, right in netlist.assigns]
    netlist.instances = [(master, name, {pin: unhide(expr) for pin, expr in pins.items()})
                         for master, name, pins in netlist.instances]
    return netlist


# ----------------------------------------------------------------------------
# Bit-parallel model
# ----------------------------------------------------------------------------
class Model:
    """Combinational gates between cut points: register states, ports and
    the pins of macros, blocks and clock gates."""

    def __init__(self, netlist, cells, holds):
        self.cells = cells
        self.gates = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        self.instance_pins = {}
        self.masters = {}
        alias = {}

        def net(name):
            while name in alias:
                name = alias[name]
            return name
        for left, right in netlist.assigns:
            for a, b in zip(bits_of(left, netlist), bits_of(right, netlist)):
                alias[a] = b
        for port, direction in netlist.ports.items():
            for bit in bits_of(port, netlist):
                if direction == "input":
                    base = re.sub(r"\[.*", "", bit)
                    self.sources[bit] = ("const", holds[base]) if base in holds else ("port", bit)
                else:
                    self.endpoints[("port", bit)] = net(bit)
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            self.masters[name] = master
            bits = {pin: [net(bit) for bit in bits_of(expr, netlist)] for pin, expr in pins.items()}
            self.instance_pins[name] = bits
            if cell is None or cell.cut:
                for pin, nets in bits.items():
                    direction = cell.directions.get(pin) if cell else None
                    for index, bit in enumerate(nets):
                        key = ("pin", name, pin, len(nets) - 1 - index)
                        if direction == "output":
                            self.sources[bit] = key
                        elif direction == "input" or direction is None:
                            self.endpoints[key] = bit
                continue
            if cell.state:
                self.registers[name] = (cell, {pin: nets[0] for pin, nets in bits.items() if nets})
                for pin, nets in bits.items():
                    if nets and cell.directions.get(pin) == "output":
                        self.sources[nets[0]] = ("reg", name, pin)
                continue
            inputs = {pin: nets[0] for pin, nets in bits.items() if nets and cell.directions.get(pin) == "input"}
            outputs = {pin: nets[0] for pin, nets in bits.items() if nets and cell.directions.get(pin) == "output"}
            index = len(self.gates)
            self.gates.append((name, cell, inputs, outputs))
            for pin, bit in outputs.items():
                self.driver[bit] = (index, pin)
            for pin, bit in inputs.items():
                self.loads[bit].append((index, pin))
        for name, (cell, pins) in self.registers.items():
            self.endpoints[("reg", name)] = None
            for pin, bit in pins.items():
                if cell.directions.get(pin) == "input":
                    self.loads[bit].append((("reg", name), pin))
        self.order()

    def order(self):
        depth = {}
        stack = []
        for index in range(len(self.gates)):
            if index in depth:
                continue
            stack.append((index, False))
            while stack:
                node, done = stack.pop()
                if done:
                    level = 0
                    for bit in self.gates[node][2].values():
                        if bit in self.driver:
                            level = max(level, depth.get(self.driver[bit][0], 0) + 1)
                    depth[node] = level
                    continue
                if node in depth:
                    continue
                depth[node] = None
                stack.append((node, True))
                for bit in self.gates[node][2].values():
                    if bit in self.driver and self.driver[bit][0] not in depth:
                        stack.append((self.driver[bit][0], False))
        self.depth = depth
        self.topological = sorted(range(len(self.gates)), key=lambda index: depth[index])

    def simulate(self, stimulus, mask):
        values = {}
        for bit, source in self.sources.items():
            values[bit] = source_value(source, stimulus, self, mask)
        values["1'b0"] = 0
        values["1'b1"] = mask
        for index in self.topological:
            self.evaluate(index, values, mask)
        return values

    def evaluate(self, index, values, mask):
        name, cell, inputs, outputs = self.gates[index]
        arguments = {pin: values.get(bit, 0) for pin, bit in inputs.items()}
        for pin, bit in outputs.items():
            values[bit] = cell_function(cell, pin)(arguments, mask) & mask

    def endpoint_value(self, key, values, mask):
        if key[0] == "reg":
            cell, pins = self.registers[key[1]]
            arguments = {pin: values.get(bit, 0) for pin, bit in pins.items()}
            value = compile_cached(cell.next_state)(arguments, mask) & mask
            return value ^ (mask if register_inverts(cell) else 0)
        return values.get(self.endpoints[key], 0)


_compiled = {}


def compile_cached(text):
    if text not in _compiled:
        _compiled[text] = compile_function(text)
    return _compiled[text]


def register_inverts(cell):
    # The state variable holds the complement of D where next_state is !D
    # with the other inputs low (scan enable off).
    arguments = defaultdict(int)
    arguments["D"] = 1
    return compile_cached(cell.next_state)(arguments, 1) & 1 == 0


def source_value(source, stimulus, model, mask):
    if source[0] == "const":
        return mask if source[1] else 0
    if source[0] == "reg":
        cell, pins = model.registers[source[1]]
        state = stimulus(("reg", source[1]))
        if register_inverts(cell):
            state ^= mask
        arguments = {cell.state[0]: state, cell.state[1]: state ^ mask}
        return cell_function(cell, source[2])(arguments, mask) & mask
    return stimulus(source)


class Stimulus:
    """Random words, a quarter each with ones at 1/2, 1/32 and 31/32, so that
    wide compares against zero or all ones are met, and a quarter at 1/2 in
    which the patch inputs named as the change's case are held."""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.focus = {}
        quarter = WIDTH // 4
        self.blocks = [((1 << quarter) - 1) << (quarter * index) for index in range(4)]

    def __call__(self, key):
        if key not in self.cache:
            generator = random.Random("%s/%r" % (self.seed, key))
            words = [generator.getrandbits(WIDTH) for _ in range(11)]
            sparse = words[1] & words[2] & words[3] & words[4] & words[5]
            dense = words[6] | words[7] | words[8] | words[9] | words[10]
            focus = words[0]
            if key in self.focus:
                focus = self.blocks[3] if self.focus[key] else 0
            self.cache[key] = ((words[0] & self.blocks[0]) | (sparse & self.blocks[1])
                               | (dense & self.blocks[2]) | (focus & self.blocks[3]))
        return self.cache[key]


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def fanout_values(model, overrides, values, mask):
    """Values of the cone behind the overridden nets or gate pins."""
    changed = {}
    pending = set()
    pin_overrides = {}
    for key, value in overrides.items():
        if isinstance(key, tuple):
            pin_overrides[key] = value
            if isinstance(key[0], int):
                pending.add(key[0])
        else:
            changed[key] = value
            pending.update(index for index, _ in model.loads.get(key, []) if isinstance(index, int))
    heap = [(model.depth[index], index) for index in pending]
    heapq.heapify(heap)
    seen = set()
    while heap:
        _, index = heapq.heappop(heap)
        if index in seen:
            continue
        seen.add(index)
        name, cell, inputs, outputs = model.gates[index]
        arguments = {}
        for pin, bit in inputs.items():
            if (index, pin) in pin_overrides:
                arguments[pin] = pin_overrides[(index, pin)]
            else:
                arguments[pin] = changed.get(bit, values.get(bit, 0))
        for pin, bit in outputs.items():
            value = cell_function(cell, pin)(arguments, mask) & mask
            if value != changed.get(bit, values.get(bit, 0)):
                changed[bit] = value
                for load, _ in model.loads.get(bit, []):
                    if isinstance(load, int) and load not in seen:
                        heapq.heappush(heap, (model.depth[load], load))
    return changed, pin_overrides


def endpoint_changes(model, changed, pin_overrides, values, mask, keys):
    merged = dict(values)
    merged.update(changed)
    result = {}
    for key in keys:
        if key[0] == "reg":
            cell, pins = model.registers[key[1]]
            arguments = {}
            for pin, bit in pins.items():
                arguments[pin] = pin_overrides.get((key, pin), merged.get(bit, 0))
            value = compile_cached(cell.next_state)(arguments, mask) & mask
            result[key] = value ^ (mask if register_inverts(cell) else 0)
        else:
            result[key] = merged.get(model.endpoints[key], 0)
    return result


def cone_endpoints(model, start_bits):
    reached = set()
    seen = set()
    queue = list(start_bits)
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin in model.loads.get(bit, []):
            if isinstance(load, int):
                queue.extend(model.gates[load][3].values())
            else:
                reached.add(load)
    for key, bit in model.endpoints.items():
        if key[0] != "reg" and bit in seen:
            reached.add(key)
    return reached, seen


def fanin_nets(model, bits):
    seen = set()
    queue = list(bits)
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in model.driver:
            queue.extend(model.gates[model.driver[bit][0]][2].values())
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist to change")
    parser.add_argument("--reference", required=True, help="synthesis of the new RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--patch", required=True, help="patch gates, as written by the ECO stage")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--ignore", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--seed", default="a1")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        holds[port] = int(value)
    mask = (1 << WIDTH) - 1

    changed = read_verilog(args.netlist)
    reference = read_verilog(args.reference)
    model = Model(changed, cells, holds)
    golden = Model(reference, cells, holds)
    stimulus = Stimulus(args.seed)

    # Patch gates, in the order given: inputs by register and pin
    inputs, gates, outputs, cases = {}, [], [], {}
    with open(args.patch) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "input":
                inputs[words[1]] = (words[2], words[3])
            elif words[0] == "gate":
                gates.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
            elif words[0] == "output":
                outputs.append(words[1])
            elif words[0] == "case":
                cases[words[1]] = int(words[2])
    signal_nets = {}
    signal_values = {}
    for signal, value in cases.items():
        pattern, pin = inputs[signal]
        regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
        found = [name for name in model.registers if regex.match(name)]
        if len(found) != 1:
            sys.exit("case %s: %d registers match %s" % (signal, len(found), pattern))
        cell, _ = model.registers[found[0]]
        for state in (0, 1):
            if source_value(("reg", found[0], pin), lambda key: state, model, 1) == value:
                stimulus.focus[("reg", found[0])] = state
                break
    values = model.simulate(stimulus, mask)
    golden_values = golden.simulate(stimulus, mask)
    for signal, (pattern, pin) in inputs.items():
        regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
        found = [name for name in model.instance_pins if regex.match(name)]
        if len(found) != 1:
            sys.exit("patch input %s: %d instances match %s" % (signal, len(found), pattern))
        nets = model.instance_pins[found[0]].get(pin)
        if not nets:
            sys.exit("patch input %s: %s has no net on %s" % (signal, found[0], pin))
        signal_nets[signal] = nets[0]
        signal_values[signal] = values[nets[0]]
    for name, master, pins in gates:
        cell = cells[master]
        arguments = {pin: signal_values[signal] for pin, signal in pins.items()}
        output = [pin for pin, direction in cell.directions.items() if direction == "output"][0]
        signal_values[name] = cell_function(cell, output)(arguments, mask) & mask

    # Endpoints that the new RTL changes
    common = [key for key in model.endpoints if key in golden.endpoints]
    ignored = [re.compile("^" + re.escape(p).replace("\\*", ".*") + r"(\[\d+\])?$") for p in args.ignore]
    common = [key for key in common if not (key[0] == "port" and any(r.match(key[1]) for r in ignored))]
    before = {key: model.endpoint_value(key, values, mask) for key in common}
    wanted = {key: golden.endpoint_value(key, golden_values, mask) for key in common}
    differing = {key for key in common if before[key] != wanted[key]}
    print("endpoints compared %d, differing %d" % (len(common), len(differing)))
    if not differing:
        sys.exit("no endpoint differs: the netlist already matches the new RTL, or the stimulus misses the change")

    anchor_bits = set(signal_nets.values())
    reach, anchor_cone = cone_endpoints(model, anchor_bits)
    unrelated = differing - reach
    for key in sorted(unrelated)[:20]:
        print("differs outside the patch inputs' cone: %r" % (key,))
    if unrelated:
        sys.exit("%d differing endpoints lie outside the cone of the patch inputs" % len(unrelated))

    # Candidate pins: loads of nets in the patch inputs' fan-out that also
    # feed a differing endpoint.
    target_bits = [model.endpoints[key] for key in differing if key[0] != "reg"]
    for key in differing:
        if key[0] == "reg":
            target_bits.extend(model.registers[key[1]][1].values())
    candidates = fanin_nets(model, target_bits) & anchor_cone
    pins = []
    for bit in candidates:
        for load, pin in model.loads.get(bit, []):
            pins.append((bit, load, pin))
    print("candidate nets %d, load pins %d" % (len(candidates), len(pins)))

    net_endpoints = defaultdict(list)
    for key, bit in model.endpoints.items():
        if key[0] != "reg":
            net_endpoints[bit].append(key)
    def trial(moves, output):
        overrides = {move: signal_values[output] for move in moves}
        delta, pin_overrides = fanout_values(model, overrides, values, mask)
        touched = set()
        for load, pin in moves:
            if isinstance(load, tuple):
                touched.add(load)
        for changed_bit in delta:
            touched.update(endpoint for endpoint, _ in model.loads.get(changed_bit, [])
                           if isinstance(endpoint, tuple))
            touched.update(net_endpoints.get(changed_bit, ()))
        touched &= set(before)
        after = endpoint_changes(model, delta, pin_overrides, values, mask, touched)
        moved = {key for key, value in after.items() if value != before[key]}
        return moved, all(after[key] == wanted[key] for key in moved)

    # Single loads, then for each net the loads that alone change nothing
    # but differing endpoints, moved together: an endpoint may be reached
    # from one net over several paths.
    scored = []
    by_net = defaultdict(list)
    for bit, load, pin in pins:
        for output in outputs:
            moved, right = trial([(load, pin)], output)
            if moved and right:
                scored.append((len(moved), bit, [(load, pin)], output, moved))
            if moved and moved <= differing:
                by_net[(bit, output)].append((load, pin))
    for (bit, output), moves in by_net.items():
        if len(moves) > 1:
            moved, right = trial(moves, output)
            if moved and right:
                scored.append((len(moved), bit, moves, output, moved))

    # Largest cover first
    scored.sort(key=lambda entry: (-entry[0], len(entry[2]), str(entry[1]), str(entry[2])))
    chosen, covered = [], set()
    for size, bit, moves, output, moved in scored:
        if moved - covered and not (moved & covered):
            chosen.extend((bit, load, pin, output) for load, pin in moves)
            covered |= moved
    if covered != differing:
        for key in sorted(differing - covered)[:20]:
            print("not mended: %r" % (key,))
        sys.exit("%d of %d differing endpoints have no rewire point" % (len(differing - covered), len(differing)))

    # The whole change at once must match the new RTL everywhere
    overrides = {(load, pin): signal_values[output] for bit, load, pin, output in chosen}
    delta, pin_overrides = fanout_values(model, overrides, values, mask)
    after = endpoint_changes(model, delta, pin_overrides, values, mask, common)
    wrong = [key for key in common if after[key] != wanted[key]]
    if wrong:
        for key in wrong[:20]:
            print("still differs: %r" % (key,))
        sys.exit("%d endpoints differ with the change applied" % len(wrong))
    print("endpoints mended %d, none else changed" % len(differing))

    # Plan: patch inputs by net, and for each rewired net either its driver
    # (all loads move) or the loads that move
    used = set()
    for bit, load, pin, output in chosen:
        used.add(output)
    needed = set(used)
    for name, master, gate_pins in reversed(gates):
        if name in needed:
            needed.update(signal for signal in gate_pins.values() if signal not in inputs)
    with open(args.plan, "w") as plan:
        for signal, bit in signal_nets.items():
            plan.write("input %s %s\n" % (signal, bit))
        for name, master, gate_pins in gates:
            if name in needed:
                plan.write("gate %s %s %s\n" % (name, master, " ".join("%s=%s" % item for item in gate_pins.items())))
        by_net = defaultdict(list)
        for bit, load, pin, output in chosen:
            by_net[(bit, output)].append((load, pin))
        for (bit, output), loads in sorted(by_net.items()):
            every = {(load, pin) for load, pin in model.loads[bit]}
            port_load = any(model.endpoints.get(key) == bit for key in model.endpoints if key[0] == "port")
            if set(loads) == every and not port_load and bit in model.driver:
                index, pin = model.driver[bit]
                plan.write("driver %s %s %s %s\n" % (bit, model.gates[index][0], pin, output))
            else:
                for load, pin in loads:
                    name = load[1] if isinstance(load, tuple) else model.gates[load][0]
                    plan.write("load %s %s %s %s\n" % (bit, name, pin, output))
        for key in sorted(differing, key=str):
            plan.write("endpoint %s\n" % " ".join(str(part) for part in key))
    print("rewire points %d, patch gates %d" % (len(chosen), len(needed & {g[0] for g in gates})))


if __name__ == "__main__":
    main()
