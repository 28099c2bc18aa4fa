#!/usr/bin/env python3
"""Write a copy of an IHP netlist with one two-input AND gate turned into an
OR gate of the same pins, as a logic fault for the equivalence check. The
gate chosen is the first one that drives a flip-flop's data input directly."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_gate.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()

    data_nets = set()
    for body in re.findall(r"^\s*sg13g2_s?dfr\w*\s+\S+\s*\((.*?)\);", text, re.S | re.M):
        data = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        if data:
            data_nets.add(data.group(1).strip())

    gate = re.compile(r"^(\s*)sg13g2_and2_(\d+)(\s+(\S+)\s*\((.*?)\);)", re.S | re.M)
    for match in gate.finditer(text):
        driven = re.search(r"\.X\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(5))
        if driven and driven.group(1).strip() in data_nets:
            patched = f"{match.group(1)}sg13g2_or2_{match.group(2)}{match.group(3)}"
            open(output, "w").write(text[:match.start()] + patched + text[match.end():])
            print(f"{match.group(4)}: and2 turned into or2")
            return
    sys.exit("no and2 gate drives a flip-flop's data input")


if __name__ == "__main__":
    main()
