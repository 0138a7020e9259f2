#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Prints the source lists of a design description
# ============================================================================

import json
import sys

KEYS = {
    "rtl": lambda design: design["files"],
    "bench": lambda design: design["bench"]["files"],
    "top": lambda design: [design["top"]],
    "bench-top": lambda design: [design["bench"]["top"]],
    "plusargs": lambda design: design["bench"]["plusargs"],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in KEYS:
        sys.exit(f"usage: design_files.py DESIGN.json {{{'|'.join(KEYS)}}}")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    for entry in KEYS[sys.argv[2]](design):
        print(entry)


if __name__ == "__main__":
    main()
