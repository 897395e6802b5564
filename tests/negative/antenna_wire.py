"""Write a GDS whose one gate breaks the antenna rule

An sg13g2_inv_1 from the kit's cell library with a Metal1 wire of 300 by
0.33 um on its input pin: about 99 um2 of metal over the cell's 0.2418 um2
of gate, a ratio of about 410 against the limit of 200, with no diode or
driver on the net.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        raise SystemExit(f"antenna_wire: no sg13g2_inv_1 in {arguments.cells}")
    top = layout.create_cell("antenna_wire")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # Metal1 (8/0), from the pin A rectangle (0.31, 1.52)-(0.625, 1.85) westwards
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(-300.0, 1.52, 0.625, 1.85))
    layout.write(arguments.output, db.SaveLayoutOptions(), )
    print(f"antenna_wire: wrote {arguments.output}")


if __name__ == "__main__":
    main()
