#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?"
                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def read_lines(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"topmetal2: no SPECIALNETS in {path}")
    lines = []
    for net in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, x1, y1, x2, y2 in WIRE.findall(net):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
            half = int(width) / units / 2.0
            if y1 == y2:
                box = (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
            else:
                sys.exit(f"topmetal2: a {LAYER} wire of {name} is neither horizontal nor vertical")
            lines.append((name, int(width) / units, box))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    lines = read_lines(arguments.def_file)
    if not lines:
        sys.exit(f"topmetal2: no {LAYER} supply wires in {arguments.def_file}")

    # spacing of side-by-side lines where one of them is wide
    failures = 0
    closest = None
    for index, (name_a, width_a, a) in enumerate(lines):
        for name_b, width_b, b in lines[index + 1:]:
            if max(width_a, width_b) <= WIDE_UM:
                continue
            x_run = min(a[2], b[2]) - max(a[0], b[0])
            y_run = min(a[3], b[3]) - max(a[1], b[1])
            if x_run > RUN_UM and y_run < 0:
                space, run = -y_run, x_run
            elif y_run > RUN_UM and x_run < 0:
                space, run = -x_run, y_run
            else:
                continue
            if closest is None or space < closest:
                closest = space
            if space < SPACE_UM:
                failures += 1
                print(f"FAIL {name_a} and {name_b}: {space:.2f} um apart over {run:.1f} um")

    print(f"topmetal2: {len(lines)} wires, closest side-by-side pair {closest if closest is not None else 0:.2f} um apart")
    if failures:
        print(f"topmetal2: {failures} pairs closer than {SPACE_UM} um")
        return 1
    print("topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
