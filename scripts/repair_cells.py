#!/usr/bin/env python3
# ============================================================================
# repair_cells.py
# Repair cells and hold buffers of a layout by cause
# ============================================================================

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import InputError, read_lef  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")] + [
    os.path.join(REPO, "build", "fhc_slice", "views_final", "fhc_slice.lef")]

REPAIR = re.compile(r"^(load_slew|rebuffer|remap|max_length|max_cap|split|wire)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD = re.compile(r"^hold\d+$")
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|cts)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[\d+\]$")
STAGE_FLOP = re.compile(r"^slice_scan_(in|out)_stage_q")
SLICE = re.compile(r"^u_slice(\d+)$")
SRAM = re.compile(r"\.u_sram(\d+)\.")
UNIT = re.compile(r"^([A-Za-z][A-Za-z0-9_]*)\.")
DISPATCH_QUEUE = re.compile(r"^u_dispatch\.g_queue\[(\d+)\]\.")
PORT_GROUP = re.compile(r"^([a-z]+)_")
TEST_PORTS = ("scan_en", "test_mode", "rst_n", "ring_rst_n")

# Anonymous gates take the unit of the named registers that they reach
# within this many cells, so that a gate between two units is not guessed.
SEARCH_CELLS = 400


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.declared = {}
        self.pins = {}
        self.nets = {}
        self.length = {}
        self.layer_length = {}


def unescape(name):
    return name.replace("\\", "")


def sections(handle, path, layout):
    """Statements of COMPONENTS, PINS and NETS, with everything else skipped."""
    section = None
    statement = []
    first = 0
    for number, line in enumerate(handle, 1):
        stripped = line.strip()
        if not stripped:
            continue
        if section is None:
            words = stripped.split()
            if words[0] == "UNITS" and len(words) >= 4:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                try:
                    layout.declared[section] = int(words[1])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed section header: {stripped[:80]}")
            continue
        if stripped.startswith("END ") and not statement:
            if stripped.split()[1] != section:
                raise InputError(f"{path}:{number}: {stripped} inside {section}")
            yield section, None, number
            section = None
            continue
        if section == "SPECIALNETS":
            continue
        if not statement:
            if not stripped.startswith("-"):
                raise InputError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            first = number
        statement.append(stripped)
        if stripped.endswith(";"):
            yield section, statement, first
            statement = []
    if section is not None:
        raise InputError(f"{path}: {section} section not closed by END {section}")


def wire_length(lines):
    """Routed length in DEF units, and the share of each layer."""
    total = 0
    layers = collections.Counter()
    for line in lines:
        words = line.split(None, 3)
        if words[0] == "+":
            words = words[1:]
        if not words or words[0] not in ("ROUTED", "NEW", "FIXED", "COVER") or len(words) < 3:
            continue
        rest = line.split(words[1], 1)[1]
        if "RECT" in rest:
            continue
        length = 0
        last = None
        for x, y in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        total += length
        layers[words[1]] += length
    return total, layers


def read_def(path):
    layout = Layout()
    read = collections.Counter()
    ended = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for section, statement, number in sections(handle, path, layout):
            if statement is None:
                ended.add(section)
                continue
            read[section] += 1
            if section == "COMPONENTS":
                text = " ".join(statement)
                words = text.split()
                if len(words) < 3:
                    raise InputError(f"{path}:{number}: unparsed component: {text[:80]}")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
                layout.components[unescape(words[1])] = (words[2], x, y)
            elif section == "PINS":
                text = " ".join(statement)
                name = unescape(text.split()[1])
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if "+ SPECIAL" in text or re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                    continue
                if not direction:
                    raise InputError(f"{path}:{number}: pin {name} has no DIRECTION")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
                layout.pins[name] = (direction.group(1).lower(), x, y)
            elif section == "NETS":
                head = statement[0]
                name = unescape(head.split()[1])
                connections = []
                routing = []
                in_head = True
                for line in statement:
                    if in_head:
                        part = line.split("+", 1)
                        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part[0]):
                            connections.append((unescape(component), unescape(pin)))
                        if len(part) > 1:
                            in_head = False
                            routing.append("+" + part[1])
                    else:
                        routing.append(line)
                length, layers = wire_length(routing)
                layout.nets[name] = connections
                layout.length[name] = length
                if layers:
                    layout.layer_length[name] = layers

    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.declared or section not in ended:
            raise InputError(f"{path}: no complete {section} section")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section in layout.declared and read[section] != layout.declared[section]:
            raise InputError(f"{path}: {section} declares {layout.declared[section]}, {read[section]} read")
    return layout


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    """Driver and loads of every net, with pin directions from the LEF."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.master = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, _, _) in layout.components.items():
            if not PHYSICAL.match(master):
                self.master[name] = master
        for net, connections in layout.nets.items():
            for cell, pin in connections:
                if cell == "PIN":
                    direction = layout.pins.get(pin, ("input",))[0]
                    if direction == "input":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.master.get(cell)
                if master is None:
                    raise InputError(f"net {net} connects {cell}, which COMPONENTS does not hold")
                macro = macros.get(master)
                if macro is None:
                    raise InputError(f"no LEF macro {master} (instance {cell})")
                direction = macro.pins.get(pin)
                if direction is None:
                    raise InputError(f"{master} has no pin {pin} (instance {cell}, net {net})")
                self.pin_net[(cell, pin)] = net
                if direction == "output":
                    self.set_driver(net, (cell, pin))
                    self.outputs[cell].append(net)
                else:
                    self.loads[net].append((cell, pin))
                    self.inputs[cell].append(net)

    def set_driver(self, net, driver):
        if net in self.drivers:
            raise InputError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def is_block(self, cell):
        return self.macros[self.master[cell]].kind.startswith("BLOCK")

    def transparent(self, cell):
        """Buffers, inverters and inserted cells that a trace passes through."""
        if cell == "PIN" or CLOCK_CELL.match(cell):
            return False
        master = self.master[cell]
        if len(self.inputs.get(cell, ())) != 1 or len(self.outputs.get(cell, ())) != 1:
            return False
        return bool(BUFFER.match(master) or REPAIR.match(cell) or PORT_BUFFER.match(cell) or HOLD.match(cell))

    def root(self, cell):
        """Original driver above a chain of transparent cells. A remapped
        gate is its own driver."""
        if not self.transparent(cell):
            net = self.outputs[cell][0]
            return self.drivers[net], net
        seen = set()
        while cell not in seen:
            seen.add(cell)
            net = self.inputs[cell][0]
            driver = self.drivers.get(net)
            if driver is None:
                return None, net
            if driver[0] == "PIN" or not self.transparent(driver[0]):
                return driver, net
            cell = driver[0]
        raise InputError(f"buffer loop through {cell}")

    def sinks(self, net):
        """Real loads below a net, through transparent cells, with the
        nets and transparent cells of the tree."""
        found = []
        nets = []
        cells = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            for cell, pin in self.loads.get(net, ()):
                if cell != "PIN" and self.transparent(cell):
                    cells.append(cell)
                    queue += self.outputs[cell]
                else:
                    found.append((cell, pin))
        return found, nets, cells


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def port_unit(port):
    if port in TEST_PORTS or SCAN_PORTS.match(port):
        return "test ports"
    match = PORT_GROUP.match(port)
    return f"{match.group(1)} ports" if match else "other ports"


class Units:
    """Unit of every cell, found through the logic for anonymous gates."""

    def __init__(self, graph):
        self.graph = graph
        self.forward = {}
        self.backward = {}

    def own(self, cell):
        if cell == "PIN":
            return None
        if SLICE.match(cell):
            return cell
        sram = SRAM.search(cell)
        if sram and self.graph.macros[self.graph.master[cell]].kind.startswith("BLOCK"):
            return f"sram{sram.group(1)}"
        queue = DISPATCH_QUEUE.match(cell)
        if queue:
            return f"u_dispatch queue {queue.group(1)}"
        match = UNIT.match(cell)
        if match:
            return match.group(1)
        if STAGE_FLOP.match(cell):
            return "slice scan stages"
        if cell.startswith("spare_"):
            return "spares"
        return None

    def of_load(self, cell, pin):
        if cell == "PIN":
            return port_unit(pin)
        return self.own(cell) or self.search(cell, True)

    def of_driver(self, driver):
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "PIN":
            return port_unit(pin)
        return self.own(cell) or self.search(cell, False)

    def search(self, start, downstream):
        """Most common unit of the named cells nearest to an anonymous gate,
        searched down its fan-out or up its fan-in."""
        memo = self.forward if downstream else self.backward
        if start in memo:
            return memo[start]
        graph = self.graph
        frontier = [start]
        seen = {start}
        found = collections.Counter()
        while frontier and not found and len(seen) < SEARCH_CELLS:
            following = []
            for cell in frontier:
                nets = graph.outputs.get(cell, ()) if downstream else graph.inputs.get(cell, ())
                for net in nets:
                    if downstream:
                        neighbours = graph.loads.get(net, ())
                    else:
                        driver = graph.drivers.get(net)
                        neighbours = [driver] if driver else []
                    for other, pin in neighbours:
                        if other == "PIN":
                            found[port_unit(pin)] += 1
                            continue
                        if other in seen or CLOCK_CELL.match(other):
                            continue
                        seen.add(other)
                        unit = self.own(other)
                        if unit:
                            found[unit] += 1
                        elif other in memo:
                            found[memo[other]] += 1
                        else:
                            following.append(other)
            frontier = following
        unit = found.most_common(1)[0][0] if found else "top logic"
        memo[start] = unit
        return unit


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------
HIGH_FANOUT = 64
RESET = re.compile(r"reset_synchronizer")
LANE = re.compile(r"^u_lane\d+$")
WEST_PORTS = ("req ports", "rsp ports")
KINDS = ("load_slew", "rebuffer", "remap", "max_length", "max_cap", "split", "wire", "input", "output")


class Tree:
    """An original net: its driver and every net and real load below it,
    through buffers, inverters and inserted cells."""

    def __init__(self, graph, units, driver, net):
        self.driver = driver
        self.net = net
        self.loads, self.nets, self.cells = graph.sinks(net)
        self.length = sum(graph.layout.length[name] for name in self.nets) / graph.layout.units
        self.layers = collections.Counter()
        for name in self.nets:
            self.layers.update(graph.layout.layer_length.get(name, {}))
        self.driver_unit = units.of_driver(driver)
        self.load_units = collections.Counter(units.of_load(cell, pin) for cell, pin in self.loads)


def slice_number(unit):
    match = SLICE.match(unit)
    return int(match.group(1)) if match else None


def family(unit):
    if unit.startswith("u_dispatch"):
        return "u_dispatch"
    return re.sub(r"\d+$", "*", unit)


def cause(tree, own_units, cell):
    """Cause of one repair cell, from the original net that it sits on and
    the units of the loads below the cell itself."""
    source = tree.driver_unit if tree else "undriven"
    if PORT_BUFFER.match(cell):
        if "test ports" in own_units or source == "test ports":
            return "port buffers, scan ports"
        side = "west" if source in WEST_PORTS or any(unit in WEST_PORTS for unit in own_units) else "north"
        return f"port buffers, {side} ports"
    if tree is None or tree.driver is None or not own_units:
        return "other"
    driver = tree.driver
    if driver[0] == "PIN" and driver[1] in ("scan_en", "test_mode"):
        return "scan enable"
    if (driver[0] == "PIN" and driver[1] in ("rst_n", "ring_rst_n")) or RESET.search(source):
        return "reset"
    if source == "u_key_control" and sum(1 for unit in tree.load_units if LANE.match(unit)) > 1:
        return "key fan-out to the lanes"
    if slice_number(source) is not None:
        return f"strip bus from slice {slice_number(source)}"
    slices = sorted(n for n in (slice_number(unit) for unit in own_units) if n is not None)
    if slices and source == "u_fill_router":
        return "fill update bus to the slices"
    if len(slices) == 1:
        return f"strip bus into slice {slices[0]}"
    if slices:
        return "strip bus into several slices"
    if source.startswith("sram") or any(unit.startswith("sram") for unit in own_units):
        return "SRAM pins"
    if "rsp ports" in own_units or (source != "u_response_queue" and "u_response_queue" in own_units):
        return "response path to the west port"
    if LANE.match(source) and any(unit.startswith("u_dispatch") for unit in own_units):
        return "lane to dispatch"
    if source == "u_request_ingest" and any(LANE.match(unit) for unit in own_units):
        return "request ingest to the lanes"
    if source == "u_dispatch" and any(unit.startswith("u_dispatch queue") for unit in own_units):
        return "dispatch launch to the slice queues"
    if source.endswith(" ports") or any(unit.endswith(" ports") for unit in own_units):
        return "port nets"
    if set(own_units) != {source} and "u_permission_cache" in set(own_units) | {source}:
        return "to or from the permission cache"
    if set(own_units) != {source} and "u_event_counters" in set(own_units) | {source}:
        return "to or from the event counters"
    if set(own_units) == {source}:
        if len(tree.loads) >= HIGH_FANOUT:
            return "high fan-out within one unit"
        return f"within {family(source)}"
    return "between other units"


def classify_repair(graph, units, names):
    trees = {}
    found = {}
    for cell in names:
        tree = None
        own_units = collections.Counter()
        if graph.outputs.get(cell) and (graph.inputs.get(cell) or not graph.transparent(cell)):
            driver, net = graph.root(cell)
            if net not in trees:
                trees[net] = Tree(graph, units, driver, net)
            tree = trees[net]
            for load in graph.sinks(graph.outputs[cell][0])[0]:
                own_units[units.of_load(*load)] += 1
        found[cell] = (cause(tree, own_units, cell), tree)
    return found


def kind_of(cell):
    return re.sub(r"\d+$", "", cell)


def summarize(found):
    """Per class: cells by kind, and the distinct original nets behind them."""
    classes = {}
    for cell, (name, tree) in found.items():
        entry = classes.setdefault(name, {"cells": 0, "kinds": collections.Counter(), "trees": {},
                                          "drivers": collections.Counter()})
        entry["cells"] += 1
        entry["kinds"][kind_of(cell)] += 1
        if tree is not None:
            entry["trees"][tree.net] = tree
            entry["drivers"][family(tree.driver_unit)] += 1
    rows = {}
    for name, entry in classes.items():
        trees = list(entry["trees"].values())
        lengths = [tree.length for tree in trees]
        fanouts = [len(tree.loads) for tree in trees]
        layers = collections.Counter()
        for tree in trees:
            layers.update(tree.layers)
        wired = sum(layers.values())
        upper = sum(value for layer, value in layers.items() if layer in ("M6", "M7", "M8", "M9"))
        rows[name] = {
            "cells": entry["cells"],
            "kinds": dict(entry["kinds"]),
            "nets": len(trees),
            "length_total": round(sum(lengths), 1),
            "length_median": round(statistics.median(lengths), 1) if lengths else 0.0,
            "fanout_median": statistics.median(fanouts) if fanouts else 0,
            "fanout_max": max(fanouts) if fanouts else 0,
            "upper_share": round(100.0 * upper / wired, 1) if wired else 0.0,
            "drivers": [unit for unit, _ in entry["drivers"].most_common(2)],
        }
    return rows


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
def is_register(graph, cell):
    if cell == "PIN":
        return True
    master = graph.master[cell]
    return bool(FLOP.match(master)) or graph.is_block(cell)


def is_scan_load(graph, cell, pin):
    if cell == "PIN":
        return bool(SCAN_PORTS.match(pin))
    if graph.is_block(cell):
        return pin.startswith("scan_in")
    if FLOP.match(graph.master[cell]):
        return pin == "SI" or (pin == "D" and bool(STAGE_FLOP.match(cell)))
    return False


class Registers:
    """Nearest register, port or macro pin up or down the logic from a gate."""

    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def nearest(self, start, downstream, exclude=None):
        key = (start, downstream, exclude)
        if key in self.memo:
            return self.memo[key]
        graph = self.graph
        frontier = [start]
        seen = {start}
        result = None
        while frontier and result is None and len(seen) < SEARCH_CELLS:
            following = []
            for cell in sorted(frontier):
                nets = graph.outputs.get(cell, ()) if downstream else graph.inputs.get(cell, ())
                for net in nets:
                    if downstream:
                        neighbours = graph.loads.get(net, ())
                    else:
                        driver = graph.drivers.get(net)
                        neighbours = [driver] if driver else []
                    for other, pin in neighbours:
                        if other == "PIN":
                            result = result or ("PIN", pin)
                        elif other not in seen and other != exclude and not CLOCK_CELL.match(other):
                            seen.add(other)
                            if is_register(graph, other):
                                result = result or (other, pin)
                            else:
                                following.append(other)
            frontier = following
        self.memo[key] = result
        return result


class ClockTree:
    """Clock cells from the clock port down to each register."""

    def __init__(self, graph):
        self.graph = graph
        self.paths = {}

    def clock_pin(self, cell):
        master = self.graph.master[cell]
        return "CLK" if FLOP.match(master) or CLOCK_GATE.match(master) else "clk"

    def source(self, cell):
        if CLOCK_GATE.match(self.graph.master[cell]):
            return self.graph.pin_net.get((cell, "CLK"))
        inputs = self.graph.inputs.get(cell, ())
        return inputs[0] if len(inputs) == 1 else None

    def path(self, cell):
        if cell == "PIN":
            return None
        graph = self.graph
        start = graph.pin_net.get((cell, self.clock_pin(cell)))
        net = start
        trail = []
        while net is not None and net not in self.paths:
            driver = graph.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                self.paths[net] = ()
                break
            trail.append((net, driver[0]))
            net = self.source(driver[0])
        above = self.paths.get(net, ()) if net is not None else ()
        for net, upper in reversed(trail):
            above = above + (upper,)
            self.paths[net] = above
        return self.paths.get(start) if start is not None else None


def parting(launch_path, capture_path):
    """Shared clock cells below the port, and the last of them."""
    shared = 0
    for upper, lower in zip(launch_path, capture_path):
        if upper != lower:
            break
        shared += 1
    node = launch_path[shared - 1] if shared else None
    return shared, node


def read_latency(path, scene):
    latency = {}
    flop_latency = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read clock sink report {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise InputError(f"{path}:{number}: unparsed sink line: {line.strip()}")
            if words[0] != scene:
                continue
            try:
                latency[unescape(words[3]).rsplit("/", 1)[0]] = float(words[2])
                if words[1] in ("flop", "sram"):
                    flop_latency.append(float(words[2]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed sink line: {line.strip()}")
    if not latency:
        raise InputError(f"{path}: no {scene} latencies")
    latency["<mean>"] = sum(flop_latency) / len(flop_latency) if flop_latency else None
    return latency


def register_name(endpoint):
    return endpoint[1] if endpoint[0] == "PIN" else endpoint[0]


def hold_unit(unit):
    return "u_dispatch" if unit.startswith("u_dispatch") else unit


def classify_hold(graph, units, names, latency):
    registers = Registers(graph)
    clock = ClockTree(graph)
    paths = []
    counts = collections.Counter()
    for cell in names:
        if not graph.transparent(cell):
            counts["unconnected"] += 1
            continue
        loads = graph.sinks(graph.outputs[cell][0])[0]
        if any(is_scan_load(graph, *load) for load in loads):
            counts["scan shift"] += 1
            continue
        if not loads:
            counts["unconnected"] += 1
            continue
        counts["functional"] += 1
        load = sorted(loads, key=lambda item: (item[0] == "PIN", item))[0]
        capture = load if is_register(graph, load[0]) else registers.nearest(load[0], True)
        # The enable mux in front of a flop also carries the flop's own
        # output, a loop that never needs hold repair, so the search
        # passes over the capture register.
        driver, _ = graph.root(cell)
        if driver is None:
            launch = None
        elif is_register(graph, driver[0]):
            launch = driver
        else:
            launch = registers.nearest(driver[0], False, capture[0] if capture else None)
        launch_unit = units.of_driver(launch) if launch else "undriven"
        capture_unit = units.of_load(*capture) if capture else "no register"
        launch_path = clock.path(launch[0]) if launch else None
        capture_path = clock.path(capture[0]) if capture else None
        shared, node = (parting(launch_path, capture_path) if launch_path and capture_path else (None, None))
        skew = None
        if latency and launch and capture:
            low = latency.get("<mean>") if launch[0] == "PIN" else latency.get(register_name(launch))
            high = latency.get(register_name(capture))
            if low is not None and high is not None:
                skew = high - low
        paths.append({
            "buffer": cell,
            "launch": register_name(launch) if launch else None,
            "capture": register_name(capture) if capture else None,
            "launch_unit": hold_unit(launch_unit),
            "capture_unit": hold_unit(capture_unit),
            "launch_leaf": launch_path[-1] if launch_path else None,
            "capture_leaf": capture_path[-1] if capture_path else None,
            "shared": shared,
            "node": node,
            "depth": (len(launch_path), len(capture_path)) if launch_path and capture_path else None,
            "skew": skew,
        })
    return counts, paths


def hold_groups(paths):
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(path["launch_unit"], path["capture_unit"])].append(path)
    rows = []
    for (launch, capture), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        leaves = collections.Counter((p["launch_leaf"], p["capture_leaf"]) for p in members)
        (launch_leaf, capture_leaf), pair_count = leaves.most_common(1)[0]
        shared = [p["shared"] for p in members if p["shared"] is not None]
        nodes = collections.Counter(p["node"] for p in members if p["shared"] is not None)
        depths = [max(p["depth"]) for p in members if p["depth"]]
        skews = [p["skew"] for p in members if p["skew"] is not None]
        same = sum(1 for p in members if p["launch_leaf"] and p["launch_leaf"] == p["capture_leaf"])
        rows.append({
            "launch": launch, "capture": capture, "buffers": len(members),
            "endpoints": len({p["capture"] for p in members}),
            "launch_leaf": launch_leaf, "capture_leaf": capture_leaf, "pair_share": pair_count / len(members),
            "shared_median": statistics.median(shared) if shared else None,
            "depth_median": statistics.median(depths) if depths else None,
            "node": nodes.most_common(1)[0][0] if nodes else None,
            "skew_median": statistics.median(skews) if skews else None,
            "same_leaf": same / len(members),
        })
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows):
    """Simple reStructuredText table, numeric columns set to the right."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    numeric = [index > 0 and all(re.fullmatch(r"[-+0-9.,]*( of [0-9.,]+)?", row[index]) for row in cells[1:])
               for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(value.rjust(width) if right else value.ljust(width)
                        for value, width, right in zip(row, widths, numeric)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def number(value, digits=0):
    if value is None:
        return "-"
    return f"{value:,.{digits}f}"


def analyse(args):
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise InputError(f"no such file {path}")
    layout = read_def(args.def_file)
    macros = read_lef(args.lef)
    graph = Graph(layout, macros)
    units = Units(graph)

    repair_names = sorted(name for name in graph.master if REPAIR.match(name) or PORT_BUFFER.match(name))
    hold_names = sorted(name for name in graph.master if HOLD.match(name))
    found = classify_repair(graph, units, repair_names)
    classes = summarize(found)
    counted = sum(row["cells"] for row in classes.values())
    if counted != len(repair_names):
        raise InputError(f"classes hold {counted} repair cells, COMPONENTS {len(repair_names)}")

    latency = read_latency(args.sinks, args.scene) if args.sinks else None
    hold_counts, paths = classify_hold(graph, units, hold_names, latency)
    if sum(hold_counts.values()) != len(hold_names):
        raise InputError(f"hold classes hold {sum(hold_counts.values())} buffers, COMPONENTS {len(hold_names)}")
    groups = hold_groups(paths)

    return {
        "design": args.def_file,
        "total_length": round(sum(layout.length.values()) / layout.units, 1),
        "nets": len(layout.nets),
        "repair_cells": len(repair_names),
        "kinds": dict(collections.Counter(kind_of(name) for name in repair_names)),
        "classes": classes,
        "hold_buffers": len(hold_names),
        "hold": dict(hold_counts),
        "hold_groups": groups,
        "scene": args.scene if latency else None,
    }


def write_report(result, old):
    lines = heading("Repair cells and hold buffers", "=")
    lines += [f"Layout ``{result['design']}``: {result['nets']:,} nets, "
              f"{result['total_length']:,.0f} um of routed wire.", ""]

    lines += heading("1 Repair cells by cause", "-")
    lines += ["Every repair and port buffer is traced up through buffers, inverters and "
              "other inserted cells to the original driver, and down to the real loads. "
              "A class counts the cells, and the original nets behind them once each. "
              "Length is the routed length of the whole original net, fan-out its real "
              "loads, and the upper share the part of its wire on M6 and above.", ""]
    lines += [f"The layout holds {result['repair_cells']:,} repair and port buffers: "
              + ", ".join(f"{count:,} {kind}" for kind, count in
                          sorted(result["kinds"].items(), key=lambda item: -item[1])) + ".", ""]
    rows = []
    ordered = sorted(result["classes"].items(), key=lambda item: (-item[1]["cells"], item[0]))
    for name, row in ordered:
        rows.append([name, number(row["cells"]), number(row["nets"]), number(row["length_total"]),
                     number(row["length_median"], 1), number(row["fanout_median"]),
                     number(row["upper_share"], 1), ", ".join(row["drivers"])])
    rows.append(["total", number(result["repair_cells"]), number(sum(r["nets"] for _, r in ordered)),
                 number(sum(r["length_total"] for _, r in ordered)), "", "", "", ""])
    lines += ["The classes are listed by the number of cells.", ""]
    lines += table(["Cause", "Cells", "Nets", "Length um", "Median um", "Fan-out", "M6+ %", "Drivers"], rows)

    kinds = [kind for kind in KINDS if kind in result["kinds"]]
    rows = [[name] + [number(row["kinds"].get(kind, 0)) for kind in kinds] for name, row in ordered]
    lines += ["The cells of each class are split by the kind of repair in the next table.", ""]
    lines += table(["Cause"] + kinds, rows)

    lines += heading("2 Hold buffers", "-")
    hold = result["hold"]
    lines += ["A hold buffer is on a scan shift path where any load below it is a scan input "
              "(a flop's SI, a slice scan input, a scan output port or the D pin of a slice "
              "chain stage flop). The others are functional.", ""]
    rows = [[name, number(hold.get(name, 0))] for name in ("scan shift", "functional", "unconnected")]
    rows.append(["total", number(result["hold_buffers"])])
    lines += table(["Class", "Buffers"], rows)

    lines += heading("2.1 Functional hold buffers by launch and capture unit", "~")
    lines += ["Each functional buffer is paired with its launch register (the nearest register, "
              "slice pin, SRAM pin or port up its logic) and its capture register. Both are "
              "traced up the clock tree to the clock port. Shared is the number of clock cells "
              "that the two paths have in common below the port, out of the depth of the longer "
              "path, and the parting cell is the last of them. Same leaf is the share of "
              "buffers whose two registers hang on the same leaf buffer.", ""]
    if result["scene"]:
        lines += [f"Skew is the capture minus the launch clock latency in the {result['scene']} "
                  "scene. A port launch is taken at the mean register arrival, where the port "
                  "delays are set.", ""]
    lines += ["A slice counts as one register at its clk pin. The slice adds its own internal "
              "latency behind that pin, which the top's clock tree does not show, so skew to or "
              "from a slice is understated by that latency.", ""]
    rows = []
    for group in result["hold_groups"][:12]:
        shared = "-" if group["shared_median"] is None else \
            f"{number(group['shared_median'])} of {number(group['depth_median'])}"
        rows.append([f"{group['launch']} to {group['capture']}", number(group["buffers"]),
                     number(group["endpoints"]), group["launch_leaf"] or "port",
                     group["capture_leaf"] or "port", shared, group["node"] or "-",
                     number(100.0 * group["same_leaf"]), number(group["skew_median"], 1)])
    lines += table(["Launch to capture", "Buffers", "Ends", "Launch leaf", "Capture leaf", "Shared",
                    "Parting cell", "Same leaf %", "Skew ps"], rows)

    if old is not None:
        lines += heading("3 Comparison", "-")
        lines += [f"Cell counts of this layout against the earlier one in ``{old['source']}``.", ""]
        names = sorted(set(old["classes"]) | set(result["classes"]),
                       key=lambda name: -max(old["classes"].get(name, {}).get("cells", 0),
                                             result["classes"].get(name, {}).get("cells", 0)))
        rows = []
        for name in names:
            before = old["classes"].get(name, {}).get("cells", 0)
            after = result["classes"].get(name, {}).get("cells", 0)
            rows.append([name, number(before), number(after), f"{after - before:+,}"])
        rows.append(["repair cells", number(old["repair_cells"]), number(result["repair_cells"]),
                     f"{result['repair_cells'] - old['repair_cells']:+,}"])
        for name in ("scan shift", "functional"):
            before = old["hold"].get(name, 0)
            after = result["hold"].get(name, 0)
            rows.append([f"hold, {name}", number(before), number(after), f"{after - before:+,}"])
        lines += table(["Class", "Before", "After", "Change"], rows)
    return "\n".join(lines)


def read_old(path):
    try:
        with open(path) as handle:
            old = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    for key in ("classes", "repair_cells", "hold"):
        if key not in old:
            raise InputError(f"{path}: no {key}")
    old["source"] = path
    return old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=os.path.join(REPO, "build", "fhc_top", "6_final.def"))
    parser.add_argument("--lef", action="append", help="cell, SRAM and slice LEF files")
    parser.add_argument("--sinks", help="clock sink report, for the skew column")
    parser.add_argument("--scene", default="fast")
    parser.add_argument("--report", help="report file, else standard output")
    parser.add_argument("--json", help="class counts for a later --compare")
    parser.add_argument("--compare", help="JSON of an earlier layout")
    args = parser.parse_args()
    args.lef = args.lef or DEFAULT_LEFS

    try:
        old = read_old(args.compare) if args.compare else None
        result = analyse(args)
        text = write_report(result, old)
    except InputError as error:
        print(f"repair_cells: FAIL {error}", file=sys.stderr)
        return 1

    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1, sort_keys=True)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
