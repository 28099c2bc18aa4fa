#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;)", re.M)


def shifted(text, shift):
    return format((Decimal(text) + shift).normalize(), "f")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: move_lef_pin.py SOURCE.lef PIN DX_UM OUTPUT.lef")
    source, pin, shift, output = sys.argv[1:]
    shift = Decimal(shift)
    text = open(source).read()

    block = re.search(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not block:
        sys.exit(f"no pin {pin} in {source}")
    moved, count = RECT.subn(lambda found: found.group(1) + shifted(found.group(2), shift) + found.group(3)
                             + shifted(found.group(4), shift) + found.group(5), block.group(0))
    if not count:
        sys.exit(f"pin {pin} has no RECT in {source}")

    open(output, "w").write(text[:block.start()] + moved + text[block.end():])
    print(f"moved pin {pin} by {shift} um in x, RECT statements moved: {count}")


if __name__ == "__main__":
    main()
