#!/usr/bin/env python3
"""Write a copy of the sky130 netlist in which one and2 cell is left as the
generic AND gate that synthesis maps from, as an unmapped instance."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unmapped_cell.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"^(\s*)sky130_fd_sc_hd__and2_\d+(\s)", text, re.M)
    if match is None:
        sys.exit("no and2 cell in " + source)
    text = text[:match.start()] + match.group(1) + "\\$_AND_ " + match.group(2) + text[match.end():]
    open(output, "w").write(text)
    print(f"line {text.count(chr(10), 0, match.start()) + 1}: and2 left unmapped")


if __name__ == "__main__":
    main()
