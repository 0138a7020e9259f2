# ============================================================================
# merge_gds.py
# Layout GDS from the final DEF and the kit's cells
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="GDS of a hardened block, whose top cell replaces its abstract")
    parser.add_argument("--abstract", action="append", default=[],
                        help="masters kept as their LEF view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, because the technology's own are relative
    # to the folder of the DEF and are silently missed from elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Hardened blocks: each block's layout is read into the design, and its
    # cells overwrite those of the same name, its top cell first of all. Its
    # kit cells are replaced again below, from the same GDS.
    replaced = set()
    for path in args.block:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if layout.cell(name) is None:
            print(f"block {name} of {path} is not in the design")
            return 1
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, block_options)
        replaced.add(name)

    # Kit cells
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    missing = []
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in replaced and name not in args.abstract and not name.startswith("VIA"):
            missing.append(name)
    if missing:
        print("cells without GDS: " + " ".join(sorted(set(missing))))

    layout.write(args.out)
    print(f"wrote {args.out}: {len(replaced)} cells from GDS, "
          f"{len(args.abstract)} abstract, {len(missing)} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
