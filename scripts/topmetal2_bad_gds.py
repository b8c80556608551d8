#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

from topmetal2_check import kit_layer

# Pairs of TopMetal2 lines in um: width, length and space. Only the first breaks TM2.bR; the others sit just outside
# it by width, by run and by space, and must pass.
PAIRS = [
    (6.0, 100.0, 3.0),
    (4.0, 100.0, 3.0),
    (6.0, 40.0, 3.0),
    (6.0, 100.0, 5.0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_bad")
    metal = layout.layer(*kit_layer("TopMetal2.drawing"))

    x = 0.0
    for width, length, space in PAIRS:
        for offset in (0.0, width + space):
            top.shapes(metal).insert(db.DBox(x + offset, 0.0, x + offset + width, length))
        x += 2 * width + space + 20.0

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    print(f"{arguments.out}: {2 * len(PAIRS)} TopMetal2 lines, one pair too close")


if __name__ == "__main__":
    main()
