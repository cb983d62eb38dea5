import multiprocessing
import sys

import klayout.db as db

source, top_name, output, workers = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# TILES
# The kit's filler.py takes too long on this die for Activ and GatPoly, so
# every layer is filled here by the kit's fill rules, tile by tile on a few
# processes. Most cells sit on a grid common to the die, so that neighbouring
# tiles line up, and a cell belongs to the tile that holds its origin.
TILE = 200.0
MARGIN = 25.0
SEAL_CLEARANCE = 45.0

# FILL CELLS
# Each cell is a footprint and its shapes. A cell is placed only where its
# footprint lies wholly in the free area. Metal fill stands 0.21 um inside its
# footprint, so that two fills stand 0.42 um apart (MnFil.b), and the free
# area keeps METAL_CLEARANCE more from drawn metal, so that fill stands 0.43 um
# from it (MnFil.c, 0.42 um). No fill is longer than 4.9 um (MnFil.a2, 5 um).
# A first version kept 0.25 um from drawn metal and drew bars 5.58 um long: the
# fifth route's sign-off DRC found 222,715 MnFil.c and 216,326 MnFil.a2
# markers (runs/signoff_fifth.rst).
# TopMetal squares stand 1.5 um inside, of the 3 um.
METAL_INSET = 0.21
METAL_CLEARANCE = 0.22
TOP_METAL_SPACING = 3.0
TOP_METAL_INSET = 1.5
DEVICE_SPACING = 1.1
PAD_ACTIVE_SPACING = 11.2

CELLS = {
    # Activ 3.2 um square and a GatPoly bar 1.0 um wide beside it, apart
    "fill_active": ((5.0, 5.0), [((1, 22), (0.0, 0.0, 3.2, 3.2)), ((5, 22), (3.8, 0.0, 4.8, 5.0))]),
}
# With squares alone, the third route's core windows read 18.6 to 25.0% on
# Metal2 against 25% (runs/signoff_full.rst), since routed gaps wide enough
# for a square are rare there. Open areas take 2.5 um squares first, at 69%,
# since with 2 um squares (44%) the fifth route's windows that hold a macro,
# which counts as empty, still read 20.9 to 24.9% on Metal2 to Metal4. An open
# 800 um window stays under the 75% of MnFil.k.
#
# With every piece on the die grid, the fifth route's logic windows still read
# 22.0 to 24.1% on Metal2 and Metal3, although a third to a half of each lies
# 0.42 um clear of metal: a grid piece fits a gap between two routes only
# where the grid lines up with it, and the bars and small squares were tried
# only in free polygons that already held a square. On those two layers the
# free area left by the squares is therefore filled polygon by polygon, each
# with its own grid origin, by bars 2 um and then 1 um wide along the routing
# direction and by small squares. Metal1, Metal4 and Metal5 keep all pieces on
# the grid, so that Metal4 and Metal5, at 57 to 58% of the die, stay under
# the 60% of Mn.k.
VERTICAL = {8: False, 10: True, 30: False, 50: True, 67: False}
POLYGON_FILL_LAYERS = [10, 30]
# Metal4 takes the polygon passes too, but only in a tile where drawn metal
# and grid fill cover less than the share in LOW_TILE_LAYERS, with the SRAMs
# counted empty. The density deck counts the SRAMs' own Metal4, which is
# sparse and takes no fill, so a tile beside or over an SRAM errs towards
# more fill. Run flow_i's sign-off
# DRC read 24.853% of Metal4 in the 800 um window from (1200, 1200) um, which
# holds the subframe and Viterbi SRAMs, against the 25% of M4Fil.h
# (runs/signoff_flow_i.rst), while the die read 56.78% against the 60% of
# M4.k, so the rest of the die keeps its grid fill.
LOW_TILE_LAYERS = {50: 0.40}
MACRO_PREFIX = "RM_IHPSG13"
# A neighbouring tile's grid pieces reach up to 5.32 um into a tile (a bar's
# footprint), and a tile does not see all of them: its window cuts the free
# polygons at other places, so that a polygon that takes no square in one
# tile's window can take one in the next, and with it bars and small squares
# there. Polygon fill in a low tile therefore keeps LOW_TILE_EDGE from the
# tile's edges. Without it, sign-off found 26 M4Fil.b and 17 M4Fil.a1
# markers, all on tile edges, in run flow_i's GDS.
LOW_TILE_EDGE = 5.5


# The kit's deck wants every shape on the 5 nm grid, and the polygon passes
# put pieces wherever a free polygon starts (1,072 Metal3 filler Offgrid items
# on the sixth route). Their origins are rounded to the grid, which can move
# two neighbours 4 nm closer, so these pieces stand 0.215 um inside their
# footprint and the free area shrinks by one grid step first.
GRID_STEP = 0.005
POLYGON_INSET = 0.215


def metal_piece(layer, across, along, inset=METAL_INSET):
    width = across + 2 * inset
    height = along + 2 * inset
    if not VERTICAL[layer]:
        width, height = height, width
    return ((width, height), [((layer, 22), (inset, inset, width - inset, height - inset))])


for number, layer in enumerate([8, 10, 30, 50, 67], start=1):
    CELLS[f"fill_metal{number}"] = ((3.0, 3.0), [((layer, 22), (0.25, 0.25, 2.75, 2.75))])
    inset = POLYGON_INSET if layer in POLYGON_FILL_LAYERS else METAL_INSET
    if layer in POLYGON_FILL_LAYERS:
        CELLS[f"fill_metal{number}_wide"] = metal_piece(layer, 2.0, 4.9, inset)
    CELLS[f"fill_metal{number}_bar"] = metal_piece(layer, 1.0, 4.9, inset)
    CELLS[f"fill_metal{number}_small"] = metal_piece(layer, 1.0, 1.0, inset)
    if layer in LOW_TILE_LAYERS:
        CELLS[f"fill_metal{number}_low_wide"] = metal_piece(layer, 2.0, 4.9, POLYGON_INSET)
        CELLS[f"fill_metal{number}_low_bar"] = metal_piece(layer, 1.0, 4.9, POLYGON_INSET)
        CELLS[f"fill_metal{number}_low_small"] = metal_piece(layer, 1.0, 1.0, POLYGON_INSET)
for number, layer in enumerate([126, 134], start=1):
    CELLS[f"fill_topmetal{number}"] = ((9.0, 9.0), [((layer, 22), (1.5, 1.5, 7.5, 7.5))])

# Shapes that each fill must clear, and by how much more than its footprint
DEVICE_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (32, 21), (44, 0), (46, 21)]
# Each entry: the cells tried in order on the die grid, the cells tried in
# order per free polygon, the shapes to clear, the clearance beyond the
# cells' own inset, and the coverage under which a tile takes the polygon
# passes (None: every tile takes them).
FILLS = []
FILLS.append((["fill_active"], [], DEVICE_LAYERS, DEVICE_SPACING, None))
for number, layer in enumerate([8, 10, 30, 50, 67], start=1):
    obstacles = [(layer, 0), (layer, 2), (layer, 22), (layer, 23), (layer, 24), (160, 0)]
    if layer in POLYGON_FILL_LAYERS:
        FILLS.append(([f"fill_metal{number}"],
                      [f"fill_metal{number}_wide", f"fill_metal{number}_bar", f"fill_metal{number}_small"],
                      obstacles, METAL_CLEARANCE, None))
    elif layer in LOW_TILE_LAYERS:
        FILLS.append(([f"fill_metal{number}", f"fill_metal{number}_bar", f"fill_metal{number}_small"],
                      [f"fill_metal{number}_low_wide", f"fill_metal{number}_low_bar",
                       f"fill_metal{number}_low_small"],
                      obstacles, METAL_CLEARANCE, LOW_TILE_LAYERS[layer]))
    else:
        FILLS.append(([f"fill_metal{number}", f"fill_metal{number}_bar", f"fill_metal{number}_small"], [],
                      obstacles, METAL_CLEARANCE, None))
for number, layer in enumerate([126, 134], start=1):
    obstacles = [(layer, 0), (layer, 2), (layer, 22), (layer, 23), (layer, 24)]
    FILLS.append(([f"fill_topmetal{number}"], [], obstacles, TOP_METAL_SPACING - TOP_METAL_INSET, None))


def piece_area(pattern):
    """Metal area of one fill piece, in square micrometres."""
    return sum((right - left) * (top - bottom) for _, (left, bottom, right, top) in CELLS[pattern][1])

def read_layout():
    layout = db.Layout()
    layout.read(source)
    return layout


def layer_region(layout, cell, specs, box, depth=0):
    region = db.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = cell.begin_shapes_rec_touching(index, box)
            shapes.min_depth = depth
            region.insert(shapes)
    return region


def footprint(pattern, dbu):
    (width, height), _ = CELLS[pattern]
    return db.Box(0, 0, round(width / dbu), round(height / dbu))


def placements(cell):
    for instance in cell.each_inst():
        array = instance.cell_inst
        for a in range(max(array.na, 1)):
            for b in range(max(array.nb, 1)):
                displacement = array.trans.disp + array.a * a + array.b * b
                yield displacement.x, displacement.y


def tile_fill(tile):
    """Fill origins of one tile, as (cell name, x, y) in database units."""
    layout, top, pattern_layout, pattern_cells, boundary, macros = WORKER
    x0, y0, x1, y1 = tile
    window = db.Box(x0, y0, x1, y1).enlarged(round(MARGIN / layout.dbu))
    inside = db.Region(window) & boundary
    origins = []

    # Activ and GatPoly stay out of every cell and the bond pads' openings.
    # The top cell's own outline is the die and is left out.
    outlines = layer_region(layout, top, [(189, 4)], window, depth=1)
    pads = layer_region(layout, top, [(41, 0)], window)
    trans = layer_region(layout, top, [(26, 0)], window)

    for grid_passes, polygon_passes, specs, clearance, low_coverage in FILLS:
        free = inside - layer_region(layout, top, specs, window).sized(round(clearance / layout.dbu))
        if grid_passes[0] == "fill_active":
            free -= outlines.sized(round(DEVICE_SPACING / layout.dbu))
            free -= pads.sized(round(PAD_ACTIVE_SPACING / layout.dbu))
        else:
            free -= trans.sized(round(1.0 / layout.dbu))

        # DIE GRID
        # fill_region hands back the untouched polygons apart from the rest.
        skipped = db.Region()
        for pattern in grid_passes:
            scratch = pattern_layout.create_cell("scratch")
            remaining = db.Region()
            untouched = db.Region()
            scratch.fill_region(free, pattern_cells[pattern], footprint(pattern, layout.dbu), db.Point(0, 0),
                                remaining, db.Vector(0, 0), untouched)
            for x, y in placements(scratch):
                if x0 <= x < x1 and y0 <= y < y1:
                    origins.append((pattern, x, y))
            scratch.delete()
            free = remaining
            skipped += untouched

        # GRID PER FREE POLYGON
        # A polygon's grid origin depends on how much of it the window holds,
        # so neighbouring tiles would not agree on it. These pieces stay inside
        # their own tile, and the inset keeps two tiles' pieces 0.42 um apart.
        if not polygon_passes:
            continue
        if low_coverage is not None:
            # Coverage of the tile by drawn metal and this tile's grid fill,
            # with the SRAMs counted empty.
            tile_box = db.Box(x0, y0, x1, y1)
            drawn = layer_region(layout, top, [spec for spec in specs if spec[1] in (0, 2, 22)], tile_box)
            drawn = (drawn & db.Region(tile_box)) - macros
            filled = sum(piece_area(pattern) for pattern, x, y in origins if pattern in grid_passes)
            filled /= layout.dbu ** 2
            coverage = (drawn.area() + filled) / tile_box.area()
            if coverage >= low_coverage:
                continue
        grid = round(GRID_STEP / layout.dbu)
        polygon_box = db.Box(x0, y0, x1, y1)
        if low_coverage is not None:
            polygon_box = polygon_box.enlarged(-round(LOW_TILE_EDGE / layout.dbu))
        free = ((free + skipped) & db.Region(polygon_box)).sized(-grid)
        for pattern in polygon_passes:
            scratch = pattern_layout.create_cell("scratch")
            box = footprint(pattern, layout.dbu)
            remaining = db.Region()
            scratch.fill_region_multi(free, pattern_cells[pattern], box, db.Vector(box.width(), 0),
                                      db.Vector(0, box.height()), db.Vector(0, 0), remaining, db.Box())
            for x, y in placements(scratch):
                origins.append((pattern, grid * round(x / grid), grid * round(y / grid)))
            scratch.delete()
            free = remaining
    return origins


def make_patterns(layout):
    cells = {}
    for name, (_, shapes) in CELLS.items():
        cell = layout.create_cell(name)
        for (layer, datatype), (left, bottom, right, top) in shapes:
            index = layout.layer(layer, datatype)
            cell.shapes(index).insert(db.DBox(left, bottom, right, top))
        cells[name] = cell.cell_index()
    return cells


def start_worker():
    global WORKER
    layout = read_layout()
    top = layout.cell(top_name)
    pattern_layout = db.Layout()
    pattern_layout.dbu = layout.dbu
    pattern_cells = make_patterns(pattern_layout)
    die = top.bbox_per_layer(layout.find_layer(39, 4))
    boundary = db.Region(die.enlarged(-round(SEAL_CLEARANCE / layout.dbu)))
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())
    WORKER = (layout, top, pattern_layout, pattern_cells, boundary, macros)


if __name__ == "__main__":
    layout = read_layout()
    top = layout.cell(top_name)
    seal_boundary = layout.find_layer(39, 4)
    if seal_boundary is None:
        sys.exit("fill: no seal ring boundary (39/4) in the layout")
    die = top.bbox_per_layer(seal_boundary)
    step = round(TILE / layout.dbu)
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step)
             for y in range(die.bottom, die.top, step)]

    with multiprocessing.Pool(workers, initializer=start_worker) as pool:
        results = pool.map(tile_fill, tiles, chunksize=1)

    # FILL IN THE TOP CELL
    # Runs of cells along x become one array each.
    pattern_cells = make_patterns(layout)
    counts = {}
    rows = {}
    for origins in results:
        for pattern, x, y in origins:
            rows.setdefault((pattern, y), []).append(x)
    for (pattern, y), xs in rows.items():
        pitch = round(CELLS[pattern][0][0] / layout.dbu)
        xs.sort()
        start = previous = xs[0]
        for x in xs[1:] + [None]:
            if x is not None and x == previous + pitch:
                previous = x
                continue
            count = (previous - start) // pitch + 1
            array = db.CellInstArray(pattern_cells[pattern], db.Trans(db.Vector(start, y)),
                                     db.Vector(pitch, 0), db.Vector(0, 0), count, 1)
            top.insert(array)
            counts[pattern] = counts.get(pattern, 0) + count
            if x is not None:
                start = previous = x
    for pattern in CELLS:
        print(f"fill: {pattern} {counts.get(pattern, 0)}")
    layout.write(output)
