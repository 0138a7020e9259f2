#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Share of SLVT cells in a placed design
# ============================================================================

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(def_path):
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"vt_share: no COMPONENTS section in {def_path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
    cells = [m for m in masters if m.endswith(("_R", "_L", "_SL")) and not m.startswith(PHYSICAL)]
    if not cells:
        sys.exit(f"vt_share: no standard cells in {def_path}")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    return len(cells), slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("def_file")
    args = parser.parse_args()
    cells, slvt = count(args.def_file)
    share = 100.0 * slvt / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt_share  {verdict}  {share:.1f}% of {cells} cells (most {args.limit:.0f}%)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
