#!/usr/bin/env python3
"""Write a copy of a flat netlist with an empty second module appended, as a
netlist written with its hierarchy would carry one."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: add_module.py NETLIST MODULE OUTPUT")
    source, module, output = sys.argv[1:]
    text = open(source).read()

    if re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M):
        sys.exit(f"{source} already has a module {module}")
    if not text.endswith("\n"):
        text += "\n"
    open(output, "w").write(text + f"module {module} ();\nendmodule\n")
    print(f"module {module} appended")


if __name__ == "__main__":
    main()
