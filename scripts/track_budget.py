#!/usr/bin/env python3
# ============================================================================
# track_budget.py
# Horizontal track demand and supply across the top's strip
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
SCAN_PINS = ("SI", "SE")
ANONYMOUS = re.compile(r"^_\d+_$")
INDEX = re.compile(r"\[\d+\]")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------
def read_settings(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no settings file {path}")
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        if "$" in value or "[" in value:
            continue
        settings[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value
    for name in ("block_master", "sram_halo", "routing_adjustment", "east_ports"):
        if name not in settings:
            raise BudgetError(f"setting {name} missing from {path}")
    return settings


def read_lefs(paths):
    layers = {}
    masters = {}
    site_height = None
    for path in paths:
        if not os.path.isfile(path):
            raise BudgetError(f"no LEF file {path}")
        layer = None
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "LAYER" and macro is None and len(fields) == 2:
                layer = fields[1]
                layers[layer] = {}
            elif key == "SITE" and macro is None and layer is None:
                layer = "__site__"
            elif key == "MACRO":
                macro = fields[1]
                masters[macro] = {"size": (0.0, 0.0), "pins": {}, "outputs": set()}
            elif macro is None and layer is not None:
                if key == "END":
                    layer = None
                elif layer == "__site__" and key == "SIZE" and site_height is None:
                    site_height = float(fields[3])
                elif key in ("DIRECTION", "PITCH", "WIDTH") and layer != "__site__":
                    layers[layer].setdefault(key, fields[1])
            elif macro is not None:
                if key == "SIZE":
                    masters[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif key == "PIN":
                    pin = fields[1]
                elif key == "DIRECTION" and pin and fields[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif key == "RECT" and pin:
                    box = [float(v) for v in fields[1:5] if v != ";"]
                    old = masters[macro]["pins"].get(pin)
                    if old:
                        box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
                    masters[macro]["pins"][pin] = box
                elif key == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif key == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return layers, masters, site_height


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.power_wires = defaultdict(list)
        self.nets = {}
        self.routes = defaultdict(list)
        self.routed = False


def statements(lines, section):
    """Statements of one DEF section, each as (line number, text)."""
    text = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise BudgetError(f"line {start}: {section} statement not closed by ';'")
            return
        if not stripped:
            continue
        if not text:
            if not stripped.startswith("-"):
                raise BudgetError(f"line {number}: unparsed line in {section}: {stripped[:60]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise BudgetError(f"{section} section not closed by END {section}")


def unescape(name):
    return name.replace("\\", "")


def points(text):
    """Wire end points, with '*' taken from the point before."""
    result = []
    for x, y in POINT.findall(text):
        last = result[-1] if result else (None, None)
        result.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return result


def read_special(layout, lines, layers, counts):
    """Power and ground wires on the horizontal layers, streamed line by line."""
    use = None
    parsed = 0
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END SPECIALNETS"):
            counts["SPECIALNETS"] = parsed
            return
        if stripped.startswith("- "):
            parsed += 1
            name = stripped.split()[1]
            use = "POWER" if name in ("VDD", "VPWR") else "GROUND" if name in ("VSS", "VGND") else None
        match = re.search(r"\+ USE (\w+)", stripped)
        if match:
            use = match.group(1)
        if use not in ("POWER", "GROUND"):
            continue
        wire = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)\s+(.*)", stripped)
        if wire:
            layer, width = wire.group(1), int(wire.group(2))
            ends = points(wire.group(3))
            if layer not in layers or width == 0 or len(ends) < 2:
                ends = []
            for (x1, y1), (x2, y2) in zip(ends, ends[1:]):
                half = width // 2
                layout.power_wires[layer].append((min(x1, x2) - half, min(y1, y2) - half,
                                                  max(x1, x2) + half, max(y1, y2) + half))
        for rect in re.finditer(r"\+ RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped):
            if rect.group(1) in layers:
                layout.power_wires[rect.group(1)].append(tuple(int(v) for v in rect.groups()[1:]))
    raise BudgetError("SPECIALNETS section not closed by END SPECIALNETS")


def read_nets(layout, lines, layers, counts):
    parsed = 0
    header = True
    name = None
    layer = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            if name is not None:
                raise BudgetError(f"net {name} not closed by ';'")
            counts["NETS"] = parsed
            return
        if not stripped:
            continue
        if name is None:
            if not stripped.startswith("- "):
                raise BudgetError(f"line {number}: unparsed line in NETS: {stripped[:60]}")
            name = unescape(stripped.split()[1])
            layout.nets[name] = {"terminals": [], "use": "SIGNAL"}
            header = True
            parsed += 1
            stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
        if header:
            head = stripped.split("+")[0]
            for component, pin in CONNECTION.findall(head):
                layout.nets[name]["terminals"].append((unescape(component), unescape(pin)))
            if "+" in stripped:
                header = False
        if not header:
            use = re.search(r"\+ USE (\w+)", stripped)
            if use:
                layout.nets[name]["use"] = use.group(1)
            wire = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(?:TAPER\s+)?(\(.*)", stripped)
            if wire:
                layer = wire.group(1)
                layout.routed = True
                ends = points(wire.group(2).split(" VIA")[0])
                if layer in layers and len(ends) == 2 and ends[0][1] == ends[1][1] and ends[0][0] != ends[1][0]:
                    layout.routes[layer].append((min(ends[0][0], ends[1][0]), max(ends[0][0], ends[1][0]),
                                                 ends[0][1], name))
        if stripped.endswith(";"):
            name = None
    raise BudgetError("NETS section not closed by END NETS")


def read_def(path, layers):
    if not os.path.isfile(path):
        raise BudgetError(f"no DEF file {path}")
    layout = Layout()
    declared = {}
    counts = {}
    lines = enumerate(open(path), 1)
    for number, line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "UNITS":
            layout.units = int(fields[3])
        elif key == "ROW":
            layout.rows.append((int(fields[3]), int(fields[4])))
        elif key == "TRACKS" and fields[1] == "Y":
            layer = fields[fields.index("LAYER") + 1] if "LAYER" in fields else None
            layout.tracks[layer].append((int(fields[2]), int(fields[4]), int(fields[6])))
        elif key == "COMPONENTS":
            declared[key] = int(fields[1])
            counts[key] = 0
            for start, text in statements(lines, key):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                counts[key] += 1
                if not match:
                    raise BudgetError(f"line {start}: component without placement: {text[:60]}")
                name, master, _, x, y, orient = match.groups()
                layout.components[unescape(name)] = (master, int(x), int(y), orient)
        elif key == "PINS":
            declared[key] = int(fields[1])
            counts[key] = 0
            for start, text in statements(lines, key):
                counts[key] += 1
                name = unescape(text.split()[1])
                if re.search(r"\+ USE (POWER|GROUND)", text) or "+ SPECIAL" in text:
                    continue
                match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not match:
                    raise BudgetError(f"line {start}: pin {name} is not placed")
                layout.pins[name] = (int(match.group(2)), int(match.group(3)))
        elif key == "SPECIALNETS":
            declared[key] = int(fields[1])
            read_special(layout, lines, layers, counts)
        elif key == "NETS":
            declared[key] = int(fields[1])
            read_nets(layout, lines, layers, counts)

    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in declared:
            raise BudgetError(f"no {section} section in {path}")
        if counts.get(section) != declared[section]:
            raise BudgetError(f"{section} declares {declared[section]} entries, {counts.get(section)} read")
    if layout.units is None or not layout.rows:
        raise BudgetError(f"no UNITS or ROW statements in {path}")
    for layer in layers:
        if not layout.tracks.get(layer):
            raise BudgetError(f"no TRACKS Y statement for {layer} in {path}")
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def place(point, size, orient):
    x, y = point
    width, height = size
    flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in flips:
        raise BudgetError(f"orientation {orient} not handled, only N, S, FN and FS")
    return flips[orient]


def terminal_point(layout, masters, component, pin):
    """Pin centre in DEF units, or None for a pin not in the LEF."""
    if component == "PIN":
        return layout.pins.get(pin)
    if component not in layout.components:
        raise BudgetError(f"net terminal on unknown component {component}")
    master, x, y, orient = layout.components[component]
    lef = masters[master]
    box = lef["pins"].get(pin)
    if box is None:
        return None
    units = layout.units
    size = (lef["size"][0] * units, lef["size"][1] * units)
    centre = ((box[0] + box[2]) / 2 * units, (box[1] + box[3]) / 2 * units)
    dx, dy = place(centre, size, orient)
    return (x + dx, y + dy)


def track_count(layout, layer, low, high):
    """Track lines of a layer with low <= y < high."""
    total = 0
    for start, count, step in layout.tracks[layer]:
        first = max(0, math.ceil((low - start) / step))
        last = min(count - 1, math.ceil((high - start) / step) - 1)
        total += max(0, last - first + 1)
    return total


def covered_tracks(layout, layer, half_width, low, high, x):
    """Track lines within the strip that a power wire over x overlaps."""
    lines = set()
    for left, bottom, right, top in layout.power_wires[layer]:
        if not left <= x <= right or top <= low or bottom >= high:
            continue
        for start, count, step in layout.tracks[layer]:
            first = max(0, math.floor((bottom - half_width - start) / step) + 1)
            last = min(count - 1, math.ceil((top + half_width - start) / step) - 1)
            for index in range(first, last + 1):
                y = start + index * step
                if low <= y < high:
                    lines.add(y)
    return len(lines)


# ----------------------------------------------------------------------------
# Bus names
# ----------------------------------------------------------------------------
def bus_of(name):
    return INDEX.sub("", unescape(name)).split("$")[0]


class Labeller:
    """Bus of each net from its port, slice pin or named register."""

    def __init__(self, layout, masters, slice_master, scan_ports, stage_patterns):
        self.layout = layout
        self.masters = masters
        self.slice_master = slice_master
        self.scan_ports = scan_ports
        self.stage_patterns = stage_patterns
        self.pin_nets = defaultdict(dict)
        for net, info in layout.nets.items():
            for component, pin in info["terminals"]:
                if component != "PIN":
                    self.pin_nets[component][pin] = net
        self.cache = {}

    def is_scan_port(self, pin):
        return any(fnmatch.fnmatch(bus_of(pin), pattern) for pattern in self.scan_ports)

    def own_label(self, net):
        info = self.layout.nets[net]
        if info["use"] == "CLOCK":
            return ("clock tree", False)
        candidates = []
        loads = []
        for component, pin in info["terminals"]:
            if component == "PIN":
                return ("port " + bus_of(pin), self.is_scan_port(pin))
            master = self.layout.components[component][0]
            if master == self.slice_master:
                return ("slice " + bus_of(pin), self.is_scan_port(pin))
            if BUFFERS.match(master):
                continue
            driver = pin in self.masters[master]["outputs"]
            if not driver:
                loads.append(pin)
            if ANONYMOUS.match(component):
                continue
            bus = bus_of(component)
            scan = any(fnmatch.fnmatch(component, pattern) for pattern in self.stage_patterns)
            candidates.append((0 if driver else 1, bus, scan))
        if loads and all(pin == "SE" for pin in loads):
            return ("scan enable tree", True)
        if loads and all(pin in SCAN_PINS for pin in loads):
            return ("scan chain links", True)
        if candidates:
            _, bus, scan = min(candidates)
            return (bus, scan)
        return None

    def neighbours(self, net, buffers_only):
        for component, pin in self.layout.nets[net]["terminals"]:
            if component == "PIN":
                continue
            master = self.layout.components[component][0]
            if master == self.slice_master or SEQUENTIAL.search(master):
                continue
            if buffers_only and not BUFFERS.match(master):
                continue
            for other in self.pin_nets[component].values():
                if other != net and other in self.layout.nets:
                    yield other

    def label(self, net):
        if net in self.cache:
            return self.cache[net]
        result = self.own_label(net)
        for buffers_only, depth in ((True, 40), (False, 4)):
            if result:
                break
            seen = {net}
            queue = deque([(net, 0)])
            while queue and not result:
                current, level = queue.popleft()
                if level >= depth:
                    continue
                for other in self.neighbours(current, buffers_only):
                    if other in seen:
                        continue
                    seen.add(other)
                    result = self.own_label(other)
                    if result:
                        break
                    queue.append((other, level + 1))
        self.cache[net] = result or ("unnamed logic", False)
        return self.cache[net]


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------
def budget(args):
    settings = read_settings(args.settings)
    layers_wanted = args.layers.split(",")
    layers, masters, site_height = read_lefs(args.lef)
    for layer in layers_wanted:
        if layer not in layers or "WIDTH" not in layers[layer]:
            raise BudgetError(f"layer {layer} not in the technology LEF")
    layout = read_def(args.def_file, layers_wanted)
    units = layout.units

    for name, (master, *_rest) in layout.components.items():
        if master not in masters:
            raise BudgetError(f"master {master} of {name} not in any LEF")

    slice_master = settings["block_master"]
    slices = sorted((x, y, name) for name, (master, x, y, _) in layout.components.items() if master == slice_master)
    if not slices:
        raise BudgetError(f"no {slice_master} instances in {args.def_file}")
    slice_width, slice_height = (round(v * units) for v in masters[slice_master]["size"])

    if site_height is None:
        raise BudgetError("no SITE size in the LEFs")
    slice_top = max(y for _, y, _ in slices) + slice_height
    # Pin shapes of the port edge end at the slice's top, so their centres
    # lie just below it.
    port_edge = slice_top - round(0.5 * units)
    strip_bottom = slice_top + round(float(settings["sram_halo"]) * units)
    strip_top = max(y for _, y in layout.rows) + round(site_height * units)
    if strip_top <= strip_bottom:
        raise BudgetError("core top lies below the slices' halo")
    depth = (strip_top - strip_bottom) / units
    adjustment = float(settings["routing_adjustment"])

    # Cuts
    cuts = [(slices[0][0], f"west end of {slices[0][2]}")]
    for (x0, _, name0), (x1, _, name1) in zip(slices, slices[1:]):
        cuts.append(((x0 + slice_width + x1) // 2, f"channel {name0} to {name1}"))
    cuts.append((slices[-1][0] + slice_width, f"east end of {slices[-1][2]}"))

    # Net spans
    labeller = Labeller(layout, masters, slice_master, settings["east_ports"],
                        settings.get("scan_stage_patterns", []))
    spans = []
    missing = 0
    for net, info in layout.nets.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        found = []
        functional = []
        for component, pin in info["terminals"]:
            point = terminal_point(layout, masters, component, pin)
            if point is None:
                missing += 1
                continue
            found.append(point)
            if pin not in SCAN_PINS or component == "PIN":
                functional.append(point[0])
        if len(found) < 2:
            continue
        xs = [p[0] for p in found]
        spans.append((min(xs), max(xs), max(p[1] for p in found), net,
                      min(functional, default=0), max(functional, default=0)))

    results = []
    for x, title in cuts:
        crossing = [span for span in spans if span[0] < x < span[1] and span[2] >= port_edge]
        below = sum(1 for span in spans if span[0] < x < span[1] and span[2] < port_edge)
        buses = Counter()
        scan = Counter()
        for low, high, top, net, functional_low, functional_high in crossing:
            # A net that crosses only for its scan-in or scan-enable loads is
            # counted as a scan hop, whatever register drives it.
            bus, is_scan = labeller.label(net)
            if not is_scan and not functional_low < x < functional_high:
                bus, is_scan = "scan chain links", True
            (scan if is_scan else buses)[bus] += 1
        supply = []
        for layer in layers_wanted:
            half = float(layers[layer]["WIDTH"]) * units / 2
            tracks = track_count(layout, layer, strip_bottom, strip_top)
            power = covered_tracks(layout, layer, half, strip_bottom, strip_top, x)
            used = None
            if layout.routed:
                used = len({(y, net) for low, high, y, net in layout.routes[layer]
                            if low < x < high and strip_bottom <= y < strip_top})
            supply.append((layer, tracks, power, tracks - power, (tracks - power) * (1 - adjustment), used))
        halo = None
        if layout.routed:
            halo = len({(layer, y, net) for layer in layers_wanted for low, high, y, net in layout.routes[layer]
                        if low < x < high and slice_top <= y < strip_bottom})
        results.append({"x": x, "title": title, "buses": buses, "scan": scan, "total": len(crossing),
                        "below": below, "supply": supply, "halo": halo})
    return settings, layout, slices, strip_bottom, strip_top, depth, adjustment, results, missing


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args, settings, layout, slices, strip_bottom, strip_top, depth, adjustment, results, missing):
    units = layout.units
    out = []
    out.append(f"track_budget  {args.def_file}")
    out.append(f"slices        {len(slices)} x {settings['block_master']}, "
               f"strip y {strip_bottom / units:.3f} to {strip_top / units:.3f} um ({depth:.3f} um deep)")
    out.append(f"layers        {args.layers}, capacity adjustment {adjustment:.2f}, "
               f"usable share {1 - adjustment:.2f}")
    pitches = []
    for layer in args.layers.split(","):
        sets = layout.tracks[layer]
        pitches.append(f"{layer} {len(sets)} per {sets[0][2] / units:.3f} um")
    out.append(f"tracks        {', '.join(pitches)}")
    if missing:
        out.append(f"note          {missing} net terminals without a LEF pin shape left out of the spans")
    out.append("")

    out.append("cut                               x um     nets   scan   free  usable  demand/supply  depth needed um")
    for result in results:
        free = sum(row[3] for row in result["supply"])
        usable = sum(row[4] for row in result["supply"])
        needed = result["total"] / ((1 - adjustment) * free / depth) if free else float("inf")
        ratio = result["total"] / usable if usable else float("inf")
        result.update(free=free, usable=usable, ratio=ratio, needed=needed)
        out.append(f"{result['title']:<32} {result['x'] / units:7.2f} {result['total']:8d} "
                   f"{sum(result['scan'].values()):6d} {free:6d} {usable:7.0f} {ratio:14.2f} {needed:16.1f}")
    out.append("")

    for result in results:
        out.append("-" * 76)
        out.append(f"{result['title']}, x = {result['x'] / units:.3f} um")
        out.append("-" * 76)
        out.append(f"{'bus':<60} {'nets':>6}")
        ranked = result["buses"].most_common()
        for bus, count in ranked[:args.top]:
            out.append(f"{bus:<60} {count:6d}")
        rest = ranked[args.top:]
        if rest:
            out.append(f"{f'other buses ({len(rest)})':<60} {sum(c for _, c in rest):6d}")
        for bus, count in result["scan"].most_common():
            out.append(f"{'scan: ' + bus:<60} {count:6d}")
        out.append(f"{'total':<60} {result['total']:6d}")
        if result["below"]:
            out.append(f"{'spanning the cut below the slices top, not counted':<60} {result['below']:6d}")
        out.append("")
        routed = layout.routed
        out.append("layer  tracks  power   free  usable" + ("  routed" if routed else ""))
        for layer, tracks, power, free, usable, used in result["supply"]:
            out.append(f"{layer:<5} {tracks:7d} {power:6d} {free:6d} {usable:7.0f}"
                       + (f" {used:7d}" if routed else ""))
        routed_total = sum(row[5] for row in result["supply"]) if routed else None
        out.append(f"{'total':<5} {sum(r[1] for r in result['supply']):7d} {sum(r[2] for r in result['supply']):6d} "
                   f"{result['free']:6d} {result['usable']:7.0f}" + (f" {routed_total:7d}" if routed else ""))
        if routed:
            out.append(f"{'halo':<5} {'':>7} {'':>6} {'':>6} {'':>7} {result['halo']:7d}")
        out.append("")
        scan_nets = sum(result["scan"].values())
        without = (result["total"] - scan_nets) / ((1 - adjustment) * result["free"] / depth) if result["free"] else 0
        out.append(f"demand/supply  {result['ratio']:.2f}")
        out.append(f"depth needed   {result['needed']:.1f} um at {1 - adjustment:.0%} usable "
                   f"({without:.1f} um without the scan nets), strip {depth:.1f} um")
        out.append("")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="technology, cell, SRAM and slice LEFs")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "fhc_top.tcl"))
    parser.add_argument("--layers", default="M2,M4,M6")
    parser.add_argument("--top", type=int, default=10, help="buses listed by name at each cut")
    parser.add_argument("--report", help="file to write the report to, besides stdout")
    args = parser.parse_args()

    if not args.lef:
        args.lef = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
                    + [os.path.join(REPO, "build", "fhc_slice", "views_final", "fhc_slice.lef")])
    try:
        text = report(args, *budget(args))
    except BudgetError as error:
        sys.exit(f"track_budget FAIL: {error}")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
