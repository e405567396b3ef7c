import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
                0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x00ff7f, 0xffd700]
OTHER_COLOUR = 0xc8c8c8
MACRO_COLOUR = 0x5a5a5a
BLOCK_COLOUR = 0x202020
PIN_COLOUR = 0x000000
TEXT_COLOUR = 0x000000
CONGESTION_BINS = [(1, 0xffe14d, "1-4"), (5, 0xff9a1f, "5-14"), (15, 0xe8351a, "15-39"), (40, 0x7a0000, "40+")]

OTHER_LAYER = 1
MACRO_LAYER = 2
BLOCK_LAYER = 3
DIE_LAYER = 4
PIN_LAYER = 5
TEXT_LAYER = 6
CELL_LAYER = 7
UNIT_LAYER = 100
CONGESTION_LAYER = 200


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = [0.0, 0.0, "CORE"]
                elif macro and words[0] == "CLASS":
                    sizes[macro][2] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro][0] = float(words[1])
                    sizes[macro][1] = float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_statements(path, sections):
    # Yields (section, tokens) for every statement of the wanted sections and stops after the last one,
    # so that the NETS and SPECIALNETS of a routed DEF are never read.
    remaining = set(sections)
    section = None
    tokens = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in remaining:
                    section = words[0]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                remaining.discard(section)
                section = None
                if not remaining:
                    return
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens
                tokens = []


def points(tokens):
    values = []
    for index, token in enumerate(tokens):
        if token == "(":
            values.append((int(tokens[index + 1]), int(tokens[index + 2])))
    return values


def read_def(path, sections=("COMPONENTS", "PINS")):
    design = {"name": None, "dbu": 1000, "die": None, "components": [], "pins": []}
    for section, tokens in def_statements(path, sections):
        if section == "DESIGN":
            design["name"] = tokens[1]
        elif section == "UNITS":
            design["dbu"] = int(tokens[3])
        elif section == "DIEAREA":
            corners = points(tokens)
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif section == "COMPONENTS":
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    x, y = int(tokens[at + 2]), int(tokens[at + 3])
                    orient = tokens[at + 5]
                    name = tokens[1].replace("\\", "")
                    design["components"].append((name, tokens[2], x, y, orient))
                    break
        elif section == "PINS":
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    design["pins"].append((tokens[1], int(tokens[at + 2]), int(tokens[at + 3])))
                    break
    return design


def unit_of(name, patterns):
    for part in name.split(".")[:-1]:
        part = re.sub(r"\[\d+\]$", "", part)
        for index, pattern in enumerate(patterns):
            if fnmatch.fnmatchcase(part, pattern):
                return index
    return None


def add_text(cell, layer, text, x, y, centred=False):
    label = db.Text(text, db.Trans(db.Point(x, y)))
    label.valign = db.VAlign.VAlignCenter
    if centred:
        label.halign = db.HAlign.HAlignCenter
    cell.shapes(layer).insert(label)


def read_congestion(path, dbu):
    # Each entry of the report is one gcell short of tracks in one direction. Both directions of a gcell
    # are added, so the map shows how many wires the gcell holds beyond its capacity.
    overflow = {}
    entry = {}
    violations = 0
    boxes = 0
    number = r"(-?[\d.]+)"
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                violations += 1
            elif line.startswith("comment:"):
                usage = int(re.search(r"usage:(\d+)", line).group(1))
                capacity = int(re.search(r"capacity:(\d+)", line).group(1))
                entry["overflow"] = usage - capacity
            elif line.startswith("bbox"):
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in re.findall(number, line)[:4])
                key = (x1, y1, x2, y2)
                overflow[key] = overflow.get(key, 0) + entry["overflow"]
                entry = {}
                boxes += 1
    if boxes != violations:
        raise SystemExit(f"picture_layout: {path} has {violations} entries but {boxes} gcell boxes")
    return overflow


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-def", nargs="*", default=[],
                        help="DEF of a hardened block whose die sets the outline of its instances")
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--tile", type=int, default=7, help="gcells per side of a congestion tile")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DESIGN AND MACROS
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    partitions = set()
    for block_def in args.block_def:
        block = read_def(block_def, sections=())
        x1, y1, x2, y2 = block["die"]
        sizes[block["name"]] = [(x2 - x1) / block["dbu"], (y2 - y1) / block["dbu"], "BLOCK"]
        partitions.add(block["name"])

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(design["name"])
    layers = {}

    def layer(number):
        if number not in layers:
            layers[number] = layout.layer(number, 0)
        return layers[number]

    die = db.Box(*design["die"])
    top.shapes(layer(DIE_LAYER)).insert(die)
    unit_counts = [0] * len(args.units)
    labels = []
    for name, macro, x, y, orient in design["components"]:
        if macro not in sizes:
            raise SystemExit(f"picture_layout: no LEF size for {macro} ({name})")
        width, height, macro_class = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if macro in partitions:
            top.shapes(layer(BLOCK_LAYER)).insert(box)
            labels.append((name, box.center()))
            continue
        if macro_class != "CORE":
            top.shapes(layer(MACRO_LAYER)).insert(box)
            continue
        if args.congestion:
            top.shapes(layer(CELL_LAYER)).insert(box)
            continue
        unit = unit_of(name, args.units)
        if unit is None:
            top.shapes(layer(OTHER_LAYER)).insert(box)
            continue
        unit_counts[unit] += 1
        top.shapes(layer(UNIT_LAYER + unit)).insert(box)
    missing = [pattern for index, pattern in enumerate(args.units) if unit_counts[index] == 0]
    if missing:
        raise SystemExit(f"picture_layout: no instance matches {' '.join(missing)}")

    # PINS
    # A pin is a fraction of a pixel wide, so each one is drawn as a square of about three pixels.
    scale = die.width() / args.width
    marker = round(1.5 * scale)
    for _, x, y in design["pins"]:
        top.shapes(layer(PIN_LAYER)).insert(db.Box(x - marker, y - marker, x + marker, y + marker))

    # CONGESTION
    # A gcell is about half a pixel wide, so the overflow of the gcells is summed over square tiles
    # of a few pixels to keep isolated hot spots visible.
    tile_counts = {}
    gcells = read_congestion(args.congestion, dbu) if args.congestion else {}
    if gcells:
        tile_size = args.tile * min(x2 - x1 for x1, _, x2, _ in gcells)
        args.title += f" ({tile_size / dbu:.1f} um tiles)"
        for (x1, y1, _, _), overflow in gcells.items():
            tile = (x1 // tile_size, y1 // tile_size)
            tile_counts[tile] = tile_counts.get(tile, 0) + overflow
    for (column, row), overflow in tile_counts.items():
        if overflow < CONGESTION_BINS[0][0]:
            continue
        bin_index = max(index for index, (low, _, _) in enumerate(CONGESTION_BINS) if overflow >= low)
        x, y = column * tile_size, row * tile_size
        top.shapes(layer(CONGESTION_LAYER + bin_index)).insert(db.Box(x, y, x + tile_size, y + tile_size))

    # LABELS AND LEGEND
    for name, centre in labels:
        add_text(top, layer(TEXT_LAYER), name, centre.x, centre.y, centred=True)
    if args.congestion:
        entries = [(CONGESTION_LAYER + index, f"{text} over") for index, (_, _, text) in enumerate(CONGESTION_BINS)]
        entries += [(CELL_LAYER, "cells"), (MACRO_LAYER, "macro")]
    else:
        entries = [(UNIT_LAYER + index, pattern.rstrip("*")) for index, pattern in enumerate(args.units)]
        entries += [(OTHER_LAYER, "other cells"), (MACRO_LAYER, "macro"), (PIN_LAYER, "pin")]
    swatch = round(9 * scale)
    row_pitch = round(16 * scale)
    column = die.width() // min(len(entries), 5)
    legend_top = die.bottom - round(10 * scale)
    for index, (number, text) in enumerate(entries):
        x = die.left + (index % 5) * column
        y = legend_top - (index // 5 + 1) * row_pitch
        top.shapes(layer(number)).insert(db.Box(x, y, x + swatch, y + swatch))
        add_text(top, layer(TEXT_LAYER), text, x + swatch + round(5 * scale), y + swatch // 2)
    rows = (len(entries) + 4) // 5
    if args.title:
        add_text(top, layer(TEXT_LAYER), args.title, die.left, die.top + round(12 * scale))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(number, fill, frame=None, width=1, solid=True):
        if number not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        # The view takes colours as ARGB, and a colour without alpha is not drawn.
        properties.fill_color = 0xff000000 | fill
        properties.frame_color = 0xff000000 | (fill if frame is None else frame)
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(BLOCK_LAYER, 0xf4f4f4, BLOCK_COLOUR, 2)
    show(OTHER_LAYER, OTHER_COLOUR)
    show(CELL_LAYER, 0xe6e6e6)
    for index in range(len(args.units)):
        show(UNIT_LAYER + index, UNIT_COLOURS[index % len(UNIT_COLOURS)])
    for index, (_, colour, _) in enumerate(CONGESTION_BINS):
        show(CONGESTION_LAYER + index, colour)
    show(MACRO_LAYER, 0xa0a0a0, MACRO_COLOUR, 1)
    show(DIE_LAYER, 0xffffff, 0x808080, 1, solid=False)
    show(PIN_LAYER, PIN_COLOUR)
    show(TEXT_LAYER, TEXT_COLOUR)
    view.max_hier()

    margin = round(6 * scale)
    target = db.Box(die.left - margin, legend_top - rows * row_pitch - margin,
                    die.right + margin, die.top + (round(24 * scale) if args.title else margin))
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)

    for index, pattern in enumerate(args.units):
        print(f"{pattern:<16} {unit_counts[index]:>7} cells")
    print(f"{'all':<16} {len(design['components']):>7} components, {len(design['pins'])} pins")
    if tile_counts:
        print(f"overflowing gcells {len(gcells)}, total overflow {sum(gcells.values())} tracks, worst gcell {max(gcells.values())}")
        print(f"tiles of {tile_size / dbu:.2f} um {len(tile_counts)}, worst tile {max(tile_counts.values())} tracks")
        for low, _, _ in CONGESTION_BINS:
            count = sum(1 for overflow in tile_counts.values() if overflow >= low)
            print(f"tiles with {low}+ tracks over {count}")


if __name__ == "__main__":
    main()
