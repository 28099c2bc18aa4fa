#!/usr/bin/env python3
"""Print the figures of the integration notes from the abstract, the scan
chains and a whole sign-off run of one layout, as tables to paste."""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_pins(lef):
    text = open(lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        sys.exit(f"FAIL no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        shapes = []
        layer = None
        for line in found.group(2).splitlines():
            layer_line = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        use = re.search(r"USE (\S+) ;", found.group(2))
        pins[found.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(sides, key=sides.get)


def port_names(names):
    """Buses as NAME[MSB:LSB], others as they are."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        bit = re.match(r"(.+)\[(\d+)\]$", name)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        else:
            singles.append(name)
    return sorted(singles) + [f"{bus}[{max(bits)}:{min(bits)}]" for bus, bits in sorted(buses.items())]


def print_pins(lef, source):
    width, height, pins = read_pins(lef)
    print(f"Outline and pins, {source}")
    print()
    print(f"  outline {width:,.2f} x {height:,.2f} um ({width * height / 1e6:.2f} mm2)")
    print()
    by_edge = defaultdict(list)
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        for shape in shapes:
            by_edge[edge_of(shape, width, height)].append((name, shape))
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 12 40 12 36")
    print()
    print("   * - Edge\n     - Ports\n     - Layer\n     - Pin centres")
    for edge in ("west", "east", "north", "south"):
        entries = by_edge.get(edge, [])
        if not entries:
            continue
        layers = sorted({shape[0] for _, shape in entries})
        if edge in ("west", "east"):
            centres = [(shape[2] + shape[4]) / 2 for _, shape in entries]
            axis = "y"
        else:
            centres = [(shape[1] + shape[3]) / 2 for _, shape in entries]
            axis = "x"
        names = ", ".join(f"``{name}``" for name in port_names({name for name, _ in entries}))
        print(f"   * - {edge}\n     - {names}\n     - {', '.join(layers)}")
        print(f"     - {axis} = {min(centres):,.2f} to {max(centres):,.2f} um")
    print()
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"no {supply} pin in {lef}")
            continue
        shapes = pins[supply][1]
        layers = sorted({shape[0] for shape in shapes})
        lows = sorted(shape[2] for shape in shapes)
        pitch = sorted({round(b - a, 3) for a, b in zip(lows, lows[1:])})
        strap_widths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        print(f"  {supply}: {len(shapes)} shapes on {', '.join(layers)}, x = {min(s[1] for s in shapes):,.2f} to "
              f"{max(s[3] for s in shapes):,.2f} um, {'/'.join(map(str, strap_widths))} um wide, "
              f"lower edges from y = {lows[0]:,.2f} um, pitch {'/'.join(map(str, pitch))} um")
    print()


def print_chains(chains, source):
    lengths = []
    for line in open(chains):
        found = re.match(r"chain (\d+) (\d+)", line)
        if found:
            lengths.append((int(found.group(1)), int(found.group(2))))
    if not lengths:
        fail(f"no chains in {chains}")
        return
    counts = [length for _, length in sorted(lengths)]
    print(f"Scan chains, {source}: {len(counts)} chains, {min(counts):,} to {max(counts):,} flops, {sum(counts):,} in all")
    print("  " + ", ".join(f"chain {index} {length}" for index, length in sorted(lengths)))
    print()


def print_signoff(report, source):
    data = json.load(open(report))
    figures = data["figures"]
    checks = data["checks"]
    print(f"Sign-off figures, {source} (verdict {data['verdict']})")
    print()
    corners = [name[len("setup_slack_func_"):-len("_ns")] for name in figures
               if name.startswith("setup_slack_func_")]
    print("  corner, setup and hold slack (func), clk_core and clk_ring mean arrival, ns")
    for corner in corners:
        print(f"  {corner}: setup {figures[f'setup_slack_func_{corner}_ns']:+.3f}, "
              f"hold {figures[f'hold_slack_func_{corner}_ns']:+.3f}, "
              f"clk_core {figures.get(f'clock_arrival_clk_core_func_{corner}_ns', float('nan')):.2f}, "
              f"clk_ring {figures.get(f'clock_arrival_clk_ring_func_{corner}_ns', float('nan')):.2f}")
    print(f"  port skew {figures.get('port_skew_ns', float('nan')):.2f} ns, "
          f"clock pin slew at typical {figures.get('clock_slew_ps', float('nan')):.0f} ps")
    print()
    power = checks.get("power", {})
    for item in power.get("items", []):
        if item["name"] == "total":
            print(f"  power: {item['text']}")
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    print("  " + ", ".join(f"{name[:-3].replace('_', ' ')} {figures[name]:.1f} mW" for name in names if name in figures))
    for item in checks.get("ir", {}).get("items", []):
        print(f"  IR drop {item['name']}: {item['text']}")
    for note in checks.get("ir", {}).get("notes", []):
        print(f"  IR drop note: {note}")
    for group in ("drc", "lvs", "antenna"):
        if group in checks:
            print(f"  {group}: {checks[group]['status']}; " + "; ".join(checks[group].get("notes", [])))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF of the run")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    digest = hashlib.sha256(open(arguments.layout, "rb").read()).hexdigest()
    inputs = json.load(open(arguments.report))["inputs"]
    signed = [path for path, value in inputs.items() if path.endswith(".def") and value == digest]
    if not signed:
        print(f"FAIL {arguments.report} did not sign {arguments.layout}")
        sys.exit(1)
    source = f"{arguments.run}, sign-off {arguments.report.rsplit('/', 1)[0]}"
    print_pins(arguments.lef, arguments.run)
    print_chains(arguments.chains, arguments.run)
    print_signoff(arguments.report, source)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
