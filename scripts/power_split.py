#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Sign-off power of a level by kind and unit
# ============================================================================

import argparse
import collections
import json
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import InputError, read_lef, read_text  # noqa: E402
from repair_cells import heading, table  # noqa: E402
from size_report import DEFAULT_LEFS, classify, ordered_units  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock tree buffers and gates", "registers", "SRAMs", "slices", "logic",
          "repair, hold and port buffers", "fill, tap and decap")
GROUP_OF = {"clock tree": 0, "clock gates": 0, "flops": 1, "hold mux": 4, "QN inverters": 4, "other logic": 4,
            "tie": 4, "spares": 4, "repair": 5, "hold": 5, "port buffers": 5, "fill, tap, decap": 6}


def read_table(path):
    """Instance to (cell, watts); every row must parse and add up."""
    rows = {}
    lines = read_text(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            parts = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed row: {line[:120]}")
        if not all(math.isfinite(value) for value in parts) or not math.isclose(
                sum(parts[:3]), parts[3], rel_tol=1e-6, abs_tol=1e-15):
            raise InputError(f"{path}:{number}: parts do not add up to the total: {line[:120]}")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], parts[3])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_total(path):
    try:
        return float(json.loads(read_text(path, "sign-off report"))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures.power_mw")


def macro_mw(path):
    """power.macro_mw of a limits file: mW added to each macro instance."""
    try:
        limits = tomllib.loads(read_text(path, "limits"))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML: {error}")
    return dict(limits.get("power", {}).get("macro_mw", {}))


def split(args):
    macros = read_lef(args.lef or DEFAULT_LEFS)
    graph, kind, unit = classify(args.netlist, macros)
    rows = read_table(os.path.join(args.run, "power", "instances.tsv"))
    total = read_total(os.path.join(args.run, "report.json"))
    added = macro_mw(args.limits) if args.limits else {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--block {entry}: expected MASTER=REPORT")
        added[master] = read_total(path)
    missing = sorted(set(rows) - set(graph.cells))
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in {args.netlist}, e.g. {missing[0]}")
    missing = sorted(set(graph.cells) - set(rows))
    if missing:
        raise InputError(f"{len(missing)} instances of {args.netlist} have no power row, e.g. {missing[0]}")

    milliwatts = collections.defaultdict(lambda: [0.0] * len(GROUPS))
    used = collections.Counter()
    for name, (cell, watts) in rows.items():
        if cell != graph.cells[name]:
            raise InputError(f"{name} is a {cell} in the power table and a {graph.cells[name]} in the netlist")
        power = watts * 1e3 + added.get(cell, 0.0)
        used[cell] += cell in added
        if kind[name] == "macros":
            group = 2 if cell.startswith("fakeram") else 3
        else:
            group = GROUP_OF[kind[name]]
        milliwatts[unit[name]][group] += power
    unused = sorted(master for master in added if not used[master])
    if unused:
        raise InputError(f"no instance of {', '.join(unused)}, whose power is added")
    summed = sum(sum(parts) for parts in milliwatts.values())
    if not math.isclose(summed, total, rel_tol=1e-6):
        raise InputError(f"the rows and added macro power sum to {summed:.4f} mW, the run's total is {total:.4f} mW "
                         "(are --limits and --block given?)")
    return milliwatts, total, added, used


def write(args, milliwatts, total, added, used):
    sums = {u: sum(parts) for u, parts in milliwatts.items()}
    rows = [[u] + [f"{value:.3f}" for value in milliwatts[u]] + [f"{sums.get(u, 0.0):.3f}"]
            for u in ordered_units(sums)]
    columns = [sum(parts[index] for parts in milliwatts.values()) for index in range(len(GROUPS))]
    rows.append(["total"] + [f"{value:.3f}" for value in columns] + [f"{total:.3f}"])
    lines = heading(f"Power of {args.level} by unit and kind, mW", "=")
    lines += [f"Instances of ``{os.path.join(args.run, 'power', 'instances.tsv')}`` against ``{args.netlist}``; "
              f"the total is the run's ``figures.power_mw``. The clock pins' share of the registers' and "
              f"macros' power is not separable, so the clock column holds only the clock tree buffers and gates."]
    if added:
        lines += ["Added to each instance, as the run did: " + ", ".join(
            f"{master} {mw:.3f} mW x {used[master]}" for master, mw in sorted(added.items())) + "."]
    lines += [""]
    lines += table(["Unit"] + list(GROUPS) + ["total"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind and unit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder, with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--lef", action="append", help="cell, SRAM and block LEF files")
    parser.add_argument("--limits", help="limits file whose power.macro_mw the run added to each macro")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="hardened block counted at the power_mw of its own run's report.json")
    parser.add_argument("-o", "--output", help="reStructuredText file, else standard output")
    args = parser.parse_args()
    try:
        text = write(args, *split(args))
    except InputError as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
