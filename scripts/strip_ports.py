#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Turns named output ports of a netlist into wires
# ============================================================================
# The RTL ties its scan outputs low and the netlist drives them from the
# chains, so the equivalence check compares the design without them.

import argparse
import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");")
    header = body[:header_end]
    rest = body[header_end:]

    for port in ports:
        pattern = r"\\?" + re.escape(port) + r"\b"
        if not re.search(pattern, header):
            sys.exit(f"strip_ports: {top} has no port {port}")
        header = re.sub(r",\s*" + pattern, "", header)
        header = re.sub(pattern + r"\s*,", "", header)
        rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + pattern + r"\s*;)",
                              r"wire\1", rest)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
