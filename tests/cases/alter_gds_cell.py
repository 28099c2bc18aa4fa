#!/usr/bin/env python3
"""Write a copy of a GDS in which some cells have the shapes of their lowest
layer grown by 10 nm and others have one child instance moved 10 nm east,
for the GDS merge check's fault case."""
import argparse
import sys

import klayout.db as db

STEP_NM = 10


def find_cell(layout, name, source):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"no cell {name} in {source}")
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--grow", action="append", default=[], help="cell whose lowest layer is grown")
    parser.add_argument("--move", action="append", default=[], help="cell whose first child instance is moved")
    arguments = parser.parse_args()
    if not arguments.grow and not arguments.move:
        sys.exit("alter_gds_cell.py: name a cell with --grow or --move")

    layout = db.Layout()
    layout.read(arguments.source)
    step = round(STEP_NM / 1000 / layout.dbu)

    for name in arguments.grow:
        cell = find_cell(layout, name, arguments.source)
        layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if not layers:
            sys.exit(f"cell {name} has no shapes of its own")
        lowest = min(layers, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
        grown = db.Region(cell.shapes(lowest)).sized(step)
        cell.shapes(lowest).clear()
        cell.shapes(lowest).insert(grown)
        print(f"{name}: shapes on {layout.get_info(lowest)} grown by {STEP_NM} nm")

    for name in arguments.move:
        cell = find_cell(layout, name, arguments.source)
        instance = next(iter(cell.each_inst()), None)
        if instance is None:
            sys.exit(f"cell {name} has no child instance")
        instance.transform(db.Trans(step, 0))
        print(f"{name}: instance of {layout.cell(instance.cell_index).name} moved {STEP_NM} nm east")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)


if __name__ == "__main__":
    main()
