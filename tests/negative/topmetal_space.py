"""Write a GDS with two TopMetal2 lines too close for the kit's rule TM2.bR

Two lines of 16 by 2000 um, 3 um apart over their whole length: TM2.bR asks
5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
50.0 um, while the plain TopMetal2 space (TM2.b, 2.0 um) is met.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal_space")
    topmetal2 = layout.layer(134, 0)
    top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 2000.0, 16.0))
    top.shapes(topmetal2).insert(db.DBox(0.0, 19.0, 2000.0, 35.0))
    layout.write(arguments.output)
    print(f"topmetal_space: wrote {arguments.output}")


if __name__ == "__main__":
    main()
