#!/usr/bin/env python3
# ============================================================================
# bench_without.py
# Design description with one bench plusarg left out
# ============================================================================
# Usage: bench_without.py DESIGN_JSON PLUSARG OUTPUT_JSON
#
# Writes DESIGN_JSON again with PLUSARG taken out of every bench run that
# carries it. The coverage and mutant checks need every run to pass, so they
# read this copy while a case that fails on a known design fault stays on in
# the project's own description.

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bench_without.py DESIGN_JSON PLUSARG OUTPUT_JSON")
    source, plusarg, output = sys.argv[1:]

    with open(source) as handle:
        design = json.load(handle)

    runs = design["bench"]["plusargs"]
    changed = 0
    kept = []
    for run in runs:
        words = run.split()
        if plusarg in words:
            words.remove(plusarg)
            changed += 1
        if not words:
            sys.exit(f"bench_without.py: a run of {source} holds only {plusarg}")
        kept.append(" ".join(words))

    # A plusarg that no run carries means that the description and the
    # caller no longer agree, and the copy would hide nothing
    if changed == 0:
        sys.exit(f"bench_without.py: no run of {source} carries {plusarg}")

    design["bench"]["plusargs"] = kept
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"bench_without.py: {plusarg} left out of {changed} of {len(runs)} runs of {source}")


if __name__ == "__main__":
    main()
