# ============================================================================
# base_layers_bad.py
# Bad layouts for the base-layer compare
# ============================================================================

import argparse
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054


def write_gds(layout, target):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)


def move_in_gds(source, target, instance_name):
    layout = db.Layout()
    layout.read(source)
    step = round(SITE_WIDTH_UM / layout.dbu)
    for instance in layout.top_cell().each_inst():
        if instance.property(1) == instance_name:
            instance.transform(db.Trans(db.Vector(step, 0)))
            break
    else:
        print(f"{instance_name} is not in {source}")
        return False
    write_gds(layout, target)
    return True


def move_in_def(source, target, instance_name):
    units = None
    moved = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if not moved and words[:2] == ["-", instance_name] and "(" in words:
                at = words.index("(")
                words[at + 1] = str(int(words[at + 1]) + round(SITE_WIDTH_UM * units))
                line = "    " + " ".join(words) + "\n"
                moved = True
            writer.write(line)
    if not moved:
        print(f"{instance_name} is not placed on one line of {source}")
    return moved


def drop_layer(source, target, layer):
    layout = db.Layout()
    layout.read(source)
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"{layer} is not in {source}")
        return False
    layout.delete_layer(index)
    write_gds(layout, target)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--move", metavar="INSTANCE", help="moves this instance east by one site")
    parser.add_argument("--drop", metavar="LAYER/DATATYPE", help="deletes this layer")
    parser.add_argument("--gds", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    done = True
    if args.move and args.gds:
        done &= move_in_gds(*args.gds, args.move)
    if args.move and args.def_files:
        done &= move_in_def(*args.def_files, args.move)
    if args.drop and args.gds:
        done &= drop_layer(*args.gds, args.drop)
    return 0 if done else 1


if __name__ == "__main__":
    sys.exit(main())
