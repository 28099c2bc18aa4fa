#!/usr/bin/env python3
"""Write a copy of a gate-level netlist in which the flip-flop that drives
one output port keeps its own value and has no reset, so that the port stays
unknown from an unknown start whatever the traffic."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unreset_output.py NETLIST PORT OUTPUT")
    source, port, output = sys.argv[1:]
    text = open(source).read()

    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(3) + ")"))
        if pins.get("Q") != port or "D" not in pins or "RESET_B" not in pins:
            continue
        body = match.group(3)
        body = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({port})", body, count=1)
        body = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", body, count=1)
        patched = text[:match.start(3)] + body + text[match.end(3):]
        open(output, "w").write(patched)
        print(f"{match.group(2)} ({match.group(1)}) now holds {port} with no reset")
        return
    sys.exit(f"no flip-flop with a reset drives {port}")


if __name__ == "__main__":
    main()
