# ============================================================================
# base_layers.py
# Base-layer XOR and placement compare of two revisions
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A spare-cell ECO lands V1 on the cells' M1 pins, and each via the router
# draws there carries an M1 pad that can reach past the pin. M1 may therefore
# change, and every layer below it must not.
CHANGEABLE = re.compile(r"^(M|V)[1-9][0-9]*$")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
DEF_MAP = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
SHOWN_DIFFERENCES = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def kit_layers(tech_file):
    """Every layer that the kit's layer map names, as {(layer, datatype): name}."""
    layers = {}
    try:
        tech = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {tech_file} unreadable: {error}")

    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{tech_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(tech_file), properties_name)
    try:
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {properties_file} unreadable: {error}")
    for entry in properties.iter():
        source = (entry.findtext("source") or "").strip()
        match = SOURCE.match(source)
        if entry.tag not in ("properties", "group-members") or not match:
            continue
        description = " ".join((entry.findtext("name") or "").split())
        words = description.split()
        if len(words) >= 4 and words[1] == "/":
            description = " ".join(words[3:])
        layers[(int(match.group(1)), int(match.group(2)))] = description

    # Layers written from the DEF, such as the die area
    for text in tech.iter("layer-map"):
        for name, layer, datatype in DEF_MAP.findall(text.text or ""):
            if not layers.get((int(layer), int(datatype))):
                layers[(int(layer), int(datatype))] = name.strip()
    if not layers:
        raise CheckError(f"no layers read from {tech_file}")
    return layers


def is_changeable(name):
    words = name.split()
    return bool(words) and bool(CHANGEABLE.match(words[0].split(".")[0]))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def file_state(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def read_layout(path):
    before = file_state(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"unreadable GDS {path}: {error}")
    if file_state(path) != before:
        raise CheckError(f"{path} changed while it was read")
    return layout


def read_gds(path):
    layout = read_layout(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout


def drawn_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if not layout.top_cell().bbox_per_layer(index).empty()}


def kit_cell_layers(paths):
    found = set()
    for path in paths:
        layout = read_layout(path)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def texts(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = []
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def read_components(path):
    """Placed instances of a DEF as {name: (master, x, y, orientation)}."""
    before = file_state(path)
    components = {}
    die = None
    inside = False
    statement = []
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not inside:
                    if words[:1] == ["DIEAREA"]:
                        die = " ".join(words)
                    elif words[:1] == ["COMPONENTS"]:
                        inside = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += words
                if statement and statement[-1] == ";":
                    name, entry = parse_component(statement, path)
                    components[name] = entry
                    statement = []
            else:
                raise CheckError(f"{path}: no complete COMPONENTS section")
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"unreadable DEF {path}: {error}")
    if file_state(path) != before:
        raise CheckError(f"{path} changed while it was read")
    return die, components


def parse_component(words, path):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{path}: unparsed component '{' '.join(words)}'")
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            if words[at + 1] != "(" or words[at + 4] != ")":
                break
            return name, (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
    if "UNPLACED" in words:
        return name, (master, None, None, None)
    raise CheckError(f"{path}: unparsed component '{' '.join(words)}'")


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
def compare_layers(reference, revised, layer_names, required, threads, report):
    failures = 0
    reference_drawn = drawn_layers(reference)
    revised_drawn = drawn_layers(revised)

    unknown = sorted((set(reference_drawn) | set(revised_drawn)) - set(layer_names))
    for layer in unknown:
        report(f"{'?':<22} {layer[0]:>4}/{layer[1]:<4} {'':>10} {'':>10} {'':>8}  FAIL not in the layer map")
        failures += 1

    store = db.DeepShapeStore()
    store.threads = threads
    listed = sorted(layer for layer in layer_names if not is_changeable(layer_names[layer]))
    compared = 0
    report(f"{'layer':<22} {'GDS':>9} {'reference':>10} {'revised':>10} {'XOR':>8}  result")
    for layer in listed:
        name = layer_names[layer]
        in_reference = layer in reference_drawn
        in_revised = layer in revised_drawn
        label = f"{name[:22]:<22} {layer[0]:>4}/{layer[1]:<4}"
        if not in_reference and not in_revised:
            if layer in required:
                report(f"{label} {'-':>10} {'-':>10} {'':>8}  FAIL missing from both, drawn by the kit's cells")
                failures += 1
            else:
                report(f"{label} {'-':>10} {'-':>10} {'':>8}  not drawn")
            continue
        if not (in_reference and in_revised):
            side = "revised" if in_reference else "reference"
            report(f"{label} {'':>10} {'':>10} {'':>8}  FAIL missing from the {side} layout")
            failures += 1
            continue

        compared += 1
        regions = [db.Region(layout.top_cell().begin_shapes_rec(drawn[layer]), store)
                   for layout, drawn in ((reference, reference_drawn), (revised, revised_drawn))]
        difference = regions[0] ^ regions[1]
        counts = [region.count() for region in regions]
        same_texts = texts(reference, reference_drawn[layer]) == texts(revised, revised_drawn[layer])
        if difference.is_empty() and same_texts:
            report(f"{label} {counts[0]:>10} {counts[1]:>10} {0:>8}  pass")
            continue
        failures += 1
        note = "" if same_texts else " texts differ"
        report(f"{label} {counts[0]:>10} {counts[1]:>10} {difference.count():>8}  FAIL{note}")
        dbu = reference.dbu
        for number, polygon in enumerate(difference.each()):
            if number == SHOWN_DIFFERENCES:
                report(f"{'':<32} ...")
                break
            box = polygon.bbox()
            report(f"{'':<32} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                   f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    report(f"layers below M1: {len(listed)} in the map, {compared} drawn and compared, {failures} failed")
    return failures


def compare_components(reference_def, revised_def, report):
    reference_die, reference = read_components(reference_def)
    revised_die, revised = read_components(revised_def)
    differences = []
    if reference_die != revised_die:
        differences.append(f"die area {reference_die} against {revised_die}")
    for name in sorted(set(reference) | set(revised)):
        before = reference.get(name)
        after = revised.get(name)
        if before == after:
            continue
        if before is None:
            differences.append(f"{name} added as {after[0]}")
        elif after is None:
            differences.append(f"{name} ({before[0]}) removed")
        else:
            differences.append(f"{name} {before[0]} ({before[1]} {before[2]}) {before[3]} "
                               f"became {after[0]} ({after[1]} {after[2]}) {after[3]}")
    result = "pass" if not differences else f"FAIL {len(differences)} differences"
    report(f"placed instances {len(reference)} reference, {len(revised)} revised: {result}")
    for line in differences[:SHOWN_DIFFERENCES]:
        report(f"  {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        report("  ...")
    return len(differences)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True, help="GDS of the earlier revision")
    parser.add_argument("--revised", required=True, help="GDS of the later revision")
    parser.add_argument("--reference-def")
    parser.add_argument("--revised-def")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's standard cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def report(line):
        print(line)
        lines.append(line)

    failures = 0
    try:
        layer_names = kit_layers(args.tech)
        required = kit_cell_layers(args.cells)
        reference = read_gds(args.reference)
        revised = read_gds(args.revised)
        if reference.dbu != revised.dbu:
            raise CheckError(f"database units differ: {reference.dbu} against {revised.dbu}")
        if reference.top_cell().name != revised.top_cell().name:
            raise CheckError(f"top cells differ: {reference.top_cell().name} against {revised.top_cell().name}")

        report(f"reference {args.reference}")
        report(f"revised   {args.revised}")
        failures += compare_layers(reference, revised, layer_names, required & set(layer_names), args.threads, report)

        if args.reference_def or args.revised_def:
            if not (args.reference_def and args.revised_def):
                raise CheckError("both DEFs or neither must be given")
            failures += compare_components(args.reference_def, args.revised_def, report)
    except CheckError as error:
        report(f"error: {error}")
        failures += 1

    verdict = "PASS" if failures == 0 else "FAIL"
    report(f"BASE LAYERS {verdict} {args.level}")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
