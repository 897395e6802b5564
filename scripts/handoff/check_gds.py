# Hand-off layout read-back

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--chip-gds", required=True)
parser.add_argument("--chip-def", required=True)
parser.add_argument("--slice-gds", required=True)
parser.add_argument("--slice-lef", required=True)
args = parser.parse_args()
failures = 0


def judge(ok, what):
    global failures
    print(f"check_gds: {'pass' if ok else 'FAIL'}  {what}")
    if not ok:
        failures += 1


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"check_gds: FAIL cannot read {path}: {error}")
        sys.exit(1)
    print(f"check_gds: read {path}, {layout.cells()} cells")
    return layout


def placements(layout, top, name):
    """Return the boxes in microns of every placement of a cell under the top cell."""
    cell = layout.cell(name)
    if cell is None:
        return []
    found = []
    walk = top.begin_instances_rec()
    walk.targets = [cell.cell_index()]
    while not walk.at_end():
        found.append((walk.trans() * walk.inst_trans() * cell.bbox()).to_dtype(layout.dbu))
        walk.next()
    return found


def shape_counts(layout, cell):
    """Count the shapes of a cell and everything under it, by layer."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


# Read the outlines
with open(args.chip_def) as stream:
    head = stream.read(1 << 20)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]
chip_box = db.DBox(*die)
with open(args.slice_lef) as stream:
    size = re.search(r"SIZE (\S+) BY (\S+) ;", stream.read())
slice_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
print(f"check_gds: chip die {chip_box}, slice outline {slice_box}")

# Check the slice
slice_layout = read_layout(args.slice_gds)
tops = [cell.name for cell in slice_layout.top_cells()]
judge(tops == ["dbf_slice"], f"the slice has the one top cell dbf_slice ({', '.join(tops)})")
slice_top = slice_layout.cell("dbf_slice")
if slice_top is not None:
    judge(slice_top.dbbox() == slice_box, f"the slice's extent {slice_top.dbbox()} equals its outline")

# Check the chip, its pad ring and seal ring
chip_layout = read_layout(args.chip_gds)
tops = [cell.name for cell in chip_layout.top_cells()]
judge(tops == ["dbf_chip"], f"the chip has the one top cell dbf_chip ({', '.join(tops)})")
chip_top = chip_layout.cell("dbf_chip")
if chip_top is None:
    sys.exit(1)
judge(chip_top.dbbox() == chip_box, f"the chip's extent {chip_top.dbbox()} equals its die")
seal = placements(chip_layout, chip_top, "sealring")
judge(len(seal) == 1 and seal[0] == chip_box, f"one seal ring around the die ({len(seal)} placed)")
corners = placements(chip_layout, chip_top, "sg13g2_Corner")
judge(len(corners) == 4, f"four pad ring corners ({len(corners)} placed)")
pad_counts = {}
for cell in chip_layout.each_cell():
    if cell.name.startswith("sg13g2_IOPad"):
        pad_counts[cell.name] = len(placements(chip_layout, chip_top, cell.name))
components = {}
with open(args.chip_def) as stream:
    for line in stream:
        match = re.match(r"\s*- \S+ (sg13g2_IOPad\w+)", line)
        if match:
            components[match.group(1)] = components.get(match.group(1), 0) + 1
judge(pad_counts == components and components,
      f"the pads of the layout match its database ({sum(pad_counts.values())} in the GDS, {sum(components.values())} in the DEF)")

# Check the chip's copy of the slice
copies = placements(chip_layout, chip_top, "dbf_slice")
same_size = all(abs(copy.width() - slice_box.width()) < 0.001 and abs(copy.height() - slice_box.height()) < 0.001 for copy in copies)
judge(len(copies) == 4 and same_size,
      f"four slices of the slice's size in the chip ({len(copies)} placed)")
if slice_top is not None and chip_layout.cell("dbf_slice") is not None:
    inside = shape_counts(chip_layout, chip_layout.cell("dbf_slice"))
    alone = shape_counts(slice_layout, slice_top)
    differ = sorted(key for key in set(inside) | set(alone) if inside.get(key) != alone.get(key))
    judge(not differ, f"the chip's slice has the slice GDS's shapes on every layer ({sum(alone.values())} shapes"
          + (f", differing on {differ[:6]})" if differ else ")"))

if failures:
    print(f"check_gds: {failures} failures")
    sys.exit(1)
print("check_gds: the chip and slice layouts read back")
