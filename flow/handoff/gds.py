#!/usr/bin/env python3
"""Copy of the sign-off GDS for the hand-off, checked to be the sealed and filled die of the hand-off's LEF abstract."""

import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

TOP = "cat_chip"
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="sign-off GDS (make chip)")
    parser.add_argument("lef", help="LEF abstract of the same database")
    parser.add_argument("out", help="hand-off copy")
    parser.add_argument("work", help="folder for the copy while it is checked")
    arguments = parser.parse_args()

    source = Path(arguments.gds)
    if not source.is_file():
        fail(f"{source} does not exist")
    lef_text = Path(arguments.lef).read_text()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef_text)
    if not size:
        fail(f"{arguments.lef} gives no SIZE")
    width, height = float(size[1]), float(size[2])

    # The copy is read back, so that what is handed off is what was checked
    temporary = Path(arguments.work) / "cat_chip.gds"
    shutil.copyfile(source, temporary)
    layout = db.Layout()
    try:
        layout.read(str(temporary))
    except RuntimeError as error:
        fail(f"{source} cannot be read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"the top cells are {', '.join(tops) or 'none'}, not {TOP} alone")
    box = layout.top_cell().dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
            or abs(box.height() - height) > 0.001:
        fail(f"{TOP} spans {box}, not the die of {width} x {height} um in the abstract")

    # Seal ring and fill, which the flow's own GDS does not have
    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    if EDGE_SEAL not in layers:
        fail("no seal ring (EdgeSeal 39/0); the flow's 6_final.gds is not the sign-off GDS")
    if not any(datatype == FILL_DATATYPE for _, datatype in layers):
        fail(f"no fill shapes (datatype {FILL_DATATYPE})")

    shutil.move(temporary, arguments.out)
    print(f"gds: {arguments.out}, {TOP} on {width:.2f} x {height:.2f} um with seal ring and fill")


if __name__ == "__main__":
    main()
