#!/usr/bin/env python3
"""Write a copy of a block's LEF abstract with one pin moved to another
layer and the obstruction of one layer removed."""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: alter_lef.py LEF PIN PIN_LAYER OBSTRUCTION_LAYER OUTPUT")
    source, pin, pin_layer, obstruction_layer, output = sys.argv[1:]
    text = open(source).read()

    pin_group = re.search(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not pin_group:
        sys.exit(f"no pin {pin} in {source}")
    moved, count = re.subn(r"(^\s*LAYER )\S+( ;)", lambda found: found.group(1) + pin_layer + found.group(2),
                           pin_group.group(0), flags=re.M)
    if not count:
        sys.exit(f"pin {pin} has no port layer")
    text = text[:pin_group.start()] + moved + text[pin_group.end():]

    obstructions = re.search(r"^\s*OBS\n.*?^\s*END\n", text, re.M | re.S)
    if not obstructions:
        sys.exit(f"no obstructions in {source}")
    kept, count = re.subn(r"^\s*LAYER " + re.escape(obstruction_layer) + r" ;\n(?:\s*RECT [^\n]*\n)+", "",
                          obstructions.group(0), flags=re.M)
    if not count:
        sys.exit(f"no obstruction on {obstruction_layer} in {source}")
    text = text[:obstructions.start()] + kept + text[obstructions.end():]

    open(output, "w").write(text)
    print(f"pin {pin} moved to {pin_layer}, obstruction on {obstruction_layer} removed")


if __name__ == "__main__":
    main()
