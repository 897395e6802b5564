# Chip Activ and GatPoly fill

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
FRONT_END = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Fill squares and keep-out, in microns, as the kit's own Activ fill draws them
SQUARE = 3.4
PITCH = 5.0
KEEP_OUT = 1.1

# GatPoly strip across each square, 0.4 um past its sides and 0.8 um from the next strip
STRIP_LENGTH = 4.2
STRIP_WIDTH = 2.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill: read {input}, top cell {top.name}")


def microns(value):
    return int(round(value / dbu))


# Keep out every instance that draws front-end layers, with its outline as the keep-out
# The cells' own shapes are not read. Their outlines are far fewer and keep the
# fill clear of every well and diffusion inside them.
front_end = [layout.find_layer(*spec) for spec in FRONT_END]
front_end = [index for index in front_end if index is not None]
drawn = {}
keep_out = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sealring"):
        continue
    if cell.cell_index() not in drawn:
        drawn[cell.cell_index()] = any(not cell.bbox(index).empty() for index in front_end)
    if drawn[cell.cell_index()]:
        keep_out.insert(instance.bbox())
for index in front_end:
    keep_out.insert(pya.Region(top.shapes(index)))
keep_out.size(int(round(KEEP_OUT / dbu)))
print(f"fill: {keep_out.count()} keep-out shapes")

# Fill inside the seal ring only
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.holes().size(-int(round(KEEP_OUT / dbu)))
if inside.is_empty():
    raise RuntimeError("fill: no seal ring in the layout")
free = inside - keep_out
print(f"fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Draw one square with its strip in the fill cell
fill_cell = layout.create_cell("FRONT_END_FILL_CELL")
margin = (PITCH - SQUARE) / 2
fill_cell.shapes(layout.layer(*ACTIV_FILL)).insert(
    pya.Box(microns(margin), microns(margin), microns(margin + SQUARE), microns(margin + SQUARE)))
strip_x = (PITCH - STRIP_LENGTH) / 2
strip_y = (PITCH - STRIP_WIDTH) / 2
fill_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(
    pya.Box(microns(strip_x), microns(strip_y), microns(strip_x + STRIP_LENGTH), microns(strip_y + STRIP_WIDTH)))

# Place the fill cell on a fixed grid
pitch = microns(PITCH)
top.fill_region(free, fill_cell.cell_index(), pya.Box(0, 0, pitch, pitch), None)
count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
print(f"fill: {count} Activ squares, {count * SQUARE * SQUARE / 1e6:.3f} mm2")
print(f"fill: {count} GatPoly strips, {count * STRIP_LENGTH * STRIP_WIDTH / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: wrote {output}")
