#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output.py NETLIST PORT OUTPUT")
    source, port, output = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is not a port of the netlist")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
