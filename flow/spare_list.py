#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_[a-z][0-9]{2}_[a-z0-9]+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units = None
    spares = []
    section = False
    pending = None
    with open(arguments.def_file) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                pending = [name, match.group(2)] if SPARE.match(name) else None
            if pending is not None:
                placed = PLACEMENT.search(line)
                if placed:
                    spares.append(pending + [placed.group(2), placed.group(3), placed.group(4), placed.group(1)])
                    pending = None
    if units is None or not spares:
        print(f"spare list: no units or no spare cells in {arguments.def_file}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as listing:
        listing.write("# spare cells of the final layout; x and y in um at the lower left corner\n")
        listing.write("# name cell x y orientation status\n")
        for name, cell, x, y, orientation, status in sorted(spares):
            listing.write(f"{name} {cell} {int(x) / units:.3f} {int(y) / units:.3f} {orientation} {status}\n")
    print(f"spare list: {len(spares)} spare cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
