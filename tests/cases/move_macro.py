#!/usr/bin/env python3
"""Copy a placed DEF with one SRAM moved 100 um east, for the floorplan check's fault case."""
import re
import sys

SHIFT_UM = 100


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- \S+ RM_IHPSG13_2P_512x32_c2_bm_bist\s*\+ (?:FIXED|FIRM|PLACED) \( )(\d+) (\d+)( \))")
    match = pattern.search(text)
    if match is None:
        sys.exit("no placed SRAM in " + source)
    moved = int(match.group(2)) + SHIFT_UM * units
    text = text[:match.start()] + f"{match.group(1)}{moved} {match.group(3)}{match.group(4)}" + text[match.end():]
    open(target, "w").write(text)
    print(f"moved {match.group(0).split()[1]} by {SHIFT_UM} um")


if __name__ == "__main__":
    main(*sys.argv[1:3])
