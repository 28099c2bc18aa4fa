#!/usr/bin/env python3
"""Write a copy of an IHP netlist in which the first delay cell, which hold
repair has added, is an inverter, as a logic fault that only the layout
netlists can carry."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: invert_delay_cell.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()

    delay = re.compile(r"^(\s*)sg13g2_dlygate4sd\d_1(\s+(\S+)\s*\()(.*?)\);", re.S | re.M)
    match = delay.search(text)
    if not match:
        sys.exit("no delay cell in the netlist")
    pins, count = re.subn(r"\.X\(", ".Y(", match.group(4), count=1)
    if count != 1:
        sys.exit(f"{match.group(3)} has no output pin X")
    patched = f"{match.group(1)}sg13g2_inv_1{match.group(2)}{pins});"
    open(output, "w").write(text[:match.start()] + patched + text[match.end():])
    print(f"{match.group(3)}: delay cell turned into an inverter")


if __name__ == "__main__":
    main()
