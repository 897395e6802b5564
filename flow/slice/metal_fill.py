# Slice metal fill

import klayout.db as db

# Metal layers and the kit's datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
NO_FILL = 23
TEXT = 25
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Fill rules of the kit, in um
SPACE = 0.42
WIDTH = 1.0
TRANS_SPACE = 1.0
PIECE = 5.0

# Density aimed at in every tile, and the tile size
# The chip's 800 um density windows take most of their area from the slices
# and the chip draws no fill over them, so every part of the slice must reach
# the window minimum of 25% on its own, with margin. The aim stays low because
# the whole chip's Metal1 to Metal5 may not pass 60%.
TARGET = 0.35
TILE = 40.0

# Keep fill this far inside the outline, clear of the chip's wires along it
EDGE = 1.0

# Order of the pieces within a tile, so that a partial fill spreads evenly
DITHER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]


def microns(layout, value):
    return int(round(value / layout.dbu))


def layer_shapes(layout, cell, number, datatypes=None):
    """Every polygon of a layer number in the cell's tree, texts left out."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == TEXT:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()


def tiles(box, size):
    for x in range(box.left, box.right, size):
        for y in range(box.bottom, box.top, size):
            yield db.Box(x, y, min(x + size, box.right), min(y + size, box.top))


def fill_layer(layout, cell, name, number, allowed):
    """Fill one metal up to the target density in each tile."""
    space = microns(layout, SPACE)
    metal = layer_shapes(layout, cell, number)
    barred = layer_shapes(layout, cell, number, [NO_FILL])

    # Cut the free area into pieces no wider than the kit allows
    # Pieces narrower than the minimum width go, and so do those that the
    # opening left too close to each other or with a narrow neck.
    free = allowed - metal.sized(space) - barred
    pitch = microns(layout, PIECE)
    box = free.bbox()
    lines = db.Region()
    for x in range(box.left // pitch * pitch, box.right + pitch, pitch):
        lines.insert(db.Box(x, box.bottom, x + space, box.top))
    for y in range(box.bottom // pitch * pitch, box.top + pitch, pitch):
        lines.insert(db.Box(box.left, y, box.right, y + space))
    pieces = free - lines
    half = microns(layout, WIDTH / 2)
    pieces = pieces.sized(-half).sized(half) & pieces
    faults = pieces.space_check(space).polygons(1) + pieces.width_check(microns(layout, WIDTH)).polygons(1)
    pieces -= pieces.interacting(faults)

    # Sort the pieces into tiles, in dither order within each
    size = microns(layout, TILE)
    origin = allowed.bbox()
    by_tile = {}
    for polygon in pieces.each():
        centre = polygon.bbox().center()
        column = (centre.x - origin.left) // pitch
        row = (centre.y - origin.bottom) // pitch
        key = ((centre.x - origin.left) // size, (centre.y - origin.bottom) // size)
        by_tile.setdefault(key, []).append((DITHER[row % 4][column % 4], row, column, polygon))

    # Keep pieces in each tile until the tile reaches the target
    fill = db.Region()
    before = []
    after = []
    for tile in tiles(origin, size):
        tile_area = tile.area()
        present = (metal & db.Region(tile)).area()
        key = ((tile.left - origin.left) // size, (tile.bottom - origin.bottom) // size)
        added = 0
        for rank, row, column, polygon in sorted(by_tile.get(key, []), key=lambda item: item[:3]):
            if present + added >= TARGET * tile_area:
                break
            fill.insert(polygon)
            added += polygon.area()
        before.append(present / tile_area)
        after.append((present + added) / tile_area)

    cell.shapes(layout.layer(number, FILLER)).insert(fill)
    total = origin.area()
    print(f"slice: fill {name} {fill.count()} pieces, density {100 * metal.area() / total:.1f}% to "
          f"{100 * (metal.area() + fill.area()) / total:.1f}%, tiles of {TILE:.0f} um from "
          f"{100 * min(before):.1f}-{100 * max(before):.1f}% to {100 * min(after):.1f}-{100 * max(after):.1f}%")
    return min(after)


def fill(layout, cell):
    """Add metal fill to the slice's top cell and return the lowest tile density of each metal."""
    outline = cell.bbox()
    allowed = db.Region(outline.enlarged(-microns(layout, EDGE), -microns(layout, EDGE)))
    for spec, distance in [(TRANS, TRANS_SPACE), (NO_METAL_FILL, 0.0)]:
        index = layout.find_layer(*spec)
        if index is not None:
            allowed -= db.Region(cell.begin_shapes_rec(index)).sized(microns(layout, distance))
    lowest = {}
    for name, number in METALS.items():
        lowest[name] = fill_layer(layout, cell, name, number, allowed)
    return lowest
