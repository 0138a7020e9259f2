#!/usr/bin/env python3
# ============================================================================
# cell_counts.py
# Synthesized and placed cells, registers and queues
# ============================================================================

import argparse
import collections
import re
import sys

from hold_buffers import FLOP, InputError, read_def, read_lef, read_netlist

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
DECAP = re.compile(r"^DECAP")
UNIT = re.compile(r"^([A-Za-z_]+?)(\d*)\.")

ORIGINS = (
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup and limit repair", re.compile(r"^(rebuffer|load_slew|remap|split|max_length|max_cap|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)")),
    ("spares", re.compile(r"^spare_")),
)

# Queue storage by register name. Each pattern gives the entry, and the copy
# where a unit holds several; a packed array gives its bit and entry width.
QUEUES = {
    "fhc_top": [
        ("lane request slots", r"^u_lane(?P<copy>\d+)\.g_slot\[(?P<entry>\d+)\]\.", 0),
        ("dispatch queue", r"^u_dispatch\.g_queue\[(?P<copy>\d+)\]\.u_queue\.g_entry\[(?P<entry>\d+)\]\.", 0),
        ("merge node", r"^u_result_merge\.u_node_(?P<copy>[a-z]+)\.g_entry\[(?P<entry>\d+)\]\.", 0),
        ("permission notice queue", r"^u_permission_cache\.queue_key_q\[(?P<bit>\d+)\]", 32),
        ("response queue", r"^u_response_queue\.g_entry\[(?P<entry>\d+)\]\.", 0),
    ],
    "fhc_slice": [
        ("result queue", r"^u_result_queue\.(?:g_entry\[(?P<entry>\d+)\]\.|(?P<head>head_q)\[)", 0),
        ("tracker", r"^u_tracker\.g_entry\[(?P<entry>\d+)\]\.", 0),
    ],
}


def synthesized(path, macros):
    module = read_netlist(path)
    cells = collections.Counter()
    blocks = collections.Counter()
    for name, master in module.cells.items():
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"{path}: no LEF macro {master} (instance {name})")
        if macro.kind.startswith("BLOCK"):
            blocks[master] += 1
        else:
            cells[master] += 1
    flops = {name for name, master in module.cells.items() if FLOP.match(master)}
    return sum(cells.values()), blocks, flops, set(module.cells)


def placed(path, macros, synthesized_names=None):
    counts = collections.Counter()
    blocks = collections.Counter()
    origins = collections.Counter()
    for name, (master, _, _) in read_def(path).items():
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"{path}: no LEF macro {master} (instance {name})")
        if macro.kind.startswith("BLOCK"):
            blocks[master] += 1
        elif TAP.match(master):
            counts["tap"] += 1
        elif DECAP.match(master):
            counts["decap"] += 1
        elif FILL.match(master):
            counts["fill"] += 1
        else:
            counts["cells"] += 1
            if synthesized_names is not None:
                origins[origin(name, master, synthesized_names)] += 1
    if not counts["cells"]:
        raise InputError(f"{path}: no placed standard cells")
    return counts, blocks, origins


def origin(name, master, synthesized_names):
    if name in synthesized_names:
        return "synthesized"
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    if master.startswith("TIE"):
        return "tie cells"
    return "other"


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def units(flops):
    by_unit = collections.Counter()
    copies = collections.defaultdict(set)
    for name in flops:
        match = UNIT.match(register_name(name))
        if match:
            unit = match.group(1) + ("*" if match.group(2) else "")
            copies[unit].add(match.group(2))
        else:
            unit = "(top level)"
        by_unit[unit] += 1
    return by_unit, copies


def queues(level, flops):
    rows = []
    for label, pattern, width in QUEUES.get(level, []):
        expression = re.compile(pattern)
        bits = collections.Counter()
        for name in flops:
            match = expression.match(register_name(name))
            if not match:
                continue
            groups = match.groupdict()
            if width:
                entry = int(groups["bit"]) // width
            else:
                entry = groups.get("head") or groups["entry"]
            bits[(groups.get("copy") or "", entry)] += 1
        if not bits:
            raise InputError(f"{level}: no registers of the {label} ({pattern})")
        copies = {copy for copy, _ in bits}
        entries = len(bits) // len(copies)
        widths = sorted(set(bits.values()))
        rows.append((label, len(copies), entries, widths, sum(bits.values())))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="final layout of a hardened block, counted into the block total")
    parser.add_argument("--estimate", type=int, default=122000, help="placed cells of the whole block")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        synth_cells, synth_blocks, flops, names = synthesized(args.synth, macros)
        counts, blocks, origins = placed(args.def_file, macros, names)
        block_rows = []
        for entry in args.block:
            master, _, path = entry.partition("=")
            if not path:
                raise InputError(f"--block {entry}: expected MASTER=DEF")
            inner, _, _ = placed(path, macros)
            block_rows.append((master, path, blocks.get(master, 0), inner))
            if not blocks.get(master):
                raise InputError(f"{args.def_file}: no instance of {master}")
        by_unit, copies = units(flops)
        queue_rows = queues(args.level, flops)
    except InputError as error:
        print(f"cell_counts: FAIL {error}", file=sys.stderr)
        return 1

    lines = [f"level        {args.level}",
             f"synthesis    {args.synth}",
             f"layout       {args.def_file}",
             ""]
    lines.append(f"synthesized cells  {synth_cells:>8,}   registers {len(flops):,}")
    for master, count in sorted(synth_blocks.items()):
        lines.append(f"  macro {master:<24} {count:>3}")
    lines.append(f"placed cells       {counts['cells']:>8,}   fill, tap and decap apart")
    lines.append(f"tap cells          {counts['tap']:>8,}")
    lines.append(f"decap cells        {counts['decap']:>8,}")
    lines.append(f"fill cells         {counts['fill']:>8,}")
    for master, count in sorted(blocks.items()):
        lines.append(f"  macro {master:<24} {count:>3}")
    lines.append("")
    lines.append("placed cells by origin")
    for label in ["synthesized"] + [label for label, _ in ORIGINS] + ["tie cells", "other"]:
        lines.append(f"  {label:<24} {origins[label]:>8,}")

    if block_rows:
        total = counts["cells"]
        taps = counts["tap"]
        lines.append("")
        lines.append("block total, placed cells")
        lines.append(f"  {args.level:<12} {1:>3} x {counts['cells']:>8,}")
        for master, path, instances, inner in block_rows:
            total += instances * inner["cells"]
            taps += instances * inner["tap"]
            lines.append(f"  {master:<12} {instances:>3} x {inner['cells']:>8,}   ({path})")
        lines.append(f"  {'total':<12}       {total:>8,}   {100.0 * total / args.estimate:.1f}% of the estimate "
                     f"of {args.estimate:,}; taps {taps:,} apart")

    lines.append("")
    lines.append("registers by unit, synthesized")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        copies_text = f"{len(copies[unit])} x {count // len(copies[unit]):,}" if unit.endswith("*") else ""
        lines.append(f"  {unit:<24} {count:>7,}   {copies_text}")
    lines.append(f"  {'total':<24} {len(flops):>7,}")

    if queue_rows:
        lines.append("")
        lines.append(f"  {'queue':<26} {'copies':>6} {'entries':>7} {'bits':>9} {'flops':>7}")
        for label, copy_count, entries, widths, bits in queue_rows:
            width = "/".join(str(w) for w in widths)
            lines.append(f"  {label:<26} {copy_count:>6} {entries:>7} {width:>9} {bits:>7,}")

    lines.append("")
    summary = f"cell_counts {args.level} synthesized={synth_cells} placed={counts['cells']} taps={counts['tap']}"
    if block_rows:
        summary += f" block_total={total} estimate={args.estimate}"
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
