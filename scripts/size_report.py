#!/usr/bin/env python3
# ============================================================================
# size_report.py
# Cells of a netlist by unit and kind
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import Graph, InputError, read_lef, read_netlist  # noqa: E402
from repair_cells import (CLOCK_CELL, CLOCK_GATE, HOLD, PHYSICAL, PORT_BUFFER, REPAIR,  # noqa: E402
                          UNIT, heading, table)

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB|INV)")
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^spare_")
MACRO = re.compile(r"^(fakeram|fhc_slice$)")
COPY = re.compile(r"^(.*?)(\d+)$")

KINDS = ("flops", "hold mux", "QN inverters", "clock gates", "clock tree", "repair", "hold",
         "port buffers", "spares", "tie", "other logic")
APART = ("macros", "fill, tap, decap")
NAMED_KINDS = (("clock tree", CLOCK_CELL), ("repair", REPAIR), ("hold", HOLD),
               ("port buffers", PORT_BUFFER), ("spares", SPARE))


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
def pin_net(graph, cell, pin):
    return graph.pin_net.get((cell, pin))


def driver_cell(graph, net):
    driver = graph.drivers.get(net) if net else None
    return driver[0] if driver and driver[0] != "port" else None


def kinds(graph):
    """Kind of every cell; macros and physical cells count apart."""
    kind = {}
    for name, master in graph.cells.items():
        if PHYSICAL.match(master):
            kind[name] = "fill, tap, decap"
        elif MACRO.match(master) or graph.macros[master].kind.startswith("BLOCK"):
            kind[name] = "macros"
        else:
            kind[name] = next((label for label, pattern in NAMED_KINDS if pattern.match(name)), None)
            if kind[name] is None:
                if FLOP.match(master):
                    kind[name] = "flops"
                elif CLOCK_GATE.match(master):
                    kind[name] = "clock gates"
                elif TIE.match(master):
                    kind[name] = "tie"
    flops = sorted(name for name, label in kind.items() if label == "flops")
    if not flops:
        raise InputError("no flops, so the hold multiplexer check cannot run")
    for flop in flops:
        held = {pin_net(graph, flop, "QN")} - {None}
        for net in list(held):
            for cell, _ in graph.loads.get(net, ()):
                if cell != "port" and INVERTER.match(graph.cells[cell]):
                    held.update(graph.outputs[cell])
        first = driver_cell(graph, pin_net(graph, flop, "D"))
        candidates = [first]
        if first and INVERTER.match(graph.cells[first]):
            candidates.append(driver_cell(graph, graph.inputs[first][0]))
        for cell in candidates:
            if cell and kind[cell] is None and not BUFFER.match(graph.cells[cell]) \
                    and held & set(graph.inputs[cell]):
                kind[cell] = "hold mux"
        for net in held:
            cell = driver_cell(graph, net)
            if cell and cell != flop and kind[cell] is None:
                kind[cell] = "QN inverters"
    for name, label in kind.items():
        if label is None:
            kind[name] = "other logic"
    return kind


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def own_unit(name, master):
    """Unit of a cell by its name alone, or None for generated names."""
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if SPARE.match(name):
        return "spares"
    if PHYSICAL.match(master):
        return "fill, tap, decap"
    if MACRO.match(master):
        return name
    if FLOP.match(master) or CLOCK_GATE.match(master):
        return "top logic"
    return None


def units(graph):
    """Unit of every cell: by name, else by the registers that it feeds,
    else by the registers or ports that feed it."""
    unit = {name: own_unit(name, master) for name, master in graph.cells.items()}
    for flop in sorted(name for name, master in graph.cells.items() if FLOP.match(master)):
        stack = [driver_cell(graph, pin_net(graph, flop, "D"))]
        while stack:
            cell = stack.pop()
            if cell is None or unit[cell] is not None:
                continue
            unit[cell] = unit[flop]
            stack += [driver_cell(graph, net) for net in reversed(graph.inputs[cell])]
    for name in sorted(name for name in unit if unit[name] is None):
        frontier = [name]
        seen = {name}
        found = collections.Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in graph.inputs[cell]:
                    driver = graph.drivers.get(net)
                    if driver is None:
                        continue
                    if driver[0] == "port":
                        found["top logic"] += 1
                    elif unit[driver[0]] is not None:
                        found[unit[driver[0]]] += 1
                    elif driver[0] not in seen:
                        seen.add(driver[0])
                        following.append(driver[0])
            frontier = following
        unit[name] = found.most_common(1)[0][0] if found else "unassigned"
    return fold(unit)


def fold(unit):
    """Numbered copies of a unit, such as u_lane0 to u_lane3, count as one."""
    copies = collections.defaultdict(set)
    for name in set(unit.values()):
        match = COPY.match(name)
        if match:
            copies[match.group(1)].add(int(match.group(2)))
    label = {}
    for stem, numbers in copies.items():
        if len(numbers) > 1:
            for number in numbers:
                label[f"{stem}{number}"] = f"{stem}{min(numbers)} to {stem}{max(numbers)}"
    return {name: label.get(value, value) for name, value in unit.items()}


def classify(path, macros):
    graph = Graph(read_netlist(path), macros)
    return graph, kinds(graph), units(graph)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def ordered_units(totals):
    """Units by size, the catch-all rows last."""
    last = ("top logic", "spares", "unassigned")
    return sorted((u for u in totals if u not in last), key=lambda u: (-totals[u], u)) + \
        [u for u in last if u in totals or u == "unassigned"]


def size_table(path, graph, kind, unit):
    counts = collections.defaultdict(collections.Counter)
    apart = collections.Counter()
    for name, label in kind.items():
        if label in APART:
            apart[(label, graph.cells[name] if label == "macros" else "")] += 1
        else:
            counts[unit[name]][label] += 1
    totals = {u: sum(c.values()) for u, c in counts.items()}
    rows = [[u] + [f"{counts[u][k]:,}" for k in KINDS] + [f"{totals.get(u, 0):,}"] for u in ordered_units(totals)]
    rows.append(["total"] + [f"{sum(c[k] for c in counts.values()):,}" for k in KINDS] + [f"{sum(totals.values()):,}"])
    lines = heading(f"Cells of ``{path}``", "-")
    lines += table(["Unit"] + list(KINDS) + ["total"], rows)
    macros = ", ".join(f"{n} {m}" for (label, m), n in sorted(apart.items()) if label == "macros")
    lines += [f"Counted apart: macros ({macros or 'none'}); "
              f"{apart[('fill, tap, decap', '')]:,} fill, tap and decap cells.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells of flat netlists by unit and kind")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="flat Verilog netlist, repeatable")
    parser.add_argument("--lef", action="append", help="cell, SRAM and block LEF files")
    parser.add_argument("-o", "--output", help="reStructuredText file, else standard output")
    args = parser.parse_args()
    try:
        macros = read_lef(args.lef or DEFAULT_LEFS)
        lines = heading(f"Size of {args.level} by unit and kind", "=")
        lines += ["Units are the first part of an instance name. A generated cell takes the unit of the "
                  "first register (by name) whose D pin it feeds through logic, else the most common unit "
                  "of the nearest registers and cells that feed it (ports count as top logic), else it "
                  "is unassigned. Spare cells form their own row.", "",
                  "A hold mux drives a flop's D pin, possibly through one inverter, and takes that flop's "
                  "QN or an inverter of it. Repair, hold, port buffer, spare and clock tree cells are known "
                  "by their names and counted so before any other kind, so in a final netlist a remapped "
                  "hold mux counts as repair, and one behind a hold buffer as other logic.", ""]
        for path in args.netlist:
            lines += size_table(path, *classify(path, macros))
    except InputError as error:
        print(f"size_report: FAIL {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
