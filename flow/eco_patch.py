"""Functional patch of a routed database from a resynthesized netlist.

Registers keep their names through synthesis and layout, while gate and net
names do not, and a small change of the RTL moves the structure of a whole
synthesis. Registers are therefore compared by function: each register input
of the new netlist against the same register's input in the base layout,
over the registers and ports that it reads. A changed input gets the new
fan-in cone, copied gate by gate, down to nets that the base layout already
holds with the same function.

Functions over up to EXACT_LIMIT inputs are compared by their whole truth
tables, larger ones by signatures over random words. The patched layout is
proved equal to the patched RTL afterwards, so a signature that hides a
difference shows there as a failure.
"""

import argparse
import hashlib
import json
import re
import sys
import time
from collections import Counter, defaultdict

EXACT_LIMIT = 20
RANDOM_BITS = 2048
SUPPORT_LIMIT = 24

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def python_function(function):
    """A Liberty function as a Python expression on integers."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1'b0\b|\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1'b1\b|\b1\b", "ONE", expression)
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1&", expression)
    return compile(expression, function, "eval")


def read_liberty(paths):
    """Pin directions of every cell, and the output functions of combinational cells."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            depth, position = 1, match.end()
            brace = re.compile(r"[{}]")
            while depth:
                found = brace.search(text, position)
                depth += 1 if found.group() == "{" else -1
                position = found.end()
            body = text[match.end():position]
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                pins[pin.group(2)] = direction.group(1) if direction else "input"
                if re.match(r"[^{}]*?\bclock\s*:\s*\"?true", tail):
                    pins[pin.group(2)] = "clock"
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", tail)
                if function and pins[pin.group(2)] == "output":
                    functions[pin.group(2)] = (function.group(1), python_function(function.group(1)))
            cells[match.group(1)] = {"pins": pins, "leaf": sequential or not functions, "functions": functions}
    return cells


PATTERNS = {}


def patterns(count):
    """Truth tables of each of count inputs, over all 2**count input words."""
    size = 1 << count
    mask = (1 << size) - 1
    words = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        words.append(unit * (mask // ((1 << (2 * block)) - 1)))
    PATTERNS[count] = (mask, words)
    return PATTERNS[count]


def direction(cell, pin):
    """A pin's direction, for a bit of a bus too."""
    return cell["pins"].get(pin.split("[")[0])


class Netlist:
    """One flat gate-level module: instances, net drivers and the functions of nets."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.drivers = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "inout"):
                declaration = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in declaration.group(4).split(","):
                    name = plain(name)
                    if declaration.group(1):
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.drivers[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
                    else:
                        self.drivers[name] = ("port", name)
                continue
            if words[0] == "assign":
                raise SystemExit(f"eco: {path} has an assign statement, which this script does not read")
            if words[0] in KEYWORDS or words[0] == "output":
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"eco: cannot read the statement '{statement.strip()[:80]}' in {path}")
            master, name = plain(match.group(1)), plain(match.group(2))
            if master not in library:
                raise SystemExit(f"eco: {name} in {path} is a {master}, which no Liberty file describes")
            connections = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif plain(net):
                    connections[pin] = plain(net)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if direction(library[master], pin) == "output":
                    if net in self.drivers:
                        raise SystemExit(f"eco: net {net} in {path} has two drivers")
                    self.drivers[net] = (name, pin)
        self.supports = {}
        self.tables = {}
        self.signatures = {}

    def leaf(self, net):
        """The register pin or port that drives a net, or None behind a gate."""
        driver = self.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco: net {net} has no driver")
        if driver[0] == "port" or self.library[self.instances[driver[0]][0]]["leaf"]:
            return "/".join(driver)
        return None

    def inputs(self, net):
        name, pin = self.drivers[net]
        master, connections = self.instances[name]
        cell = self.library[master]
        names = {input_pin: connections[input_pin] for input_pin, direction in cell["pins"].items()
                 if direction == "input" and input_pin in connections}
        return cell["functions"][pin][1], names

    def order(self, net, cache):
        """Nets of the cone below a net that the cache lacks, inputs first."""
        done, stack, result = set(), [(net, False)], []
        while stack:
            current, expanded = stack.pop()
            if expanded:
                result.append(current)
                continue
            if current in done or current in cache:
                continue
            done.add(current)
            stack.append((current, True))
            if self.leaf(current) is None:
                stack.extend((source, False) for source in self.inputs(current)[1].values()
                             if source not in done and source not in cache)
        return result

    def support(self, net):
        """Leaves that a net reads, or None past SUPPORT_LIMIT."""
        for current in self.order(net, self.supports):
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset([leaf])
                continue
            union = set()
            for source in self.inputs(current)[1].values():
                part = self.supports[source]
                if part is None:
                    union = None
                    break
                union |= part
            self.supports[current] = None if union is None or len(union) > SUPPORT_LIMIT else frozenset(union)
        return self.supports[net]

    def evaluate(self, net, values, cache, mask):
        for current in self.order(net, cache):
            leaf = self.leaf(current)
            if leaf is not None:
                cache[current] = values(leaf)
                continue
            code, names = self.inputs(current)
            scope = {pin: cache[source] for pin, source in names.items()}
            scope["ZERO"], scope["ONE"] = 0, mask
            cache[current] = eval(code, {}, scope) & mask
        return cache[net]

    def table(self, net, variables):
        """Truth table of a net over ordered leaves."""
        mask, words = PATTERNS.get(len(variables)) or patterns(len(variables))
        cache = self.tables.setdefault(variables, {})
        values = dict(zip(variables, words))
        return self.evaluate(net, values.__getitem__, cache, mask)

    def signature(self, net):
        mask = (1 << RANDOM_BITS) - 1

        def word(leaf):
            digest = b"".join(hashlib.sha256(f"{leaf}/{part}".encode()).digest() for part in range(RANDOM_BITS // 256))
            return int.from_bytes(digest, "little") & mask

        return self.evaluate(net, word, self.signatures, mask)


def same_function(first, first_net, second, second_net):
    first_support = first.support(first_net)
    second_support = second.support(second_net)
    if first_support is not None and second_support is not None:
        if first_support != second_support:
            return False
        if len(first_support) <= EXACT_LIMIT:
            variables = tuple(sorted(first_support))
            return first.table(first_net, variables) == second.table(second_net, variables)
    return first.signature(first_net) == second.signature(second_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="the base layout's netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--max-fanout", type=int, required=True, help="loads that a reused base net may reach")
    parser.add_argument("--output", required=True, help="patch as Tcl lists")
    parser.add_argument("--json", help="the same patch, with the loads of reused nets, as JSON")
    parser.add_argument("--buffer", default="sg13g2_buf_1", help="buffer for a register output or port at its limit")
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    started = time.time()
    library = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)

    print(f"eco: netlists read in {time.time() - started:.0f} s", flush=True)

    # register inputs whose function changed
    changed = []
    for name, (master, connections) in sorted(new.instances.items()):
        if not library[master]["leaf"] or "clock" not in library[master]["pins"].values():
            continue
        if name not in layout.instances:
            raise SystemExit(f"eco: register {name} of the new netlist is not in the base layout")
        held = layout.instances[name][1]
        for pin, net in sorted(connections.items()):
            if direction(library[master], pin) != "input":
                continue
            if pin not in held:
                raise SystemExit(f"eco: register {name} has no pin {pin} in the base layout")
            if not same_function(new, net, layout, held[pin]):
                changed.append((name, pin))
    print(f"eco: {len(changed)} register inputs changed: {', '.join(f'{name}/{pin}' for name, pin in changed)}",
          flush=True)

    print(f"eco: registers compared in {time.time() - started:.0f} s", flush=True)

    # base nets by the leaves that they read
    by_support = defaultdict(list)
    for net in sorted(layout.drivers):
        support = layout.support(net)
        if support is not None and layout.leaf(net) is None:
            by_support[support].append(net)

    # The changed inputs' cones, each net after every net that reads it, so
    # that a net's loads in the patch are known when it is placed.
    order = []
    seen = set()
    for name, pin in changed:
        stack = [(new.instances[name][1][pin], False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if new.leaf(current) is None:
                stack.extend((source, False) for source in new.inputs(current)[1].values() if source not in seen)
    order.reverse()

    # Each net of the cone is a base net of the same function that has room
    # for its new loads, or else its gate is copied.
    loads = Counter(new.instances[name][1][pin] for name, pin in changed)
    layout_loads = Counter()
    for master, connections in layout.instances.values():
        for pin, net in connections.items():
            if direction(library[master], pin) == "input":
                layout_loads[net] += 1
    mapping = {}
    copies = []
    buffers = []
    added_for_buffers = Counter()
    reused = set()
    for net in order:
        if not loads[net]:
            continue
        leaf = new.leaf(net)
        if leaf is not None:
            # A register output or port keeps to the fanout limit too: a
            # base net of the same function with room, or a new buffer.
            name, pin = leaf.rsplit("/", 1)
            held = net if name == "port" else layout.instances[name][1].get(pin)
            if held is None or held not in layout.drivers:
                raise SystemExit(f"eco: {leaf} has no net in the base layout")
            candidates = [held] + [candidate for candidate in by_support.get(new.support(net), [])
                                   if same_function(new, net, layout, candidate)]
            roomy = [candidate for candidate in candidates
                     if layout_loads[candidate] + loads[net] <= arguments.max_fanout]
            if roomy:
                mapping[net] = roomy[0] if roomy[0] == held else min(
                    roomy, key=lambda candidate: (layout_loads[candidate], candidate))
                reused.add(mapping[net])
                continue
            if layout_loads[held] + 1 > arguments.max_fanout:
                raise SystemExit(f"eco: {held} has {layout_loads[held]} loads and no room for a buffer")
            mapping[net] = f"{arguments.prefix}_net_{len(copies) + len(buffers)}"
            buffers.append((mapping[net], held))
            reused.add(held)
            added_for_buffers[held] += 1
            continue
        candidates = [candidate for candidate in by_support.get(new.support(net), [])
                      if layout_loads[candidate] + loads[net] <= arguments.max_fanout
                      and same_function(new, net, layout, candidate)]
        if candidates:
            mapping[net] = min(candidates, key=lambda candidate: (layout_loads[candidate], candidate))
            reused.add(mapping[net])
            continue
        mapping[net] = f"{arguments.prefix}_net_{len(copies)}"
        copies.append(net)
        for source in new.inputs(net)[1].values():
            loads[source] += 1

    cells = []
    new_nets = {net: mapping[net] for net in copies}
    for index, (net, held) in enumerate(buffers):
        new_nets[net] = net
        cells.append((f"{arguments.prefix}_cell_{len(cells)}", arguments.buffer, {"A": held, "X": net}))
    for net in reversed(copies):
        driver, output_pin = new.drivers[net]
        master, connections = new.instances[driver]
        pins = {output_pin: mapping[net]}
        for pin, source in sorted(connections.items()):
            if direction(library[master], pin) == "input":
                pins[pin] = mapping[source]
        cells.append((f"{arguments.prefix}_cell_{len(cells)}", master, pins))
    added_loads = Counter(added_for_buffers)
    for net in order:
        if loads[net] and mapping[net] in reused and not mapping[net].startswith(f"{arguments.prefix}_net_"):
            added_loads[mapping[net]] += loads[net]

    reconnections = [(name, pin, mapping[new.instances[name][1][pin]]) for name, pin in changed]

    def tcl(word):
        return "{" + word + "}"

    with open(arguments.output, "w") as output:
        output.write(f"# generated by flow/eco_patch.py from {arguments.new} and {arguments.layout}\n")
        output.write("set eco_registers {\n")
        for name, pin, net in reconnections:
            output.write(f"  {{{tcl(name)} {pin} {tcl(net)}}}\n")
        output.write("}\nset eco_nets {\n")
        for net in new_nets.values():
            output.write(f"  {tcl(net)}\n")
        output.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            joined = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            output.write(f"  {{{name} {master} {{{joined}}}}}\n")
        output.write("}\n")

    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"generated_by": "flow/eco_patch.py", "new": arguments.new, "layout": arguments.layout,
                       "max_fanout": arguments.max_fanout,
                       "registers": [{"instance": name, "pin": pin, "net": net} for name, pin, net in reconnections],
                       "nets": list(new_nets.values()),
                       "cells": [{"name": name, "master": master, "pins": pins} for name, master, pins in cells],
                       "reused": {net: {"loads": layout_loads[net], "added": added_loads[net]}
                                  for net in sorted(reused)}}, output, indent=1)

    masters = Counter(master for _, master, _ in cells)
    print(f"eco: {len(cells)} cells copied ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    print(f"eco: {len(new_nets)} new nets; base nets given new loads: {len(reused)}")
    for net in sorted(reused):
        print(f"eco:   {net}: {layout_loads[net]} loads, {added_loads[net]} added")


if __name__ == "__main__":
    main()
