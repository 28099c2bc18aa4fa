#!/usr/bin/env python3
"""Copy a placed DEF with one pin moved 5 um along its edge and one cell of
a placement region's units moved 300 um west, for the floorplan check's
fault case at a level with fixed pin offsets and a region."""
import re
import sys

PIN_SHIFT_UM = 5
CELL_SHIFT_UM = 300


def main(source, target, pin, unit):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pins = text.index("\nPINS")
    pin_pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET [\s\S]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    match = pin_pattern.search(text, pins)
    if match is None:
        sys.exit(f"no placed pin {pin} in {source}")
    x, y = int(match.group(2)), int(match.group(3))
    die_width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
    if x < units or x > die_width - units:
        y += PIN_SHIFT_UM * units
    else:
        x -= PIN_SHIFT_UM * units
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]

    cell_pattern = re.compile(r"(- \\?" + re.escape(unit) + r"\.\S+ \S+\s*\+ PLACED \( )(-?\d+) (-?\d+)( \))")
    match = cell_pattern.search(text)
    if match is None:
        sys.exit(f"no placed cell of {unit} in {source}")
    moved = int(match.group(2)) - CELL_SHIFT_UM * units
    text = text[:match.start()] + f"{match.group(1)}{moved} {match.group(3)}{match.group(4)}" + text[match.end():]
    open(target, "w").write(text)
    print(f"moved pin {pin} by {PIN_SHIFT_UM} um and {match.group(0).split()[1]} by {CELL_SHIFT_UM} um")


if __name__ == "__main__":
    main(*sys.argv[1:5])
