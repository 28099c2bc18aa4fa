#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan chain broken at its
middle flop: with --mode hold the flop's scan enable is tied low, so that it
takes its functional input in place of the chain; with --mode cut its scan
input is tied low, so that the chain no longer reaches its output."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
from scan_chains import next_stage, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=["hold", "cut"], default="hold")
    options = parser.parse_args()

    instances, loads, assigns = read_netlist(options.netlist)
    order = []
    net = f"scan_in[{options.chain}]"
    while True:
        found = next_stage(net, instances, loads, assigns, {f"scan_out[{options.chain}]"})
        if len(found) != 1 or found[0][0] == "port":
            break
        order.append(found[0][1])
        net = instances[order[-1]][1]["Q"]
    if len(order) < 3:
        sys.exit(f"chain {options.chain} has {len(order)} flops")
    victim = order[len(order) // 2]

    text = open(options.netlist).read()
    start = text.index(f" {victim} ")
    end = text.index(";", start)
    pin = "SCE" if options.mode == "hold" else "SCD"
    statement = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[start:end], count=1)
    open(options.output, "w").write(text[:start] + statement + text[end:])
    print(f"chain {options.chain}: {pin} of {victim}, flop {len(order) // 2 + 1} of {len(order)}, tied low")


if __name__ == "__main__":
    main()
