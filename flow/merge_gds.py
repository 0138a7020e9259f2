# ============================================================================
# merge_gds.py
# Layout GDS from the final DEF and the kit's cells
# ============================================================================

import argparse
import os
import sys
import tempfile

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
    # kit cells are replaced again below, from the same GDS. Via cells are
    # named by their cuts, not their enclosures, so a block's via may carry
    # the name of a different via of the design: the block's own vias are
    # renamed first, so that neither takes the other's place.
    replaced = set()
    for path in args.block:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if layout.cell(name) is None:
            print(f"block {name} of {path} is not in the design")
            return 1
        renamed = 0
        for cell in block.each_cell():
            if cell.name.upper().startswith("VIA"):
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "block.gds")
            block.write(copy)
            block_options = db.LoadLayoutOptions()
            block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
            layout.read(copy, block_options)
        print(f"block {name}: {renamed} via cells renamed")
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

    # Without timestamps the same layout gives the same file, so a rebuilt
    # block still matches the GDS that its sign-off run read.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"wrote {args.out}: {len(replaced)} cells from GDS, "
          f"{len(args.abstract)} abstract, {len(missing)} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
