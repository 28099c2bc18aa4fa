#!/usr/bin/env python3
"""Copy a routed DEF with one TopMetal2 supply strap moved to 4 um from its neighbour, for the TopMetal2 spacing check's fault case."""
import re
import sys

GAP_UM = 4.0


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) )(-?\d+)( \) \( (-?\d+) )(-?\d+)( \))")
    matches = list(pattern.finditer(text))
    if len(matches) < 2:
        sys.exit("fewer than two TopMetal2 straps in " + source)
    first = matches[0]
    width = int(first.group(2))
    others = [int(match.group(4)) for match in matches[1:] if int(match.group(4)) != int(first.group(4))]
    neighbour = min(others, key=lambda y: abs(y - int(first.group(4))))
    step = width + int(GAP_UM * units)
    moved = neighbour + step if int(first.group(4)) > neighbour else neighbour - step
    replacement = f"{first.group(1)}{moved}{first.group(5)}{moved}{first.group(8)}"
    text = text[:first.start()] + replacement + text[first.end():]
    open(target, "w").write(text)
    print(f"moved a TopMetal2 strap to {GAP_UM} um from its neighbour")


if __name__ == "__main__":
    main(*sys.argv[1:3])
