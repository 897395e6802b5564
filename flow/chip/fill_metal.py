# Chip dense metal fill

import time
import pya

METALS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILLER = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Fill rules of the kit, in microns
SPACE = 0.42
WIDTH = 1.0
TRANS_SPACE = 1.0
PIECE = 5.0

# Instances taller than this are the slices, memories and pads, which get no fill
MACRO_HEIGHT = 20.0
CLOSING = 10.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill: read {input}, top cell {top.name}")


def microns(value):
    return int(round(value / dbu))


def area(region):
    return region.area() * dbu * dbu / 1e6


def shapes_near(layers, region):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layers, region, False))


# Keep out the outline of every macro, pad and slice
keep_out = pya.Region()
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.upper().startswith("VIA") or name.endswith("FILL_CELL"):
        continue
    if instance.bbox().height() > microns(MACRO_HEIGHT):
        keep_out.insert(instance.bbox())
        macros += instance.size()
print(f"fill: {macros} macro, pad and slice outlines kept out")

# Fill inside the pad ring only
# The band between the pads and the seal ring already holds the kit's fill
# next to the pads' own metal, and more fill there would bring the windows
# at the die's edge near their upper limit. The ring leaves gaps of about
# 12 um beside its corner cells, which a closing of the outlines bridges.
core = keep_out.sized(microns(CLOSING)).holes().sized(microns(CLOSING))
if core.is_empty():
    raise RuntimeError("fill: no closed pad ring in the layout")
allowed = core - keep_out
search = allowed.sized(microns(1.0))
print(f"fill: {area(allowed):.3f} mm2 outside the macros of {area(core):.3f} mm2 inside the pad ring")

# Keep clear of the layers that bar metal fill everywhere
barred = pya.Region()
for spec, distance in [(TRANS, TRANS_SPACE), (NO_METAL_FILL, 0.0)]:
    index = layout.find_layer(*spec)
    if index is not None:
        barred += shapes_near([index], search).sized(microns(distance))
allowed -= barred

# Cut lines that split the fill into pieces no wider than the kit allows
box = allowed.bbox()
pitch = microns(PIECE)
space = microns(SPACE)
lines = pya.Region()
for x in range(box.left // pitch * pitch, box.right + pitch, pitch):
    lines.insert(pya.Box(x, box.bottom, x + space, box.top))
for y in range(box.bottom // pitch * pitch, box.top + pitch, pitch):
    lines.insert(pya.Box(box.left, y, box.right, y + space))

# Fill each metal in turn
for metal, number in METALS.items():
    start = time.time()

    # Read every shape of the layer near the fill area, earlier fill included
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    obstacles = shapes_near(indexes, search)

    # Take the free area, cut it into pieces and drop what is narrower than the minimum width
    free = allowed - obstacles.sized(space)
    pieces = free - lines
    half = microns(WIDTH / 2)
    fill = pieces.sized(-half).sized(half) & pieces

    # Drop the pieces that the opening left too close to each other or too narrow
    # A neck that the opening removes can leave two parts of one piece closer than the spacing.
    close = fill.space_check(space).polygons(1)
    narrow = fill.width_check(microns(WIDTH)).polygons(1)
    fill -= fill.interacting(close + narrow)

    fill_layer = layout.layer(number, FILLER)
    top.shapes(fill_layer).insert(fill)
    print(f"fill: Metal{metal} {fill.count()} pieces, {area(fill):.3f} mm2 in {area(free):.3f} mm2 free, {time.time() - start:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: wrote {output}")
