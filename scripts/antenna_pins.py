"""Antenna check of a block's input pins, with the chip's wire drawn on them

The chip's wire reaches each input pin of a hardened block from outside, on
the pin's layer and, through vias outside the block, on every layer above it.
The block's GDS alone does not carry that wire, so a gate inside the block
whose piece of the net joins its diode only through a higher metal than the
one that joins it to the pin passes there, and fails on the chip's GDS.

This check writes a copy of the block's GDS in which each input pin (from the
block's DEF) carries a long strip outwards on its own layer and on each layer
above it up to TopMetal1, joined by vias outside the block, and at the
strip's far end, for each pin to which the block's abstract (LEF) gives
diffusion area, the input of an inverter from the kit's cell library, joined
to the strip on the pin's layer, which stands for a gate of the chip. Each
strip holds far more metal per layer than the limit allows any gate of the
block. It then runs the strict antenna check (antenna_gds.py) on the copy.
A gate inside the block is marked unless a diode joins it on every layer
that joins it to the pin; the inverter at a pin is marked unless a diode
joins the pin itself on the pin's layer, as the abstract's diffusion area
claims. The check fails on any marker, on a pin that does not lie on the
block's edge or is missing from the abstract, and wherever antenna_gds.py
fails.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from antenna_gds import read_markers  # noqa: E402

# Metal and via layers of the kit's GDS, from Metal1 up, as (name, layer, datatype)
STACK = [
    ("Metal1", 8, 0), ("Via1", 19, 0), ("Metal2", 10, 0), ("Via2", 29, 0), ("Metal3", 30, 0),
    ("Via3", 49, 0), ("Metal4", 50, 0), ("Via4", 66, 0), ("Metal5", 67, 0),
    ("TopVia1", 125, 0), ("TopMetal1", 126, 0),
]
METALS = [name for name, _, _ in STACK if not name.startswith(("Via", "TopVia"))]

# The kit's inverter and the middle of its input pin A (Metal1, 0.31 1.52 0.625 1.85)
GATE_CELL = "sg13g2_inv_1"
GATE_PIN = (0.4675, 1.685)
VIA = 0.19
PAD = 0.4

# DEF orientations as functions of a point in the pin's own frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Return the die box and the input signal pins [(name, layer, box)] of a DEF, in microns"""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"antenna_pins: FAIL {path} has no units, die area or pins section")
    scale = float(units.group(1))
    die_box = db.DBox(*(int(value) / scale for value in die.groups()))
    pins = []
    for statement in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = statement.split()[0]
        if "+ DIRECTION INPUT" not in statement or "+ USE SIGNAL" not in statement:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                           r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not ports:
            raise SystemExit(f"antenna_pins: FAIL pin {name} has no placed shape in {path}")
        for layer, x1, y1, x2, y2, px, py, orientation in ports:
            if layer not in METALS or orientation not in ORIENTATIONS:
                raise SystemExit(f"antenna_pins: FAIL pin {name} on {layer} in {orientation} cannot be drawn")
            turn = ORIENTATIONS[orientation]
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = [(x + int(px)) / scale for x, _ in corners]
            ys = [(y + int(py)) / scale for _, y in corners]
            pins.append((name, layer, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return die_box, pins


def read_claims(path):
    """Return {pin: True if the abstract gives it diffusion area above zero} for the pins of a LEF"""
    claims = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
            claims[pin] = False
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[:1] == ["ANTENNADIFFAREA"] and len(words) > 1:
            claims[pin] = claims[pin] or float(words[1]) > 0
    return claims


def outward(die, box):
    """Return the edge a pin lies on, as a unit vector outwards, or None"""
    distances = {(1, 0): die.right - box.right, (-1, 0): box.left - die.left,
                 (0, 1): die.top - box.top, (0, -1): box.bottom - die.bottom}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0.005 else None


def strip(box, side, start, end):
    """Return the box that runs outwards from a pin box, start to end microns past the die edge"""
    dx, dy = side
    if dx:
        edge = box.right if dx > 0 else box.left
        a, b = sorted((edge + dx * start, edge + dx * end))
        return db.DBox(a, box.bottom, b, box.top)
    edge = box.top if dy > 0 else box.bottom
    a, b = sorted((edge + dy * start, edge + dy * end))
    return db.DBox(box.left, a, box.right, b)


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def draw(layout, top, die, pins, gate_cell, length, claims):
    """Draw each pin's strip, and its gate where the abstract claims diffusion; return [(pin, gate box)]"""
    index = {name: layout.layer(number, datatype) for name, number, datatype in STACK}
    gates = []
    for number, (name, layer, box) in enumerate(pins):
        side = outward(die, box)
        if side is None:
            raise SystemExit(f"antenna_pins: FAIL pin {name} at {box} does not lie on the block's edge")
        first = METALS.index(layer)
        # The pin's layer runs from the pin to the gate; the layers above it
        # lie over it from 2 um outside the edge and join it there
        stagger = 2.0 + length + 5.0 * (number % 4)
        top.shapes(index[layer]).insert(strip(box, side, -min(box.width(), box.height()) / 2, stagger + PAD))
        joint = strip(box, side, 2.0, 2.0 + PAD).center()
        for upper in METALS[first + 1:]:
            top.shapes(index[upper]).insert(strip(box, side, 2.0, 2.0 + length))
        for via in [name for name, _, _ in STACK[2 * first + 1:]]:
            if via.startswith(("Via", "TopVia")):
                top.shapes(index[via]).insert(square(joint.x, joint.y, VIA))
        if not claims[name]:
            continue
        # The gate's input pin sits under the strip's end, joined up to the pin's layer
        end = strip(box, side, stagger, stagger + PAD).center()
        trans = db.DTrans(end.x - GATE_PIN[0], end.y - GATE_PIN[1])
        top.insert(db.DCellInstArray(gate_cell.cell_index(), trans))
        for name_below, _, _ in STACK[1:2 * first + 1]:
            size = VIA if name_below.startswith(("Via", "TopVia")) else PAD
            top.shapes(index[name_below]).insert(square(end.x, end.y, size))
        gates.append((name, trans * gate_cell.dbbox()))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, for its pins")
    parser.add_argument("--lef", required=True, help="the block's abstract, for the diffusion it claims")
    parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--length", type=float, default=4000.0, help="strip length per layer, microns")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.def_file, arguments.lef, arguments.cells):
        if not Path(path).is_file():
            raise SystemExit(f"antenna_pins: FAIL no file {path}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    die, pins = read_def(arguments.def_file)
    if not pins:
        raise SystemExit(f"antenna_pins: FAIL {arguments.def_file} has no input signal pin")
    claims = read_claims(arguments.lef)
    missing = sorted({name for name, _, _ in pins} - set(claims))
    if missing:
        raise SystemExit(f"antenna_pins: FAIL pins missing from {arguments.lef}: {' '.join(missing[:10])}")

    layout = db.Layout()
    layout.read(arguments.gds)
    block = layout.cell(arguments.top)
    if block is None:
        raise SystemExit(f"antenna_pins: FAIL no cell {arguments.top} in {arguments.gds}")
    library = db.Layout()
    library.read(arguments.cells)
    if library.cell(GATE_CELL) is None:
        raise SystemExit(f"antenna_pins: FAIL no {GATE_CELL} in {arguments.cells}")
    gate_cell = layout.create_cell("antenna_pins_gate")
    gate_cell.copy_tree(library.cell(GATE_CELL))
    top = layout.create_cell("antenna_pins")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans()))
    gates = draw(layout, top, die, pins, gate_cell, arguments.length, claims)
    gds = out / "antenna_pins.gds"
    layout.write(str(gds))
    layers = sorted({layer for _, layer, _ in pins})
    print(f"antenna_pins: {len(pins)} input pins on {', '.join(layers)} given the chip's wire, "
          f"{arguments.length:.0f} um a layer up to TopMetal1; {len(gates)} with diffusion in the abstract "
          f"given a gate", flush=True)

    # Run the strict check on the copy and name the markers
    check = subprocess.run([sys.executable, "-B", str(Path(__file__).resolve().parent / "antenna_gds.py"),
                            "--gds", str(gds), "--top", "antenna_pins", "--out", str(out / "check"),
                            "--threads", str(arguments.threads)], stdout=subprocess.PIPE, text=True)
    print(check.stdout, end="", flush=True)
    report = out / "check" / "antenna.lyrdb"
    if not report.is_file():
        raise SystemExit("antenna_pins: FAIL the strict check wrote no report")
    markers = read_markers(report)
    found = {}
    for rule, x, y, ratio in markers:
        named = [name for name, box in gates if box.contains(db.DPoint(x, y))]
        key = f"pin {named[0]}: joins no diode on its layer" if named else f"gate polygon at ({x:.2f}, {y:.2f}) inside the block"
        found.setdefault(key, []).append((ratio, rule))
    for key, values in sorted(found.items(), key=lambda entry: -max(entry[1])[0]):
        ratio, rule = max(values)
        print(f"antenna_pins: {key}, at most {ratio:.1f} ({rule})")
    if check.returncode != 0 or markers:
        pin_count = sum(1 for key in found if key.startswith("pin "))
        print(f"antenna_pins: FAIL {len(found) - pin_count} gate polygons inside the block and {pin_count} pins "
              f"over the limit with the chip's wire on the pins (check exit {check.returncode})")
        return 1
    print("antenna_pins: PASS no gate over the limit with the chip's wire on the pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
