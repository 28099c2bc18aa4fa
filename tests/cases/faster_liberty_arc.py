#!/usr/bin/env python3
"""Write a copy of a Liberty timing model in which the arcs of one type at
one pin are faster by a fixed amount, so that the model is optimistic there."""
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("a group does not close")


def faster(values, amount):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - amount:.5f}", values)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: faster_liberty_arc.py LIBERTY PIN TIMING_TYPE NS OUTPUT")
    source, pin, timing_type, amount, output = sys.argv[1:]
    amount = float(amount)
    text = open(source).read()

    header = re.compile(r'^[ \t]*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"no pin {pin} in {source}")
    pin_end = group_end(text, match.start())

    pieces = []
    position = 0
    changed = 0
    for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", text[match.start():pin_end], re.M):
        start = match.start() + timing.start()
        end = group_end(text, start)
        group = text[start:end]
        if not re.search(r"timing_type\s*:\s*" + re.escape(timing_type) + r"\s*;", group):
            continue
        for table in TABLES:
            group = re.sub(r"(" + table + r"\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)",
                           lambda found: found.group(1) + faster(found.group(2), amount) + found.group(3), group)
        pieces.append(text[position:start])
        pieces.append(group)
        position = end
        changed += 1
    if not changed:
        sys.exit(f"no {timing_type} arc at pin {pin} in {source}")
    pieces.append(text[position:])
    open(output, "w").write("".join(pieces))
    print(f"{changed} {timing_type} groups of pin {pin} faster by {amount} ns")


if __name__ == "__main__":
    main()
