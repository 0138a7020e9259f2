#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Text map of global-route congestion by tile
# ============================================================================
"""Usage: congestion_map.py CELLS_REPORT DIE_WIDTH DIE_HEIGHT [TILE_X TILE_Y]"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    tile_x, tile_y = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (20.0, 10.0)
    columns, rows = int(width // tile_x) + 1, int(height // tile_y) + 1
    grid = [[0] * columns for _ in range(rows)]
    congestion = None
    entries = 0
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            congestion = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if congestion is None:
                sys.exit("%s: bbox without a congestion figure" % path)
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            grid[min(int(y // tile_y), rows - 1)][min(int(x // tile_x), columns - 1)] += congestion
            congestion = None
            entries += 1
    if entries == 0:
        sys.exit("%s: no congestion entries" % path)

    # North at the top; digits are tens of tracks over capacity, '+' is 100 or more
    print("tracks over capacity per %.0f x %.0f um tile, %d gcell edges, x = 0 at the left" % (
        tile_x, tile_y, entries))
    for index in range(rows - 1, -1, -1):
        cells = "".join("." if v == 0 else "+" if v >= 100 else str(min(v // 10, 9)) for v in grid[index])
        print("%6.0f  %s" % (index * tile_y, cells))


if __name__ == "__main__":
    main()
