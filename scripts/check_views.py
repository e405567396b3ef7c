import argparse
import fnmatch
import re
import sys

SIDES = ("north", "south", "east", "west")


# LEF READER
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    use = "SIGNAL"
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
            macro["pins"][pin] = {"use": use, "rects": []}
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin:
                macro["pins"][pin]["rects"].append((layer, rect))
    return macro


def edges_of(rect, width, height):
    x1, y1, x2, y2 = rect
    found = []
    if abs(y2 - height) < 1e-3:
        found.append("north")
    if abs(y1) < 1e-3:
        found.append("south")
    if abs(x2 - width) < 1e-3:
        found.append("east")
    if abs(x1) < 1e-3:
        found.append("west")
    return found


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


# PIN SIDES AND LAYERS
def check_lef(arguments):
    macro = read_lef(arguments.lef)
    if macro["size"] is None:
        print(f"FAIL {arguments.lef} has no SIZE")
        print("PINS FAIL")
        return 1
    width, height = macro["size"]
    rules = [(side, patterns.split()) for side, patterns in arguments.side]
    top = layer_number(arguments.top_layer)
    failures = []
    counts = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = next((side for side, patterns in rules if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
        if wanted is None:
            failures.append(f"{name} matches no side")
            continue
        if not pin["rects"]:
            failures.append(f"{name} has no shape")
            continue
        sides = set()
        for layer, rect in pin["rects"]:
            sides.update(edges_of(rect, width, height))
            number = layer_number(layer)
            if number is None or number > top:
                failures.append(f"{name} is on {layer}, above {arguments.top_layer}")
        if wanted not in sides:
            where = " and ".join(sorted(sides)) if sides else "no"
            failures.append(f"{name} is on the {where} edge, expected {wanted}")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        key = (wanted, " ".join(layers))
        counts[key] = counts.get(key, 0) + 1

    # The top routing layer must be closed over the inside of the block.
    blocked = macro["obstructions"].get(arguments.top_layer, [])
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in blocked)
    share = area / (width * height) * 100.0
    if not blocked:
        failures.append(f"no obstruction on {arguments.top_layer}")

    print(f"PINS {arguments.lef}: {width} x {height} um, {sum(counts.values())} signal pins")
    for (side, layers), count in sorted(counts.items()):
        print(f"PINS {side:>5} {layers:<8} {count:>5}")
    print(f"PINS obstruction on {arguments.top_layer}: {len(blocked)} shapes, {share:.1f}% of the outline")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"PINS FAIL ({len(failures)})" if failures else "PINS PASS")
    return 1 if failures else 0


# PLANTED FAULT
# The pin keeps its layer and its place along the edge, and moves to another edge.
def move_pin(arguments):
    text = open(arguments.lef).read()
    macro = read_lef(arguments.lef)
    width, height = macro["size"]
    block = re.search(r"(\n\s*PIN " + re.escape(arguments.pin) + r"\n)(.*?)(\n\s*END " + re.escape(arguments.pin) + r"\n)", text, re.S)
    if block is None:
        sys.exit(f"no pin {arguments.pin} in {arguments.lef}")

    def moved(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(1).split())
        across = max(x2 - x1, y2 - y1)
        along = min(x2 - x1, y2 - y1)
        if arguments.side == "south":
            x1, y1, x2, y2 = x1, 0.0, x1 + along, across
        elif arguments.side == "north":
            x1, y1, x2, y2 = x1, height - across, x1 + along, height
        elif arguments.side == "west":
            x1, y1, x2, y2 = 0.0, y1, across, y1 + along
        else:
            x1, y1, x2, y2 = width - across, y1, width, y1 + along
        return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"

    body = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, block.group(2))
    open(arguments.copy, "w").write(text[:block.start(2)] + body + text[block.end(2):])
    print(f"{arguments.pin} moved to the {arguments.side} edge in {arguments.copy}")
    return 0


# MERGED GDS
def check_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top}")
        print("GDS FAIL")
        return 1
    for name, copies in arguments.block:
        block = layout.cell(name)
        if block is None:
            failures.append(f"no cell {name}")
            continue
        layers = [layer for layer in layout.layer_indexes() if not block.shapes(layer).is_empty()]
        count = sum(block.shapes(layer).size() for layer in layers)
        children = sum(1 for _ in block.each_inst())
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        box = block.dbbox()
        print(f"GDS {name}: {box.width():.3f} x {box.height():.3f} um, {count} shapes of its own on {len(layers)} "
              f"layers, {children} instances inside, {placed} placed in {arguments.top}")
        if count == 0 or children == 0:
            failures.append(f"{name} is empty in {arguments.gds}")
        if placed != int(copies):
            failures.append(f"{arguments.top} places {placed} copies of {name}, expected {copies}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        print(f"GDS empty cells: {', '.join(empty)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"GDS FAIL ({len(failures)})" if failures else "GDS PASS")
    return 1 if failures else 0


# A block left out of the merge keeps its name and loses its contents.
def empty_cell(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    block = layout.cell(arguments.cell)
    if block is None:
        sys.exit(f"no cell {arguments.cell} in {arguments.gds}")
    block.clear()
    layout.write(arguments.copy)
    print(f"{arguments.cell} emptied in {arguments.copy}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--side", nargs=2, action="append", required=True, metavar=("SIDE", "PATTERNS"))
    lef.add_argument("--top-layer", required=True)
    move = commands.add_parser("move-pin")
    move.add_argument("lef")
    move.add_argument("copy")
    move.add_argument("pin")
    move.add_argument("side", choices=SIDES)
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "COPIES"))
    empty = commands.add_parser("empty-cell")
    empty.add_argument("gds")
    empty.add_argument("copy")
    empty.add_argument("cell")
    arguments = parser.parse_args()
    if arguments.command == "lef":
        for side, _ in arguments.side:
            if side not in SIDES:
                parser.error(f"unknown side {side}")
        return check_lef(arguments)
    if arguments.command == "move-pin":
        return move_pin(arguments)
    if arguments.command == "empty-cell":
        return empty_cell(arguments)
    return check_gds(arguments)


if __name__ == "__main__":
    sys.exit(main())
