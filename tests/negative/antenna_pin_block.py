"""Write a small block whose one input pin reaches a gate without a diode

The block, pin_block, is 20 by 20 um with two input pins on Metal3 at its
east edge. Each pin's Metal3 wire drops through Via2 to a Metal2 wire and
through Via1 to the input of an sg13g2_inv_1 from the kit's cell library.
On pin 'good' the Metal2 wire also drops to an sg13g2_antennanp beside the
inverter; pin 'bad' has no diode. With the chip's wire drawn on the pins,
the inverter behind 'bad' and the pin itself break the antenna rule, and
nothing behind 'good' does. Writes the GDS, a DEF with the pins and an
abstract that gives both pins diffusion area.
"""

import argparse

import klayout.db as db

DIE = 20.0
PIN_LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
# Middles of the cells' A pins, from their LEF
INVERTER_A = (0.4675, 1.685)
DIODE_A = (0.505, 1.685)


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    library = db.Layout()
    library.read(arguments.cells)
    layout = db.Layout()
    cells = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if library.cell(name) is None:
            raise SystemExit(f"antenna_pin_block: no {name} in {arguments.cells}")
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(library.cell(name))
    top = layout.create_cell("pin_block")
    layer = {name: layout.layer(*number) for name, number in PIN_LAYERS.items()}

    pins = []
    for name, origin_y, with_diode in (("bad", 2.0, False), ("good", 12.0, True)):
        ox = 3.0
        top.insert(db.DCellInstArray(cells["sg13g2_inv_1"].cell_index(), db.DTrans(ox, origin_y)))
        y = origin_y + INVERTER_A[1]
        gate_x = ox + INVERTER_A[0]
        drop_x = ox + 8.0
        top.shapes(layer["Via1"]).insert(box(gate_x - 0.095, y - 0.095, gate_x + 0.095, y + 0.095))
        top.shapes(layer["Metal2"]).insert(box(gate_x - 0.2, y - 0.15, drop_x + 0.2, y + 0.15))
        if with_diode:
            diode_x = ox + 3.0
            top.insert(db.DCellInstArray(cells["sg13g2_antennanp"].cell_index(), db.DTrans(diode_x, origin_y)))
            x = diode_x + DIODE_A[0]
            top.shapes(layer["Via1"]).insert(box(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
        top.shapes(layer["Via2"]).insert(box(drop_x - 0.095, y - 0.095, drop_x + 0.095, y + 0.095))
        top.shapes(layer["Metal3"]).insert(box(drop_x - 0.2, y - 0.15, DIE, y + 0.15))
        pins.append((name, y))
    layout.write(arguments.gds)

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN pin_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {int(DIE * 1000)} {int(DIE * 1000)} ) ;",
             f"PINS {len(pins)} ;"]
    for name, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT", "        + LAYER Metal3 ( -200 -150 ) ( 200 150 )",
                  f"        + PLACED ( {int(DIE * 1000) - 200} {int(round(y * 1000))} ) N ;"]
    lines += ["END PINS", "END DESIGN", ""]
    with open(arguments.def_file, "w") as output:
        output.write("\n".join(lines))
    lef = ["VERSION 5.8 ;", "MACRO pin_block", "  CLASS BLOCK ;", f"  SIZE {DIE} BY {DIE} ;"]
    for name, y in pins:
        lef += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    ANTENNADIFFAREA 2.0154 ;",
                "    ANTENNAMODEL OXIDE1 ;", "      ANTENNAGATEAREA 0.2418 ;", "    PORT", "      LAYER Metal3 ;",
                f"        RECT {DIE - 0.4} {y - 0.15:.3f} {DIE} {y + 0.15:.3f} ;", "    END", f"  END {name}"]
    lef += ["END pin_block", "END LIBRARY", ""]
    with open(arguments.lef, "w") as output:
        output.write("\n".join(lef))
    print(f"antenna_pin_block: wrote {arguments.gds}, {arguments.def_file} and {arguments.lef}")


if __name__ == "__main__":
    main()
