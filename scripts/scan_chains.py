#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain order and length traced through a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT_BIT = re.compile(r"^(scan_(?:in|out))\[(\d+)\]$")

FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    loads = {}
    drives = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = master
        for pin, net in PIN.findall(pins):
            net = net_name(net)
            if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                drives[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return cells, loads, drives, aliases


def next_links(net, cells, loads, drives, aliases, inverted=0, depth=0):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    if depth > 16:
        return found
    for alias in aliases.get(net, []):
        found += next_links(alias, cells, loads, drives, aliases, inverted, depth + 1)
    match = PORT_BIT.match(net)
    if match and match.group(1) == "scan_out":
        found.append(("port", int(match.group(2)), inverted))
    for name, pin in loads.get(net, []):
        master = cells[name]
        if FLOP.match(master) and pin == "SI":
            found.append(("flop", name, inverted))
        elif PASS_CELL.match(master) or INVERTING.match(master):
            output = drives.get((name, "Y"))
            if output:
                flip = 1 if INVERTING.match(master) else 0
                found += next_links(output, cells, loads, drives, aliases, inverted ^ flip, depth + 1)
    return found


def trace(path, chains):
    cells, loads, drives, aliases = read_netlist(path)
    results = []
    for index in range(chains):
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        end = None
        problem = ""
        while True:
            links = next_links(net, cells, loads, drives, aliases)
            if len(links) != 1:
                problem = f"{len(links)} scan loads after {flops[-1] if flops else net}"
                break
            kind, target, inverted = links[0]
            inverters += inverted
            if kind == "port":
                end = target
                break
            if target in flops:
                problem = f"loop at {target}"
                break
            flops.append(target)
            net = drives.get((target, "QN")) or drives.get((target, "Q"))
            if net is None:
                problem = f"{target} drives nothing"
                break
        results.append((index, flops, inverters, end, problem))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=28)
    parser.add_argument("--package", help="SystemVerilog package of the lengths")
    arguments = parser.parse_args()

    results = trace(arguments.netlist, arguments.chains)
    faults = 0
    lengths = []
    inversions = []
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'end':>6}  note")
    for index, flops, inverters, end, problem in results:
        if problem == "" and end != index:
            problem = f"ends at scan_out[{end}]"
        if problem:
            faults += 1
        # Every flop gives its complement on QN.
        lengths.append(len(flops))
        inversions.append((len(flops) + inverters) % 2)
        print(f"{index:>5} {len(flops):>6} {inverters:>9} {str(end):>6}  {problem}")
    total = sum(len(result[1]) for result in results)
    print(f"{total} flops in {len(results)} chains, longest {max(len(result[1]) for result in results)}")

    if arguments.package:
        with open(arguments.package, "w") as out:
            out.write("package scan_chains_pkg;\n")
            out.write(f"localparam int CHAINS = {len(results)};\n")
            out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            out.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
            out.write("endpackage\n")
    if faults:
        print(f"scan_chains: {faults} chains broken in the netlist")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
