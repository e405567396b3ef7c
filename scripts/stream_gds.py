import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


# ARGUMENTS
parser = argparse.ArgumentParser(description="Write a level's GDS from its DEF and merge the GDS of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", action="extend", required=True, help="tech LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", action="extend", default=[], help="GDS libraries, merged in order")
parser.add_argument("--empty", nargs="+", action="extend", default=[], help="macros without layout, kept as empty cells")
parser.add_argument("--layer-map", required=True, help="KLayout technology (.lyt) or layer map file")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
# The reader looks for LEF files from the DEF's folder, so every path is made absolute.
args.lef = [os.path.abspath(path) for path in args.lef]
for path in args.lef + [args.def_file] + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: error: {path} is missing")
errors = []

# LAYER MAP AND GRID
if args.layer_map.endswith(".lyt"):
    technology = db.Technology()
    technology.load(args.layer_map)
    technology_options = technology.load_layout_options
    layer_map = technology_options.lefdef_config.layer_map.dup()
else:
    with open(args.layer_map) as map_file:
        layer_map = db.LayerMap.from_string(map_file.read())

# Cells are copied without scaling, so the result takes the grid of the GDS libraries.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append((path, library))
dbu = libraries[0][1].dbu if libraries else 0.001
for path, library in libraries:
    if library.dbu != dbu:
        sys.exit(f"stream_gds: error: {path} has dbu {library.dbu}, expected {dbu}")


def reader_options(lef_files):
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.create_other_layers = True
    config.dbu = dbu
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.net_property_name = 1
    config.instance_property_name = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def unmapped_layers(layout, source):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 and any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            errors.append(f"{source}: layer {info.name} is not in the layer map")


# DEF
# The reader draws each macro from its LEF, so that placements of a rotated or mirrored macro take its size,
# and the drawn shapes are then cleared.
options = reader_options(args.lef)
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
macro_names = set()
for path in args.lef[1:]:
    with open(path) as lef_file:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", lef_file.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()
if args.top not in [cell.name for cell in layout.top_cells()]:
    sys.exit(f"stream_gds: error: {args.def_file} does not define the design {args.top}")
unmapped_layers(layout, args.def_file)


# GDS MERGE
def signature(cell, name_of):
    source = cell.layout()
    shapes = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        # DEF vias are read as polygons and come back from GDS as boxes, so shapes compare as polygons.
        for shape in cell.shapes(index).each():
            geometry = shape.polygon if shape.is_box() or shape.is_polygon() else shape
            shapes.append(f"{info.layer}/{info.datatype} {geometry}")
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        child = name_of(array.cell_index)
        array.cell_index = 0
        instances.append(f"{child} {array}")
    return sorted(shapes), sorted(instances)


def copy_cell(source_cell, target_cell, target_of):
    source = source_cell.layout()
    for index in source.layer_indexes():
        if not source_cell.shapes(index).is_empty():
            target_cell.shapes(layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_of[array.cell_index]
        target_cell.insert(array, instance.prop_id)


for path, library in libraries:
    tops = library.top_cells()
    tag = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]

    # Only cells that fill a placeholder, and the cells below them, are taken.
    wanted = set()
    for cell in library.each_cell():
        placeholder = layout.cell(cell.name)
        if placeholder is not None and placeholder.is_empty() and cell.cell_index() not in wanted:
            wanted.add(cell.cell_index())
            wanted.update(cell.called_cells())

    target_of = {}
    filled = []
    merged = []
    added = []
    renamed = []
    for index in library.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = library.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and existing.is_empty() and not cell.is_empty():
            existing.ghost_cell = False
            copy_cell(cell, existing, target_of)
            target_of[index] = existing.cell_index()
            filled.append(cell.name)
            continue
        if existing is not None:
            here = signature(existing, lambda child: layout.cell(child).name)
            there = signature(cell, lambda child: layout.cell(target_of[child]).name)
            if here == there:
                target_of[index] = existing.cell_index()
                merged.append(cell.name)
                continue
            name = f"{cell.name}_{tag}"
            suffix = 1
            while layout.cell(name) is not None:
                name = f"{cell.name}_{tag}_{suffix}"
                suffix += 1
            renamed.append(f"{cell.name} -> {name}")
        else:
            name = cell.name
        created = layout.create_cell(name)
        copy_cell(cell, created, target_of)
        target_of[index] = created.cell_index()
        added.append(name)

    # A library cell named like a cell that already has layout cannot be renamed, because the design refers to it by name.
    for cell in tops:
        existing = layout.cell(cell.name)
        if cell.cell_index() in wanted or existing is None:
            continue
        here = signature(existing, lambda child: layout.cell(child).name)
        there = signature(cell, lambda child: library.cell(child).name)
        if here == there:
            merged.append(cell.name)
        else:
            errors.append(f"{path}: cell {cell.name} differs from the {cell.name} already merged")

    print(f"stream_gds: {os.path.basename(path)}: {len(filled)} cells filled, {len(merged)} merged, {len(added)} added, {len(renamed)} renamed")
    for line in renamed:
        print(f"stream_gds:   renamed {line}")

# CHECK AND WRITE
for cell in layout.top_cells():
    if cell.name != args.top:
        cell.prune_cell()
for cell in layout.each_cell():
    if cell.is_empty() and any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        cell.ghost_cell = False
        print(f"stream_gds: {cell.name} kept empty")
    elif cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
print(f"stream_gds: {layout.cells()} cells under {args.top}")
for line in errors:
    print(f"stream_gds: error: {line}")
if errors:
    sys.exit(1)
layout.write(args.out)
print(f"stream_gds: wrote {args.out}")
