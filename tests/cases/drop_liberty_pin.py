#!/usr/bin/env python3
"""Write a copy of a Liberty timing model with the group of one pin removed,
so that the model lacks a port of the block."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_liberty_pin.py LIBERTY PIN OUTPUT")
    source, pin, output = sys.argv[1:]
    text = open(source).read()

    header = re.compile(r'^[ \t]*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"no pin {pin} in {source}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        sys.exit(f"the group of pin {pin} does not close")
    end = text.index("\n", end) + 1
    open(output, "w").write(text[:match.start()] + text[end:])
    print(f"removed pin {pin}, lines {text.count(chr(10), 0, match.start()) + 1} to {text.count(chr(10), 0, end)}")


if __name__ == "__main__":
    main()
