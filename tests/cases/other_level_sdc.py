#!/usr/bin/env python3
"""Write a copy of a mode's constraints as they would read for the other
level: another current design, and every register path with the thin top's
instance u_core added where it is missing and removed where it stands."""
import re
import sys

PREFIX = "u_core."


def other_path(found):
    names = []
    for name in found.group(2).split():
        names.append(name[len(PREFIX):] if name.startswith(PREFIX) else PREFIX + name)
    return f"{found.group(1)}{{{' '.join(names)}}}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: other_level_sdc.py SDC DESIGN OUTPUT")
    source, design, output = sys.argv[1:]
    text = open(source).read()

    text, designs = re.subn(r"^current_design\s+\S+", f"current_design {design}", text, flags=re.M)
    if designs != 1:
        sys.exit(f"{source} has {designs} current_design lines, not one")
    text, paths = re.subn(r"(get_(?:pins|cells)\s+)\{([^}]*)\}", other_path, text)
    if not paths:
        sys.exit(f"no pin or cell paths in {source}")
    open(output, "w").write(text)
    print(f"current design {design}, {paths} pin and cell paths moved to the other level's hierarchy")


if __name__ == "__main__":
    main()
