"""GDS merge of a routed block, run as: klayout -zz -r flow/gds.py -rd def=D -rd gds=G -rd ..."""

import fnmatch
import sys

import klayout.db as db

# Read the settings
# They come as KLayout's -rd variables: def, gds, tech (the platform's .lyt),
# lefs and cell_gds (lists split at spaces), allow_empty (cell name patterns
# that may have no layout) and pin_layers (routing layers whose pin shapes are
# also drawn as metal).
settings = {name: globals().get(name, "") for name in
            ("def", "gds", "tech", "lefs", "cell_gds", "allow_empty", "pin_layers")}


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def", "gds", "tech", "lefs", "cell_gds"):
    if not settings[name]:
        fail(f"{name} is not given")

# Read the DEF with the platform's layer map
# The LEF files are given with full paths, because the technology's own paths
# count from the DEF's folder and a missing LEF drops the vias with a warning only.
technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
print(f"gds: read {settings['def']}, top cell {top.name}")

# Replace each cell's abstract with its layout
# The DEF's own vias come as cells named VIA_*, drawn from their definitions.
# Each GDS file is read on its own, because a hardened block's file holds its
# own copies of the kit's cells.
libraries = []
for path in settings["cell_gds"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {path}")


def find_layout(name):
    for library in libraries:
        cell = library.cell(name)
        if cell is not None:
            return cell
    return None


def copy_shapes(target, source):
    for index in source.layout().layer_indexes():
        info = source.layout().get_info(index)
        target.shapes(layout.layer(info)).insert(source.shapes(index))


def copy_block(target, source):
    """Copy a hardened block's hierarchy, keeping one cell of each name."""
    children = {}
    for index in source.each_child_cell():
        child = source.layout().cell(index)
        mapped = layout.cell(child.name)
        if mapped is None:
            mapped = layout.create_cell(child.name)
            copy_block(mapped, child)
        children[index] = mapped.cell_index()
    target.clear()
    copy_shapes(target, source)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = children[instance.cell_index]
        target.insert(array)


allowed = settings["allow_empty"].split()
missing = []
blocks = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = find_layout(cell.name)
    if source is None:
        if not cell.name.startswith("VIA_") and not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
            missing.append(cell.name)
        continue
    if source.child_cells():
        blocks.append((cell, source))
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Copy the hardened blocks last
# A block's cells of the same name as the design's own are the same cells.
for cell, source in blocks:
    copy_block(cell, source)
    print(f"gds: {cell.name} copied with {source.child_instances()} instances")

# Draw the pins as metal
# The DEF reader puts a pin only on its layer's pin datatype. A wire of the
# level above must end on drawn metal, so each pin shape is copied to the
# drawing datatype of its layer, as the layer map gives both.
layer_map = options.lefdef_config.layer_map
copied = 0
for name in settings["pin_layers"].split():
    pin_info = layer_map.mapping(layer_map.logical(db.LayerInfo(name + ".PIN")))
    metal_info = layer_map.mapping(layer_map.logical(db.LayerInfo(name)))
    pins = layout.find_layer(pin_info)
    if pins is None:
        continue
    metal = layout.layer(metal_info)
    for shape in top.shapes(pins).each():
        if not shape.is_text():
            top.shapes(metal).insert(shape)
            copied += 1
    print(f"gds: {name} pins {pin_info} drawn on {metal_info}")
print(f"gds: {copied} pin shapes drawn as metal")

# Write without timestamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(settings["gds"], save)
print(f"gds: wrote {settings['gds']}")
