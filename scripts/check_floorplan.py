#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
           "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(level):
    """Scalar and list settings of flow/LEVEL.tcl, without substitution."""
    settings = {}
    text = open(os.path.join(REPO, "flow", level + ".tcl")).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        if not value.startswith("{") and ("$" in value or "[" in value):
            continue
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    return re.findall(r"\{([^{}]*)\}|(\S+)", value.strip()[1:-1] if value.startswith("{") else value)


def words(value):
    return [braced.split() if braced else plain for braced, plain in tcl_list(value)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": {}}
            elif name is None:
                continue
            elif fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = fields[1]
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin and fields[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif fields[0] == "RECT" and pin and pin not in masters[name]["pins"]:
                masters[name]["pins"][pin] = float(fields[1])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}

    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        design["rows"].append((x0, y0, x0 + int(count) * float(step) / units))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [s.strip() for s in match.group(1).split(";")] if match else []

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "use": use.group(1) if use else "SIGNAL"}
    for statement in section("NETS"):
        match = re.match(r"- (\S+)", statement)
        if match:
            # Connections stand before the routing, whose points are also
            # in parentheses.
            head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE)", statement)[0]
            pins = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["nets"][match.group(1)] = pins
    for statement in section("SPECIALNETS"):
        design["special"] += re.findall(r"(?:ROUTED|NEW) (M\d+)", statement)
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def result(self, name, passed, figure):
        self.lines.append("%-18s %-5s %s" % (name, "pass" if passed else "FAIL", figure))
        self.failed += not passed


def rule_matches(pattern, name):
    """A pin rule names a port pattern, optionally with an index range (scan_in[70-181])."""
    base, _, index = name.partition("[")
    ranged = re.fullmatch(r"([^\[]+)\[(\d+)-(\d+)\]", pattern)
    if ranged:
        if not index or not re.fullmatch(ranged.group(1).replace("*", ".*"), base):
            return False
        return int(ranged.group(2)) <= int(index.rstrip("]")) <= int(ranged.group(3))
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def check(design, masters, settings, limits, report, block_chain=None):
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + float(settings["row_height"]))
    halo = float(settings["sram_halo"])
    macros = {n: c for n, c in design["components"].items() if masters[c[0]]["class"] == "BLOCK"}
    cells = {n: c for n, c in design["components"].items()
             if masters[c[0]]["class"] != "BLOCK" and not re.match(r"(FILLER|DECAP)", c[0])}

    # Utilization
    keepouts = [(max(b[0] - halo, core[0]), max(b[1] - halo, core[1]),
                 min(b[2] + halo, core[2]), min(b[3] + halo, core[3]))
                for b in (box_of(c, masters) for c in macros.values())]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts)
    used = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in cells.values())
    utilization = used / free
    report.result("utilization", utilization <= float(settings["utilization_max"]),
                  "%.1f%% of %.0f um2 (target %.0f%%, most %.0f%%), width over height %.2f" % (
                      100 * utilization, free, 100 * float(settings["utilization_target"]),
                      100 * float(settings["utilization_max"]),
                      (die[2] - die[0]) / (die[3] - die[1])))

    # Keep-outs, held once the cells sit on rows
    row_ys = {round(r[1], 3) for r in design["rows"]}
    legal = all(round(c[2], 3) in row_ys for c in cells.values())
    intruders = [n for n, c in cells.items() if any(overlap(box_of(c, masters), k) for k in keepouts)]
    report.result("keep-outs", not intruders or not legal, "%d cells inside %.1f um of a macro%s %s" % (
        len(intruders), halo, "" if legal else " (not legalized)", " ".join(intruders[:3])))

    # Pin sides
    rules = words(settings["pin_sides"])
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in rules if rule_matches(r[0], name)), None)
        x, y = pin["at"]
        edge = {0: "left", 1: "bottom", 2: "right", 3: "top"}[
            min(range(4), key=lambda i: abs((x, y, x, y)[i] - die[i]))]
        along = y if edge in ("left", "right") else x
        if rule is None or edge != rule[1] or (len(rule) > 2 and not float(rule[2]) <= along <= float(rule[3])):
            misplaced.append("%s(%s %.1f)" % (name, edge, along))
    report.result("pin sides", not misplaced, "%d of %d pins misplaced %s" % (
        len(misplaced), len(design["pins"]), " ".join(misplaced[:3])))

    # Macro orientation and pin channels
    allowed = {m[0]: m[1:] for m in words(settings["macro_orients"])}
    channel = float(settings["pin_channel_min"])
    faults = []
    for name, component in macros.items():
        master, orient = component[0], ORIENTS[component[3]]
        if orient not in allowed.get(master, []):
            faults.append("%s %s" % (name, orient))
            continue
        pins = masters[master]["pins"]
        if not pins or not master.startswith("fakeram"):
            continue
        box = box_of(component, masters)
        west = orient in ("R0", "MX")
        face = (box[0] - channel, box[1], box[0], box[3]) if west else (box[2], box[1], box[2] + channel, box[3])
        if face[0] < core[0] - 1e-3 or face[2] > core[2] + 1e-3 or any(
                overlap(face, box_of(c, masters)) for n, c in macros.items() if n != name):
            faults.append("%s pins face no channel" % name)
    report.result("macro orientation", not faults, "%d macros, %d faults %s" % (
        len(macros), len(faults), " ".join(faults[:3])))

    # Channels between neighbouring macros of one master
    gaps = []
    for master in sorted({c[0] for c in macros.values()}):
        boxes = sorted(box_of(c, masters) for c in macros.values() if c[0] == master)
        gaps += [(master, b[0] - a[2]) for a, b in zip(boxes, boxes[1:]) if a[1] < b[3] and b[1] < a[3]]
    if "block_master" in settings:
        wide = [g for m, g in gaps if m == settings["block_master"] and g > float(settings["channel_max"])]
        report.result("channels", not wide, "%s, most %s between %s" % (
            ", ".join("%s %.1f" % g for g in gaps), settings["channel_max"], settings["block_master"]))
    else:
        report.result("channels", True, ", ".join("%s %.1f" % g for g in gaps))

    # Routing layers
    top = int(limits["routing"]["top_layer"][1:])
    layers = {int(p["layer"][1:]) for p in design["pins"].values() if p["layer"]}
    layers |= {int(layer[1:]) for layer in design["special"]}
    signal_top = int(settings["signal_layers"].split("-")[1][1:])
    supply_pins = settings["pdn_pin_layers"].strip("{}").split()
    passed = max(layers) <= top and signal_top <= top and supply_pins == [limits["routing"]["top_supply_layer"]]
    report.result("routing layers", passed, "pins and grid M%d, signals to M%d, supply pins %s, limit M%d" % (
        max(layers), signal_top, " ".join(supply_pins), top))

    check_scan(design, masters, settings, report, block_chain)
    check_spares(cells, masters, settings, report, design["nets"])


def connectivity(design, masters):
    loads, drivers = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                side = drivers if design["pins"][pin]["direction"] == "INPUT" else loads
                side.setdefault(net, []).append((inst, pin))
            elif pin in masters[design["components"][inst][0]]["outputs"]:
                drivers.setdefault(net, []).append((inst, pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}
    return loads, drivers, net_of


def check_scan(design, masters, settings, report, block_chain=None):
    loads, drivers, net_of = connectivity(design, masters)
    limit = int(settings["scan_max_length"])

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = drivers.get(net, [])
            if not source:
                return None
            inst, pin = source[0]
            if inst == "PIN":
                return pin
            master = design["components"][inst][0]
            if not BUFFERS.match(master):
                return None
            net = net_of.get((inst, "CLK"), net_of.get((inst, "A")))
        return None

    def next_stage(net):
        found, queue = [], [net]
        while queue:
            for inst, pin in loads.get(queue.pop(), []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and BUFFERS.match(design["components"][inst][0]):
                    queue.append(net_of.get((inst, "Y")))
        return found

    chains, faults = [], []
    ports = sorted((p for p in design["pins"] if p.startswith("scan_in[")),
                   key=lambda p: int(p[8:-1]))
    for port in ports:
        net = net_of.get(("PIN", port))
        members, stage = [], next_stage(net) if net else []
        while len(stage) == 1 and stage[0][0] != "PIN":
            members.append(stage[0][0])
            stage = next_stage(net_of.get((stage[0][0], "QN")))
            if len(members) > 100000:
                break
        if not members:
            continue
        if len(stage) != 1:
            faults.append("%s breaks after %d flops" % (port, len(members)))
        domains = {clock_of(m) for m in members}
        chains.append((port, len(members), domains))
        if len(members) > limit:
            faults.append("%s holds %d flops" % (port, len(members)))
        if len(domains) != 1 or None in domains:
            faults.append("%s has clocks %s" % (port, sorted(map(str, domains))))
        if re.fullmatch(settings["synchronizer_pattern"].replace("*", ".*"), members[-1]):
            faults.append("%s ends on %s" % (port, members[-1]))

    chained = sum(c[1] for c in chains)
    scan_flops = [n for n, c in design["components"].items()
                  if c[0].startswith("SDF") and not n.startswith("spare_")]
    if chained != len(scan_flops):
        faults.append("%d of %d scan flops on chains" % (chained, len(scan_flops)))
    counts = {}
    for chain in chains:
        for domain in chain[2]:
            counts[domain] = counts.get(domain, 0) + 1
    report.result("scan chains", not faults, "%d chains (%s), longest %d (most %d), %s" % (
        len(chains), ", ".join("%s %d" % item for item in sorted(counts.items(), key=str)),
        max((c[1] for c in chains), default=0), limit, "; ".join(faults[:3]) or "one clock each"))

    patterns = [p for p in words(settings.get("scan_stage_patterns", "{}")) if isinstance(p, str)]
    if patterns:
        check_stage_flops(design, masters, settings, patterns, loads, net_of, block_chain, report)


# A slice chain at the top runs from its scan_in port through one plain stage
# flop into the slice, and from the slice's scan_out through another to the
# scan_out port of the same index.
def check_stage_flops(design, masters, settings, patterns, loads, net_of, block_chain, report):
    components = design["components"]
    stage_flops = {n for n in components if any(fnmatch.fnmatchcase(n, p) for p in patterns)}

    def ends(net):
        found, queue = [], [net]
        while queue:
            for inst, pin in loads.get(queue.pop(), []):
                if inst != "PIN" and pin == "A" and BUFFERS.match(components[inst][0]):
                    queue.append(net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def output_of(inst):
        outputs = masters[components[inst][0]]["outputs"]
        return next((net_of[(inst, pin)] for pin in sorted(outputs) if (inst, pin) in net_of), None)

    def distance(inst, port):
        _, x, y, _ = components[inst]
        px, py = design["pins"][port]["at"]
        return abs(x - px) + abs(y - py)

    faults, seen, farthest, chains = [], set(), 0.0, 0
    for port in sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1])):
        first = ends(net_of.get(("PIN", port)))
        if not any(inst in stage_flops for inst, _ in first):
            continue
        index = port[len("scan_in"):]
        out_port = "scan_out" + index
        if len(first) != 1 or first[0][1] != "D":
            faults.append("%s reaches %d loads" % (port, len(first)))
            continue
        entry = first[0][0]
        block_pin = ends(output_of(entry))
        if len(block_pin) != 1 or block_pin[0][0] == "PIN" or \
                masters[components[block_pin[0][0]][0]]["class"] != "BLOCK":
            faults.append("%s enters no block" % entry)
            continue
        block, pin = block_pin[0]
        exit_ends = ends(net_of.get((block, pin.replace("scan_in", "scan_out"))))
        if len(exit_ends) != 1 or exit_ends[0][1] != "D" or exit_ends[0][0] not in stage_flops:
            faults.append("%s/%s reaches no stage flop" % (block, pin.replace("scan_in", "scan_out")))
            continue
        leave = exit_ends[0][0]
        if ends(output_of(leave)) != [("PIN", out_port)]:
            faults.append("%s does not drive %s" % (leave, out_port))
        for flop in (entry, leave):
            if not components[flop][0].startswith("DFF"):
                faults.append("%s is %s" % (flop, components[flop][0]))
        seen |= {entry, leave}
        farthest = max(farthest, distance(entry, port), distance(leave, out_port))
        chains += 1

    if seen != stage_flops:
        faults.append("%d of %d stage flops on slice chains" % (len(seen), len(stage_flops)))
    length = ""
    if block_chain is not None:
        whole = block_chain + 2
        length = ", longest %d + 2 of %s" % (block_chain, settings["scan_max_length"])
        if whole > int(settings["scan_max_length"]):
            faults.append("slice chains hold %d flops" % whole)
    report.result("stage flops", not faults and chains > 0,
                  "%d slice chains through %d stage flops, farthest %.1f um from its port%s%s" % (
                      chains, len(seen), farthest, length,
                      "; " + "; ".join(faults[:3]) if faults else ""))


def longest_block_chain(path):
    """Longest chain in a block's chain report."""
    rows = [line.split() for line in open(path) if line.strip()]
    column = rows[0].index("longest")
    return max(int(row[column]) for row in rows[1:])


# Kinds that every cluster carries, by the requirements' spare list. ASAP7 has
# no mux cell, so an AO22 with an inverter stands in for the mux.
SPARE_KINDS = [("NAND", r"^NAND\d"), ("NOR", r"^NOR\d"), ("AOI", r"^AOI"), ("AO", r"^AO\d"),
               ("XOR", r"^XOR"), ("inverter", r"^INV"), ("scan flop", r"^SDF")]
WIDE_GATES = re.compile(r"^(NAND4|NOR4)")


def check_spares(cells, masters, settings, report, nets):
    clusters = {}
    for name, component in cells.items():
        match = re.match(r"spare_(\d+)_(\d+)$", name)
        if match:
            clusters.setdefault(match.group(1), []).append(component)
    boxes = {key: [box_of(c, masters) for c in members] for key, members in clusters.items()}
    centers = {key: (sum((b[0] + b[2]) / 2 for b in bs) / len(bs), sum((b[1] + b[3]) / 2 for b in bs) / len(bs))
               for key, bs in boxes.items()}
    reach = float(settings["spare_reach"])
    far = 0
    worst = 0.0
    logic = {n: c for n, c in cells.items() if not n.startswith("spare_") and c[0] != settings["tap_master"]}
    for component in logic.values():
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centers.values()), default=math.inf)
        worst = max(worst, nearest)
        far += nearest > reach
    report.result("spares", far == 0 and clusters, "%d clusters, farthest logic cell %.1f um (most %.0f)" % (
        len(centers), worst, reach))

    # Each spare's inputs are tied by a tie cell of its cluster, so a cluster
    # that legalization parted leaves long tie nets: every spare within reach
    # of the tie cell on its inputs. The tie is found through the nets; a
    # parted cluster may have a second tie cell (spare_N_tie_K).
    tie_of = {}
    on_nets = {inst for pins in nets.values() for inst, _ in pins}
    in_use = 0
    for net, pins in nets.items():
        tie_names = [inst for inst, _ in pins if re.match(r"spare_\d+_tie(_\d+)?$", inst)]
        if len(tie_names) != 1:
            continue
        for inst, _ in pins:
            if inst != tie_names[0]:
                tie_of[inst] = tie_names[0]
    parted = []
    spread = 0.0
    for key, members in sorted(clusters.items(), key=lambda item: int(item[0])):
        names = [n for n in cells if re.match(r"spare_%s_\d+$" % key, n)]
        for name in sorted(names):
            tie = tie_of.get(name)
            if tie is None and name in on_nets:
                # A spare that a metal change has taken, on nets of its own
                in_use += 1
                continue
            if tie is None or tie not in cells or not re.match(r"spare_%s_tie(_\d+)?$" % key, tie):
                parted.append("%s has no tie cell of its cluster" % name)
                continue
            b, t = box_of(cells[name], masters), box_of(cells[tie], masters)
            distance = math.hypot((b[0] + b[2]) / 2 - (t[0] + t[2]) / 2, (b[1] + b[3]) / 2 - (t[1] + t[3]) / 2)
            spread = max(spread, distance)
            if distance > reach:
                parted.append("%s reaches %.1f um" % (name, distance))
    report.result("spare ties", not parted and clusters,
                  "farthest spare %.1f um from its tie cell (most %.0f)%s %s" % (
                      spread, reach, ", %d in use by a change" % in_use if in_use else "", " ".join(parted[:3])))

    # Share of the cell area, about 2% by the requirements: 1.5% to 3% passes.
    area = lambda component: masters[component[0]]["size"][0] * masters[component[0]]["size"][1]
    spare_area = sum(area(c) for members in clusters.values() for c in members)
    logic_area = sum(area(c) for c in logic.values())
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    report.result("spare share", 1.5 <= share <= 3.0, "%.1f um2, %.2f%% of %.1f um2 of logic (about 2%%)" % (
        spare_area, share, logic_area))

    # Mix: every kind in every cluster, and enough four-input gates within
    # reach of the logic of the first A1 change (the plan review's finding 12).
    lacking = []
    for key, members in sorted(clusters.items(), key=lambda item: int(item[0])):
        kinds = {kind for kind, pattern in SPARE_KINDS for c in members if re.match(pattern, c[0])}
        missing = [kind for kind, _ in SPARE_KINDS if kind not in kinds]
        if missing:
            lacking.append("spare_%s lacks %s" % (key, "/".join(missing)))
    patterns = words(settings.get("spare_wide_patterns", "{}"))
    needed = int(settings.get("spare_wide_gates", "0"))
    points = [box_of(c, masters) for n, c in logic.items() if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
    near = set()
    for key, (cx, cy) in centers.items():
        if any(math.hypot((b[0] + b[2]) / 2 - cx, (b[1] + b[3]) / 2 - cy) <= reach for b in points):
            near.add(key)
    wide = sum(1 for key in near for c in clusters[key] if WIDE_GATES.match(c[0]))
    report.result("spare mix", not lacking and wide >= needed,
                  "%d of %d clusters with every kind %s; %d four-input NAND and NOR gates within %.0f um of %s "
                  "(at least %d)" % (len(clusters) - len(lacking), len(clusters), " ".join(lacking[:3]), wide, reach,
                                     " ".join(patterns) or "no change point", needed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-scan", help="chain report of the block inside")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.level)
    settings.setdefault("tap_master", "TAPCELL_ASAP7_75t_R")
    settings.setdefault("row_height", "0.270")
    limits = tomllib.load(open(os.path.join(REPO, "signoff", args.level + ".limits.toml"), "rb"))
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fakeram_256x*.lef")) + args.lef
    masters = read_lefs(lefs)
    design = read_def(args.def_file)

    report = Report()
    block_chain = longest_block_chain(args.block_scan) if args.block_scan else None
    check(design, masters, settings, limits, report, block_chain)
    text = "\n".join(["%s, %s" % (args.level, os.path.basename(args.def_file))] + report.lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
