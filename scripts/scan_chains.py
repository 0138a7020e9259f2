#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain order and length traced through a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
BUS_NET = re.compile(r"\\\S+\s|[^,\s]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT_BIT = re.compile(r"^(scan_(?:in|out))\[(\d+)\]$")

FLOP = re.compile(r"^SDF")
STAGE_FLOP = re.compile(r"^DFF")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text.strip()


def read_netlist(path, top=None, blocks=()):
    """Cells and connections of one module: the named one, else the first.

    A pin of a hardened block is named with its bit, scan_in[3]; its output
    bits drive, its input bits load."""
    text = open(path).read()
    modules = {m.group(1): m.start() for m in re.finditer(r"^module\s+(\S+)", text, re.M)}
    start = modules[top] if top else min(modules.values())
    end = text.index("endmodule", start)
    text = text[start:end]
    body = text[text.index(");") + 2:]
    loads = {}
    drives = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = master
        connections = [(pin, net) for pin, net in PIN.findall(pins)]
        for pin, nets in BUS.findall(pins):
            bits = [net_name(net) for net in BUS_NET.findall(nets)]
            connections += [(f"{pin}[{len(bits) - 1 - i}]", net) for i, net in enumerate(bits)]
        for pin, net in connections:
            net = net_name(net)
            if master in blocks:
                output = pin.startswith("scan_out")
            else:
                output = pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L")
            if output:
                drives[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return cells, loads, drives, aliases


def next_links(net, cells, loads, drives, aliases, inverted=0, depth=0, blocks=None):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    if depth > 16:
        return found
    for alias in aliases.get(net, []):
        found += next_links(alias, cells, loads, drives, aliases, inverted, depth + 1, blocks)
    match = PORT_BIT.match(net)
    if match and match.group(1) == "scan_out":
        found.append(("port", int(match.group(2)), inverted))
    for name, pin in loads.get(net, []):
        master = cells[name]
        block_pin = PORT_BIT.match(pin)
        if blocks and master in blocks and block_pin and block_pin.group(1) == "scan_in":
            found.append(("block", (name, int(block_pin.group(2))), inverted))
        elif FLOP.match(master) and pin == "SI":
            found.append(("flop", name, inverted))
        elif STAGE_FLOP.match(master) and pin == "D":
            # A plain flop fed straight from the scan path is a stage flop of
            # a block's chain.
            found.append(("flop", name, inverted))
        elif PASS_CELL.match(master) or INVERTING.match(master):
            output = drives.get((name, "Y"))
            if output:
                flip = 1 if INVERTING.match(master) else 0
                found += next_links(output, cells, loads, drives, aliases, inverted ^ flip, depth + 1, blocks)
    return found


def trace(path, chains, top=None, blocks=None):
    """Each chain from scan_in[i]; a block's chain counts its flops and inverters."""
    blocks = blocks or {}
    cells, loads, drives, aliases = read_netlist(path, top, tuple(blocks))
    results = []
    for index in range(chains):
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        end = None
        problem = ""
        while True:
            links = next_links(net, cells, loads, drives, aliases, blocks=blocks)
            if len(links) != 1:
                problem = f"{len(links)} scan loads after {flops[-1] if flops else net}"
                break
            kind, target, inverted = links[0]
            inverters += inverted
            if kind == "port":
                end = target
                break
            if kind == "block":
                name, bit = target
                inner = blocks[cells[name]][bit]
                if inner[4] or inner[3] != bit:
                    problem = f"{name} chain {bit} is broken inside"
                    break
                flops += [f"{name}/{flop}" for flop in inner[1]]
                inverters += inner[2]
                net = drives.get((name, f"scan_out[{bit}]"))
                if net is None:
                    problem = f"{name} scan_out[{bit}] drives nothing"
                    break
                continue
            if target in flops:
                problem = f"loop at {target}"
                break
            flops.append(target)
            net = drives.get((target, "QN"))
            if net is None:
                # Each flop counts as inverting below, so one that gives Q
                # counts one inverter more.
                net = drives.get((target, "Q"))
                inverters += net is not None
            if net is None:
                problem = f"{target} drives nothing"
                break
        results.append((index, flops, inverters, end, problem))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=28)
    parser.add_argument("--top", help="module to trace, by default the netlist's first")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:CHAINS",
                        help="hardened block whose chains are traced in its own netlist")
    parser.add_argument("--package", help="SystemVerilog package of the lengths")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, rest = entry.split("=", 1)
        netlist, count = rest.rsplit(":", 1)
        blocks[module] = trace(netlist, int(count), module)
    results = trace(arguments.netlist, arguments.chains, arguments.top, blocks)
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
