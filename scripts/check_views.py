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
# DEF orientation as a rotation in quarter turns and a mirror at the x axis ahead of it
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


def read_def_placements(path, master):
    found = {}
    units = 1000.0
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        placed = pattern.search(line)
        if placed:
            name, x, y, orientation = placed.groups()
            found[name] = (int(x) / units, int(y) / units, orientation)
    return found


# The instance's box and the image of one point off every axis of symmetry, as the DEF places the LEF outline
def expected_place(db, x, y, orientation, width, height):
    rotation, mirror = ORIENTATIONS[orientation]
    turn = db.DTrans(rotation, mirror, 0, 0)
    box = turn * db.DBox(0, 0, width, height)
    trans = db.DTrans(db.DVector(x - box.left, y - box.bottom)) * turn
    return trans * db.DBox(0, 0, width, height), trans * db.DPoint(0.25 * width, 0.125 * height)


def check_places(db, layout, top, name, arguments, failures):
    width, height = read_lef(arguments.lef)["size"]
    wanted = read_def_placements(arguments.def_file, name)
    instances = [instance for instance in top.each_inst() if instance.cell.name == name]
    if not wanted:
        failures.append(f"the DEF places no {name}")
    for index, instance in enumerate(instances):
        trans = instance.dcplx_trans
        box = trans * db.DBox(0, 0, width, height)
        point = trans * db.DPoint(0.25 * width, 0.125 * height)
        match = None
        for inst_name, (x, y, orientation) in wanted.items():
            want_box, want_point = expected_place(db, x, y, orientation, width, height)
            if box.to_s() == want_box.to_s() and point.distance(want_point) < 1e-3:
                match = inst_name
        if match is None:
            failures.append(f"copy {index} of {name} at {box} matches no placement in {arguments.def_file}")
        else:
            print(f"GDS {name}: {match} at {box} {wanted[match][2]} as the DEF places it")
            del wanted[match]
    for inst_name in wanted:
        failures.append(f"{inst_name} of the DEF has no copy of {name} in its place")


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
        if arguments.def_file:
            check_places(db, layout, top, name, arguments, failures)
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


# A mirrored copy moved by its own width, as a stream that misses the block's outline places it
def shift_block(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    for instance in top.each_inst():
        if instance.cell.name == arguments.cell and instance.dcplx_trans.is_mirror():
            instance.dcplx_trans = db.DCplxTrans(db.DVector(arguments.dx, 0)) * instance.dcplx_trans
            layout.write(arguments.copy)
            print(f"a mirrored {arguments.cell} moved by {arguments.dx} um in {arguments.copy}")
            return 0
    sys.exit(f"no mirrored {arguments.cell} in {arguments.gds}")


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
    gds.add_argument("--def", dest="def_file", help="the top's DEF, whose placements the copies must match")
    gds.add_argument("--lef", help="the block's LEF, for its outline")
    empty = commands.add_parser("empty-cell")
    empty.add_argument("gds")
    empty.add_argument("copy")
    empty.add_argument("cell")
    shift = commands.add_parser("shift-block")
    shift.add_argument("gds")
    shift.add_argument("copy")
    shift.add_argument("--top", required=True)
    shift.add_argument("cell")
    shift.add_argument("dx", type=float)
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
    if arguments.command == "shift-block":
        return shift_block(arguments)
    if arguments.def_file and not arguments.lef:
        parser.error("--def needs --lef")
    return check_gds(arguments)


if __name__ == "__main__":
    sys.exit(main())
