# ------------------------------------------------------------------------------
# finish_fill.py  Seal ring and density fill of the final GDS
# ------------------------------------------------------------------------------

import sys

import pya as db

# ==============================================================================
# Arguments
# ==============================================================================

# Run as: klayout -n sg13g2 -zz -r finish_fill.py -rd gds=FILE -rd keepout=FILE
# The GDS is rewritten in place. The keep-out file holds one box a line, in
# microns, where no fill may go below TopMetal1.
gds_file = gds  # noqa: F821
keepout_file = globals().get("keepout", "")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


# ==============================================================================
# Layers and fill shapes
# ==============================================================================

# Drawn and filler layers, with the fill sizes, the space between fill shapes
# and their space to other metal, in microns. Small squares take the gaps that
# the larger shapes leave between the routes. Fill shapes stand 0.6 um apart
# (the rule asks 0.42), since at 1.0 um the window over ring_a and port C's
# region held only 24.2% of Metal2 against the 25% of M2Fil.h.
metals = {
    "Metal1":    ((8, 0),   (8, 22),   ((5.0, 2.0), (2.0, 2.0)),  0.6, 0.5),
    "Metal2":    ((10, 0),  (10, 22),  ((2.0, 5.0), (2.0, 2.0)),  0.6, 0.5),
    "Metal3":    ((30, 0),  (30, 22),  ((5.0, 2.0), (2.0, 2.0)),  0.6, 0.5),
    "Metal4":    ((50, 0),  (50, 22),  ((2.0, 5.0), (2.0, 2.0)),  0.6, 0.5),
    "Metal5":    ((67, 0),  (67, 22),  ((5.0, 2.0), (2.0, 2.0)),  0.6, 0.5),
    "TopMetal1": ((126, 0), (126, 22), ((5.0, 10.0),),            3.0, 3.0),
    "TopMetal2": ((134, 0), (134, 22), ((5.0, 10.0),),            3.0, 3.0),
}

# Activ and GatPoly fill stand only outside every cell, so their distance to
# a cell's edge covers the spacing rules to the cell's own devices and wells.
# They are laid as one tile: a GatPoly bar across each Activ square, ending
# 0.3 um beyond it on both sides, since a GatPoly fill edge that ends over
# Activ fill, or less than 0.18 um past it, breaks GFil.j. The bar is 2.4 um
# tall, since a 1.4 um bar left GatPoly at 14.0% against the 15% of GFil.g.
activ_filler   = (1, 22)
gatpoly_filler = (5, 22)
device_tile = {
    "activ":   (0.3, 0.0, 3.7, 3.4),
    "gatpoly": (0.0, 0.5, 4.0, 2.9),
}
device_pitch = (5.0, 5.0)
device_clearance = 1.5

seal_layer = layout.layer(39, 0)

# ==============================================================================
# Seal ring
# ==============================================================================

# The kit's seal ring cell spans the die. Its shapes are copied flat into the
# top cell, since nothing may wrap the design's cells.
library = db.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("finish_fill.py: the SG13_dev cell library is not loaded (klayout -n sg13g2).")
declaration = library.layout().pcell_declaration("sealring")
parameters = declaration.params_as_hash(declaration.get_parameters())
edge = float(parameters["edgeBox"].default.rstrip("u"))
width = die.width() * dbu - 2 * edge
height = die.height() * dbu - 2 * edge
# The cell's l runs along x and its w along y.
seal_cell = layout.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"})
seal = top.insert(db.CellInstArray(seal_cell, db.Trans(die.left, die.bottom)))
seal.flatten()
layout.delete_cell(seal_cell)
layout.cleanup()

inside = db.Region(top.begin_shapes_rec(seal_layer)).holes()
if inside.is_empty():
    sys.exit("finish_fill.py: the seal ring has no inner edge.")
inside = inside.sized(-um(2.0))

keepout = db.Region()
if keepout_file:
    with open(keepout_file) as lines:
        for line in lines:
            values = [float(value) for value in line.split()]
            if len(values) == 4:
                keepout.insert(db.Box(*[um(value) for value in values]))

# ==============================================================================
# Blocked areas
# ==============================================================================

# A cell blocks a layer over the box of its own shapes on that layer.
def blocked(layer_index, margin):
    region = db.Region()
    for instance in top.each_inst():
        box = instance.bbox(layer_index)
        if not box.empty():
            region.insert(box)
    region.insert(top.shapes(layer_index))
    region.merge()
    return region.sized(um(margin))


def outlines(margin):
    region = db.Region()
    for instance in top.each_inst():
        region.insert(instance.bbox())
    region.merge()
    return region.sized(um(margin))


# ==============================================================================
# Fill
# ==============================================================================

# Fill shapes are laid out in a scratch cell and copied into the top cell as
# plain boxes. Each further size takes what the sizes before it left, kept a
# fill space away from their shapes.
def fill(name, filler, area, sizes, space):
    layer = layout.layer(*filler)
    count = 0
    for fill_width, fill_height in sizes:
        pattern = layout.create_cell(f"fill_{name}")
        pattern.shapes(layer).insert(db.Box(0, 0, um(fill_width), um(fill_height)))
        host = layout.create_cell(f"fill_{name}_host")
        footprint = db.Box(0, 0, um(fill_width + space), um(fill_height + space))
        parts = db.Region()
        untouched = db.Region()
        host.fill_region(area, pattern.cell_index(), footprint, None, parts,
                         db.Vector(um(space), um(space)), untouched)
        shapes = db.Region(host.begin_shapes_rec(layer))
        shapes.merged_semantics = False
        count += shapes.count()
        top.shapes(layer).insert(shapes)
        host.delete()
        pattern.delete()
        area = parts + untouched
    return count


def density(drawn, filler):
    region = db.Region(top.begin_shapes_rec(layout.layer(*drawn)))
    region += db.Region(top.shapes(layout.layer(*filler)))
    return region.area() / die.area()


cells = outlines(device_clearance)
device_area = inside - keepout - cells
print(f"finish_fill.py: inside {inside.area() * dbu * dbu:.0f} um2, free of cells {device_area.area() * dbu * dbu:.0f} um2")

pattern = layout.create_cell("fill_device")
for name, layer in (("activ", activ_filler), ("gatpoly", gatpoly_filler)):
    pattern.shapes(layout.layer(*layer)).insert(db.Box(*[um(value) for value in device_tile[name]]))
host = layout.create_cell("fill_device_host")
host.fill_region(device_area, pattern.cell_index(), db.Box(0, 0, um(device_pitch[0]), um(device_pitch[1])),
                 None, None, db.Vector(0, 0), None)
for name, layer in (("activ", activ_filler), ("gatpoly", gatpoly_filler)):
    shapes = db.Region(host.begin_shapes_rec(layout.layer(*layer)))
    shapes.merged_semantics = False
    top.shapes(layout.layer(*layer)).insert(shapes)
    print(f"finish_fill.py: {shapes.count()} {name} fill shapes")
host.delete()
pattern.delete()

for name, (drawn, filler, sizes, space, clearance) in metals.items():
    area = inside - blocked(layout.layer(*drawn), clearance)
    if not name.startswith("Top"):
        area -= keepout
    count = fill(name.lower(), filler, area, sizes, space)
    print(f"finish_fill.py: {count} {name} fill shapes")

for name, (drawn, filler) in (("Activ", ((1, 0), activ_filler)), ("GatPoly", ((5, 0), gatpoly_filler)),
                               *((name, values[:2]) for name, values in metals.items())):
    print(f"finish_fill.py: {name} density {100 * density(drawn, filler):.1f} %")

# Without the write times that GDS records by default, a rebuild of the same
# layout gives the same file and checksum.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
