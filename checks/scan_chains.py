#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist from each scan_in
port to its scan_out port, and write their lengths and polarities as
simulator arguments."""
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.rstrip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    instances = {}
    loads = {}
    for statement in module.split(";"):
        match = re.match(rf"\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net_key(net) if net.strip() else None
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    assigns = {}
    for target, source in re.findall(rf"\bassign\s+({NAME}(?:\s*\[\d+\])?)\s*=\s*({NAME}(?:\s*\[\d+\])?)\s*;", module):
        assigns.setdefault(net_key(source), []).append(net_key(target))
    return instances, loads, assigns


def next_stage(net, instances, loads, assigns, ports):
    """Scan inputs and chain outputs reached from net through buffers,
    inverters and assignments, each with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", current, inversions))
        for target in assigns.get(current, []):
            pending.append((target, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inversions))
            elif BUFFER.fullmatch(cell) and pin == "A" and pins.get("X"):
                pending.append((pins["X"], inversions))
            elif INVERTER.fullmatch(cell) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--arguments", required=True, help="file for the simulator's plusargs")
    options = parser.parse_args()

    instances, loads, assigns = read_netlist(options.netlist)
    outputs = {f"scan_out[{chain}]": chain for chain in range(options.chains)}
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        sys.exit("FAIL no scan flops in the netlist")

    errors = []
    lengths = []
    polarities = []
    on_chains = set()
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = next_stage(net, instances, loads, assigns, outputs)
            if not found:
                errors.append(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
                break
            if len(found) > 1:
                errors.append(f"chain {chain} forks after {length} flops into "
                              + ", ".join(item[1] for item in found[:4]))
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if outputs[name] != chain:
                    errors.append(f"chain {chain} ends at {name}")
                break
            if name in on_chains:
                errors.append(f"chain {chain} meets {name} a second time")
                break
            on_chains.add(name)
            length += 1
            net = instances[name][1].get("Q")
            if not net:
                errors.append(f"chain {chain}: {name} drives nothing")
                break
        lengths.append(length)
        polarities.append(inversions % 2)
        print(f"chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    off_chains = scan_flops - on_chains
    if off_chains:
        errors.append(f"{len(off_chains)} scan flops are on no chain, such as {sorted(off_chains)[0]}")
    spread = max(lengths) - min(lengths)
    print(f"chains: {len(on_chains)} flops, lengths {min(lengths)} to {max(lengths)}, spread {spread}")
    if spread > 1:
        errors.append(f"chain lengths differ by {spread} flops, more than one")

    with open(options.arguments, "w") as arguments:
        for chain in range(options.chains):
            arguments.write(f"+length{chain}={lengths[chain]} +inverted{chain}={polarities[chain]}\n")

    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
