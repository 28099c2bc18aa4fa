"""Binding of a functional patch to the spare cells of a routed layout.

A metal-only change creates, moves and resizes no cell: every gate of the
patch is taken by a free spare gate whose function is the same, or whose
function is the same once its other inputs are held on the cluster's tie
nets (a NAND2 with one input high as an inverter, say). Spares are chosen
by the wire that they add: each gate goes to the free spare that adds the
least half-perimeter to the nets that it joins, scarce gate types first,
and every gate is then bound again in turn while that lowers the total.

A spare is passed over when a pin that it would use lies under another
net's wire that the change keeps, since no cell may move and the router
would find no access to it. Rejected spares are listed with the net.
"""

import argparse
import itertools
import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty  # noqa: E402

PASSES = 6
UNITS = 1000.0
# wire, in database units, that a spare input held on a tie counts for, so
# that a gate of the same function wins over a larger one at equal wire
TIE_COST = 5000


def truth_table(cell, output, order, constants):
    """The output's table over the pins in order, other inputs held at constants."""
    code = cell["functions"][output][1]
    count = len(order)
    size = 1 << count
    mask = (1 << size) - 1
    words = {}
    for index, pin in enumerate(order):
        word = 0
        for row in range(size):
            if row >> index & 1:
                word |= 1 << row
        words[pin] = word
    for pin, value in constants.items():
        words[pin] = mask if value else 0
    words["ZERO"], words["ONE"] = 0, mask
    return eval(code, {}, words) & mask


def inputs_of(cell):
    return sorted(pin for pin, kind in cell["pins"].items() if kind == "input")


def outputs_of(cell):
    return sorted(pin for pin, kind in cell["pins"].items() if kind == "output")


def matches(library, patch_master, spare_master):
    """Ways a spare master computes a patch master: pin map and tied pins, fewest ties first."""
    patch, spare = library[patch_master], library[spare_master]
    if spare["leaf"] or patch["leaf"]:
        return []
    patch_inputs, spare_inputs = inputs_of(patch), inputs_of(spare)
    if len(outputs_of(patch)) != 1 or len(outputs_of(spare)) != 1 or len(spare_inputs) < len(patch_inputs):
        return []
    patch_output, spare_output = outputs_of(patch)[0], outputs_of(spare)[0]
    wanted = truth_table(patch, patch_output, patch_inputs, {})
    found = []
    for chosen in itertools.permutations(spare_inputs, len(patch_inputs)):
        rest = [pin for pin in spare_inputs if pin not in chosen]
        for values in itertools.product((0, 1), repeat=len(rest)):
            constants = dict(zip(rest, values))
            if truth_table(spare, spare_output, list(chosen), constants) == wanted:
                found.append(({**dict(zip(patch_inputs, chosen)), patch_output: spare_output}, constants))
    found.sort(key=lambda match: len(match[1]))
    return found


def read_sites(path):
    spares = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare" and len(words) == 7:
                name, cluster, role, master, x, y = words[1:]
                spares[name] = {"cluster": cluster, "role": role, "master": master,
                                "location": (int(x), int(y)), "pins": {}}
            elif words[0] == "pin" and len(words) == 7:
                name, pin, x, y, net, covering = words[1:]
                spares[name]["pins"][pin] = {"at": (int(x), int(y)), "net": None if net == "-" else net,
                                             "covering": [] if covering == "-" else covering.split(",")}
            else:
                raise SystemExit(f"eco: cannot read '{line.strip()[:80]}' in {path}")
    if not spares:
        raise SystemExit(f"eco: no spare in {path}")
    return spares


def read_pins(path):
    nets = defaultdict(list)
    registers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "netpin" and len(words) == 6:
                nets[words[1]].append((words[2], words[3], int(words[4]), int(words[5])))
            elif words[0] == "register" and len(words) == 5:
                registers[(words[1], words[2])] = (int(words[3]), int(words[4]))
            else:
                raise SystemExit(f"eco: cannot read '{line.strip()[:80]}' in {path}")
    return nets, registers


def tie_value(net):
    if net and net.startswith("spare_"):
        if "_tielo" in net:
            return 0
        if "_tiehi" in net:
            return 1
    return None


def half_perimeter(points):
    if len(points) < 2:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the patch as JSON, from flow/eco_patch.py")
    parser.add_argument("--sites", required=True, help="spares and their pin access, from flow/eco_sites.tcl")
    parser.add_argument("--pins", required=True, help="pins of the patch's base nets, from flow/eco_sites.tcl")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--output", required=True, help="the binding as Tcl lists")
    parser.add_argument("--bound", required=True, help="the list of bound spares")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    patch = json.load(open(arguments.patch))
    spares = read_sites(arguments.sites)
    base_pins, register_pins = read_pins(arguments.pins)
    cells = patch["cells"]
    if not cells:
        raise SystemExit("eco: the patch has no gate to bind")
    for cell in cells:
        if library[cell["master"]]["leaf"]:
            raise SystemExit(f"eco: {cell['name']} is a {cell['master']}; a register from the spares would be "
                             "off the scan chains, and this stage binds gates only")

    # ways each spare master computes each patch master
    ways = {}
    for master in sorted({cell["master"] for cell in cells}):
        for spare_master in sorted({spare["master"] for spare in spares.values()}):
            found = matches(library, master, spare_master)
            if found:
                ways[(master, spare_master)] = found
        if not any(key[0] == master for key in ways):
            raise SystemExit(f"eco: no spare type computes {master}")

    tie_loads = Counter()
    ties_of_cluster = defaultdict(set)
    for spare in spares.values():
        for pin in spare["pins"].values():
            if tie_value(pin["net"]) is not None:
                tie_loads[pin["net"]] += 1
                ties_of_cluster[spare["cluster"]].add(pin["net"])

    # nets that the change reroutes whatever the binding: base nets that gain a load
    rerouted = set(patch["reused"])

    def connections(cell, name, way):
        """Pin to net of a spare bound to a patch cell, and the pins that move."""
        pin_map, constants = way
        spare = spares[name]
        result = {}
        for patch_pin, net in cell["pins"].items():
            result[pin_map[patch_pin]] = net
        for pin, value in constants.items():
            current = spare["pins"][pin]["net"]
            if tie_value(current) == value:
                result[pin] = current
            else:
                choices = sorted((tie_loads[net], net) for net in ties_of_cluster[spare["cluster"]]
                                 if tie_value(net) == value)
                if not choices:
                    return None
                result[pin] = choices[0][1]
        return result

    def access(name, wiring):
        """The first pin that a kept wire covers, or None."""
        spare = spares[name]
        moving = {spare["pins"][pin]["net"] for pin, net in wiring.items() if spare["pins"][pin]["net"] != net}
        for pin, net in sorted(wiring.items()):
            if spare["pins"][pin]["net"] == net:
                continue
            kept = [other for other in spare["pins"][pin]["covering"]
                    if other not in rerouted and other not in moving]
            if kept:
                return f"pin {pin} under a wire of {kept[0]}"
        return None

    # candidates of each cell: (spare, way, wiring), pin access tested once
    rejected = {}
    candidates = {}
    for cell in cells:
        options = []
        for name, spare in sorted(spares.items()):
            for way in ways.get((cell["master"], spare["master"]), [])[:1]:
                wiring = connections(cell, name, way)
                if wiring is None:
                    continue
                if any(spare["pins"][pin]["net"] is not None and tie_value(spare["pins"][pin]["net"]) is None
                       for pin in wiring):
                    continue
                reason = access(name, wiring)
                if reason:
                    rejected[name] = reason
                    continue
                options.append((name, way, wiring))
        if not options:
            raise SystemExit(f"eco: no free spare with pin access computes {cell['name']} ({cell['master']})")
        candidates[cell["name"]] = options

    by_name = {cell["name"]: cell for cell in cells}
    bound = {}

    def points(net, skip):
        """Known pins of a net: base pins, changed registers and bound spares other than skip."""
        result = [(x, y) for _, _, x, y in base_pins.get(net, [])]
        result += [at for (instance, pin), at in register_pins.items()
                   if any(register["net"] == net and register["instance"] == instance and register["pin"] == pin
                          for register in patch["registers"])]
        for cell_name, (name, _, wiring) in bound.items():
            if cell_name == skip:
                continue
            for pin, pin_net in wiring.items():
                if pin_net == net:
                    result.append(spares[name]["pins"][pin]["at"])
        return result

    def cost(cell, option):
        name, (_, constants), wiring = option
        total = TIE_COST * len(constants)
        for pin, net in wiring.items():
            if tie_value(net) is not None:
                continue
            known = points(net, cell["name"])
            total += half_perimeter(known + [spares[name]["pins"][pin]["at"]]) - half_perimeter(known)
        return total

    def free(option, cell_name):
        return all(holder[0] != option[0] for other, holder in bound.items() if other != cell_name)

    # scarce types first, then each cell again while the total falls
    scarcity = Counter(cell["master"] for cell in cells)
    order = sorted(cells, key=lambda cell: (len({option[0] for option in candidates[cell["name"]]})
                                            / scarcity[cell["master"]], cell["name"]))
    for cell in order:
        best = min((option for option in candidates[cell["name"]] if free(option, cell["name"])),
                   key=lambda option: (cost(cell, option), option[0]), default=None)
        if best is None:
            raise SystemExit(f"eco: the field has no free spare left for {cell['name']} ({cell['master']})")
        bound[cell["name"]] = best

    def total():
        nets = {net for _, _, wiring in bound.values() for net in wiring.values() if tie_value(net) is None}
        return sum(half_perimeter(points(net, None)) for net in nets)

    history = [total()]
    for _ in range(PASSES):
        for cell in cells:
            best = min((option for option in candidates[cell["name"]] if free(option, cell["name"])),
                       key=lambda option: (cost(cell, option), option[0]))
            bound[cell["name"]] = best
        history.append(total())
        if history[-1] >= history[-2]:
            break

    # tie nets that lose or gain loads
    tie_changes = Counter()
    for cell_name, (name, _, wiring) in bound.items():
        for pin, net in wiring.items():
            old = spares[name]["pins"][pin]["net"]
            if old != net:
                if tie_value(old) is not None:
                    tie_changes[old] -= 1
                if tie_value(net) is not None:
                    tie_changes[net] += 1
    for net, change in sorted(tie_changes.items()):
        if tie_loads[net] + change > arguments.max_tie_loads:
            raise SystemExit(f"eco: tie net {net} would drive {tie_loads[net] + change} loads")

    def tcl(word):
        return "{" + word + "}"

    with open(arguments.output, "w") as output:
        output.write(f"# generated by flow/eco_bind.py from {arguments.patch} and {arguments.sites}\n")
        output.write("set eco_bindings {\n")
        for cell in cells:
            name, _, wiring = bound[cell["name"]]
            joined = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(wiring.items()))
            output.write(f"  {{{name} {cell['name']} {{{joined}}}}}\n")
        output.write("}\n")

    with open(arguments.bound, "w") as output:
        output.write(f"# generated by flow/eco_bind.py: spare, master, the patch gate that it takes, "
                     f"the farthest pin of its nets (um)\n")
        for cell in cells:
            name, _, wiring = bound[cell["name"]]
            at = spares[name]["location"]
            far = max((abs(x - at[0]) + abs(y - at[1])
                       for net in wiring.values() if tie_value(net) is None
                       for x, y in points(net, cell["name"])), default=0)
            output.write(f"{name} {spares[name]['master']} {cell['name']} {cell['master']} {far / UNITS:.2f}\n")

    # report
    clusters = Counter(spares[name]["cluster"] for name, _, _ in bound.values())
    print(f"eco: {len(cells)} patch gates bound to spares in {len(clusters)} clusters "
          f"({', '.join(f'{cluster} {count}' for cluster, count in sorted(clusters.items()))})")
    for cell in cells:
        name, (_, constants), wiring = bound[cell["name"]]
        tied = ", ".join(f"{pin} on {wiring[pin]}" for pin in sorted(constants))
        print(f"eco:   {cell['name']} {cell['master']} -> {name} {spares[name]['master']}"
              + (f" ({tied})" if tied else ""))
    print(f"eco: estimated wire of the patch's nets {history[-1] / UNITS:.1f} um "
          f"(passes: {', '.join(f'{value / UNITS:.1f}' for value in history)})")
    print(f"eco: tie nets that change: {len(tie_changes)}")
    for net, change in sorted(tie_changes.items()):
        print(f"eco:   {net}: {tie_loads[net]} loads, {change:+d}")
    print(f"eco: {len(rejected)} spares passed over for pin access")
    for name, reason in sorted(rejected.items()):
        print(f"eco:   {name}: {reason}")


if __name__ == "__main__":
    main()
