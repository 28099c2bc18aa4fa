#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_([a-z][0-9]{2})_([a-z0-9]+)$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")
KIT_PREFIX = "sg13g2_"
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0",
                    "supply1", "assign", "parameter", "localparam", "defparam", "specify", "endspecify"}
NETLIST_TOKEN = re.compile(r"\\\S+|//.*|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DETAILS = 10

Macro = collections.namedtuple("Macro", "name kind width height inputs outputs")


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        name = None
        pin = None
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"kind": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == name and pin is None:
                    name = None
                elif keyword == "PIN" and len(words) > 1 and pin is None:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and keyword in ("DIRECTION", "USE") and len(words) > 1:
                    macros[name]["pins"][pin][keyword.lower()] = words[1]
                elif pin is None and keyword == "CLASS" and macros[name]["kind"] is None:
                    macros[name]["kind"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and keyword == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))

    known = {}
    for name, fields in macros.items():
        if fields["size"] is None or fields["kind"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE or CLASS")
        signals = {pin: values["direction"] for pin, values in fields["pins"].items()
                   if values["use"] not in ("POWER", "GROUND")}
        inputs = tuple(sorted(pin for pin, direction in signals.items() if direction == "INPUT"))
        outputs = tuple(sorted(pin for pin, direction in signals.items() if direction in ("OUTPUT", "INOUT")))
        known[name] = Macro(name, fields["kind"], fields["size"][0], fields["size"][1], inputs, outputs)
    if not known:
        raise ReadError("no MACRO in the LEF files")
    return known


def netlist_area(path, macros):
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    area = 0.0
    instances = 0
    unknown = collections.Counter()
    statement = []
    in_comment = False
    with source:
        for line in source:
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", " ", line)
            start = line.find("/*")
            if start >= 0:
                line = line[:start]
                in_comment = True
            for token in NETLIST_TOKEN.findall(line):
                if token.startswith("//"):
                    break
                if token == ";" or token == "endmodule":
                    statement = []
                    continue
                if len(statement) < 3:
                    statement.append(token)
                    if len(statement) == 3 and statement[2] == "(" and statement[0] not in NETLIST_KEYWORDS:
                        cell = statement[0]
                        macro = macros.get(cell)
                        if macro is None:
                            unknown[cell] += 1
                        elif macro.kind.startswith("CORE"):
                            area += macro.width * macro.height
                            instances += 1
    if unknown:
        cell, count = unknown.most_common(1)[0]
        raise ReadError(f"{sum(unknown.values())} netlist instances of masters that the LEF files lack, "
                        f"such as {cell} ({count})")
    if instances == 0:
        raise ReadError(f"no standard cells in {path}")
    return area, instances


def footprint(macro, x, y, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def read_components(source, count, units, macros, design):
    cells = []
    spares = {}
    misnamed = []
    unknown = collections.Counter()
    found = 0
    words = []
    for line in source:
        if line.startswith("END COMPONENTS"):
            break
        words.extend(line.split())
        if not words or words[-1] != ";":
            continue
        statement, words = words, []
        if statement[0] != "-":
            raise ReadError(f"unexpected COMPONENTS line: {' '.join(statement)[:80]}")
        found += 1
        name = unescape(statement[1])
        master = statement[2]
        status = "UNPLACED"
        location = None
        for index, word in enumerate(statement):
            if word == "+" and index + 1 < len(statement) and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = statement[index + 1]
                location = (int(statement[index + 3]) / units, int(statement[index + 4]) / units,
                            statement[index + 6])
            elif word == "+" and index + 1 < len(statement) and statement[index + 1] == "UNPLACED":
                status = "UNPLACED"
        macro = macros.get(master)
        if macro is None:
            unknown[master] += 1
            continue
        box = footprint(macro, *location) if location else None
        match = SPARE.match(name)
        if match:
            spares[name] = {"cluster": match.group(1), "role": match.group(2), "macro": macro,
                            "status": status, "box": box}
        elif name.startswith("spare_"):
            misnamed.append(name)
        elif box and macro.kind.startswith("CORE") and not FILLER.match(master) and "SPACER" not in macro.kind:
            cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    else:
        raise ReadError(f"no END COMPONENTS in {design}")
    if unknown:
        master, number = unknown.most_common(1)[0]
        raise ReadError(f"{sum(unknown.values())} components of masters that the LEF files lack, "
                        f"such as {master} ({number})")
    if found != count:
        raise ReadError(f"COMPONENTS declares {count} and holds {found}")
    return cells, spares, misnamed


def net_pins(words):
    pins = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            if end - index >= 3:
                pins.append((unescape(words[index + 1]), words[index + 2]))
            index = end + 1
        elif word in ("+", ";"):
            break
        else:
            index += 1
    return pins


def read_nets(source, count, design):
    nets = {}
    found = 0
    header = None
    for line in source:
        if line.startswith("END NETS"):
            break
        if header is None:
            stripped = line.lstrip()
            if not stripped.startswith("- "):
                continue
            header = []
            found += 1
        header.extend(line.split())
        if "+" not in header and ";" not in header:
            continue
        pins = net_pins(header)
        if any(instance.startswith("spare_") for instance, _ in pins):
            nets[unescape(header[1])] = pins
        header = None
    else:
        raise ReadError(f"no END NETS in {design}")
    if found != count:
        raise ReadError(f"NETS declares {count} and holds {found}")
    return nets


def read_def(path, macros):
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    units = None
    components = None
    nets = None
    ended = False
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                if units is None:
                    raise ReadError(f"no UNITS DISTANCE MICRONS ahead of COMPONENTS in {path}")
                components = read_components(source, int(line.split()[1]), units, macros, path)
            elif line.startswith("NETS "):
                nets = read_nets(source, int(line.split()[1]), path)
            elif line.startswith("END DESIGN"):
                ended = True
    if components is None:
        raise ReadError(f"no COMPONENTS section in {path}")
    if nets is None:
        raise ReadError(f"no NETS section in {path}")
    if not ended:
        raise ReadError(f"no END DESIGN in {path}")
    return components + (nets,)


def read_bound(path):
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    names = []
    with source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(unescape(words[0]))
    return names


def parse_mix(text):
    counts = collections.Counter()
    roles = {}
    for item in text.split(","):
        master, _, value = item.strip().partition("=")
        if not master or not value:
            raise ReadError(f"mix entry '{item}' is not MASTER=COUNT or MASTER=ROLE+ROLE")
        if not master.startswith(KIT_PREFIX):
            master = KIT_PREFIX + master
        if value.isdigit():
            counts[master] = int(value)
        else:
            names = value.split("+")
            counts[master] = len(names)
            for role in names:
                roles[role] = master
    return counts, roles


def short(master):
    return master[len(KIT_PREFIX):] if master.startswith(KIT_PREFIX) else master


def cluster_centres(spares):
    boxes = {}
    for spare in spares.values():
        box = spare["box"]
        if box is None:
            continue
        cluster = spare["cluster"]
        if cluster in boxes:
            old = boxes[cluster]
            boxes[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        else:
            boxes[cluster] = box
    return {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in boxes.items()}


def nearest_distances(cells, centres, bucket):
    # A cluster can be nearest to a cell of a bucket only when its least
    # distance to the bucket is within the greatest distance of the cluster
    # that bounds the bucket best, so the other clusters are skipped.
    buckets = collections.defaultdict(list)
    for index, (_, x, y) in enumerate(cells):
        buckets[(int(x // bucket), int(y // bucket))].append(index)
    results = [None] * len(cells)
    for (column, row), members in buckets.items():
        left, bottom = column * bucket, row * bucket
        right, top = left + bucket, bottom + bucket
        bounds = []
        for cluster, (cx, cy) in centres.items():
            low = max(left - cx, 0.0, cx - right) + max(bottom - cy, 0.0, cy - top)
            high = max(abs(cx - left), abs(cx - right)) + max(abs(cy - bottom), abs(cy - top))
            bounds.append((low, high, cluster, cx, cy))
        ceiling = min(bound[1] for bound in bounds)
        candidates = [(cluster, cx, cy) for low, _, cluster, cx, cy in bounds if low <= ceiling]
        for index in members:
            _, x, y = cells[index]
            results[index] = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in candidates)
    return results


def report(passed, measure, text, details=()):
    print(f"{'PASS' if passed else 'FAIL'} {measure} {text}")
    for detail in details[:DETAILS]:
        print(f"  {detail}")
    if len(details) > DETAILS:
        print(f"  and {len(details) - DETAILS} more")
    return passed


def check_area(area, synthesized, synthesized_count, options):
    share = 100.0 * area / synthesized
    passed = options.min_area <= share <= options.max_area
    text = (f"{area:.1f} um2 of spares is {share:.2f}% of {synthesized:.1f} um2 of {synthesized_count} "
            f"synthesized standard cells, limits {options.min_area:.2f}% to {options.max_area:.2f}%")
    return report(passed, "area", text)


def check_distance(cells, centres, options, description="spare cluster"):
    if not centres:
        return report(False, "distance", f"no placed {description}")
    if not cells:
        return report(False, "distance", "no placed standard cells")
    results = nearest_distances(cells, centres, options.max_distance / 4)
    over = sum(1 for distance, _ in results if distance > options.max_distance)
    worst = max(range(len(cells)), key=lambda index: results[index][0])
    name, x, y = cells[worst]
    distance, cluster = results[worst]
    text = (f"{over} of {len(cells)} cells over {options.max_distance:g} um from a {description}, "
            f"the farthest {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from {cluster}")
    return report(over == 0, "distance", text)


def check_types(spares, misnamed, counts, roles):
    clusters = collections.defaultdict(list)
    for name, spare in sorted(spares.items()):
        clusters[spare["cluster"]].append((name, spare))
    differences = [f"{name} does not follow spare_<cluster>_<role>" for name in sorted(misnamed)]
    wrong = set()
    for cluster, members in sorted(clusters.items()):
        held = collections.Counter(spare["macro"].name for _, spare in members)
        missing = counts - held
        extra = held - counts
        if missing or extra:
            wrong.add(cluster)
            parts = [f"lacks {number} {short(master)}" for master, number in sorted(missing.items())]
            parts += [f"has {number} {short(master)} more" for master, number in sorted(extra.items())]
            differences.append(f"{cluster} " + ", ".join(parts))
        for name, spare in members:
            role = spare["role"]
            master = spare["macro"].name
            if role in roles and roles[role] != master:
                wrong.add(cluster)
                differences.append(f"{name} is {short(master)}, its role takes {short(roles[role])}")
            elif role not in roles and roles and (master not in counts or master in roles.values()):
                wrong.add(cluster)
                differences.append(f"{name} has an unknown role {role}")
    text = f"{len(wrong)} of {len(clusters)} clusters differ from the mix"
    if misnamed:
        text += f", {len(misnamed)} instances named spare_ outside the convention"
    return report(not differences, "types", text, differences)


def check_ties(spares, nets, pin_nets, options, exempt=frozenset()):
    problems = []
    inputs = 0
    loads = {}
    for name, spare in sorted(spares.items()):
        macro = spare["macro"]
        if macro.inputs or len(macro.outputs) != 1:
            continue
        for net in pin_nets.get((name, macro.outputs[0]), []):
            loads[net] = len(nets[net]) - 1
    for name, spare in sorted(spares.items()):
        macro = spare["macro"]
        if name in exempt:
            continue
        for pin in macro.inputs:
            inputs += 1
            on = pin_nets.get((name, pin), [])
            if not on:
                problems.append(f"{name} {pin} is unconnected")
                continue
            if len(on) > 1:
                problems.append(f"{name} {pin} is on {len(on)} nets")
                continue
            drivers = [(instance, driver_pin) for instance, driver_pin in nets[on[0]]
                       if instance in spares and not spares[instance]["macro"].inputs
                       and driver_pin in spares[instance]["macro"].outputs]
            others = [instance for instance, _ in nets[on[0]] if instance not in spares]
            if len(drivers) != 1:
                problems.append(f"{name} {pin} on net {on[0]} is driven by {len(drivers)} spare ties")
            elif spares[drivers[0][0]]["cluster"] != spare["cluster"]:
                problems.append(f"{name} {pin} on net {on[0]} is tied by {drivers[0][0]} of another cluster")
            elif others:
                problems.append(f"{name} {pin} on net {on[0]} shares it with {others[0]}")
    heaviest = max(loads.values(), default=0)
    for net, number in sorted(loads.items()):
        if number > options.max_tie_loads:
            problems.append(f"tie net {net} has {number} loads")
    if inputs == 0:
        problems.append("no spare gate or flop has an input")
    text = (f"{len(problems)} faults over {inputs} spare inputs, "
            f"at most {heaviest} loads on a tie (limit {options.max_tie_loads})")
    return report(not problems, "ties", text, problems)


def check_loads(spares, nets, pin_nets, exempt=frozenset()):
    loaded = []
    outputs = 0
    for name, spare in sorted(spares.items()):
        macro = spare["macro"]
        if not macro.inputs or name in exempt:
            continue
        for pin in macro.outputs:
            outputs += 1
            for net in pin_nets.get((name, pin), []):
                others = [member for member in nets[net] if member != (name, pin)]
                if others:
                    loaded.append(f"{name} {pin} on net {net} with {len(others)} other pins, "
                                  f"such as {' '.join(others[0])}")
    text = f"{len(loaded)} of {outputs} spare outputs on nets with other pins"
    return report(not loaded and outputs > 0, "loads", text, loaded)


def bound_spares(spares, nets, pin_nets):
    tie_nets = collections.defaultdict(set)
    for name, spare in spares.items():
        macro = spare["macro"]
        if not macro.inputs and len(macro.outputs) == 1:
            tie_nets[spare["cluster"]].update(pin_nets.get((name, macro.outputs[0]), []))

    # A tie always has loads, so it counts as bound only when its net
    # reaches a pin outside its own cluster.
    bound = set()
    for name, spare in spares.items():
        macro = spare["macro"]
        cluster = spare["cluster"]
        for pin in macro.inputs:
            if any(net not in tie_nets[cluster] for net in pin_nets.get((name, pin), [])):
                bound.add(name)
        for pin in macro.outputs:
            for net in pin_nets.get((name, pin), []):
                others = [instance for instance, other in nets[net] if (instance, other) != (name, pin)]
                if macro.inputs and others:
                    bound.add(name)
                elif any(instance not in spares or spares[instance]["cluster"] != cluster for instance in others):
                    bound.add(name)
    return bound


def check_bound(listed, spares, bound, pin_nets):
    problems = []
    seen = set()
    for name in listed:
        if name in seen:
            problems.append(f"{name} is listed more than once")
            continue
        seen.add(name)
        if name not in spares:
            problems.append(f"{name} matches no spare")
        elif name not in bound:
            problems.append(f"{name} is listed and not bound")
        else:
            macro = spares[name]["macro"]
            problems += [f"{name} {pin} is unconnected" for pin in macro.inputs if not pin_nets.get((name, pin))]
    problems += [f"{name} is bound and not listed" for name in sorted(bound - seen)]
    good = len(seen & bound)
    if not listed:
        problems.append("the list names no spare")
    text = f"{good} of {len(seen)} listed spares bound, {len(bound)} spares bound in the layout"
    return report(not problems, "bound", text, problems)


def report_field(spares, bound):
    members = collections.defaultdict(list)
    for name, spare in sorted(spares.items()):
        members[spare["cluster"]].append(name)
    used = sorted({spares[name]["cluster"] for name in bound})
    print(f"field {len(members)} clusters, {len(members) - len(used)} whole, {len(used)} used, "
          f"{len(spares) - len(bound)} of {len(spares)} spares free")
    for cluster in used:
        roles = [spares[name]["role"] for name in members[cluster] if name in bound]
        print(f"field used {cluster} {' '.join(roles)}, {len(members[cluster]) - len(roles)} free")
    totals = collections.Counter(spare["macro"].name for spare in spares.values())
    free = collections.Counter(spare["macro"].name for name, spare in spares.items() if name not in bound)
    for master in sorted(totals):
        print(f"field free {short(master)} {free[master]} of {totals[master]}")


def check_status(spares):
    loose = [f"{name} is {spare['status']}" for name, spare in sorted(spares.items()) if spare["status"] != "FIXED"]
    return report(not loose, "status", f"{len(loose)} of {len(spares)} spares not FIXED", loose)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--mix", required=True, help="cells of one cluster, MASTER=COUNT or MASTER=ROLE+ROLE")
    parser.add_argument("--min-area", type=float, default=1.0, help="percent of the synthesized cell area")
    parser.add_argument("--max-area", type=float, default=1.5, help="percent of the synthesized cell area")
    parser.add_argument("--max-distance", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--bound", help="list of spares that an ECO binds, one instance name a line")
    options = parser.parse_args()

    try:
        counts, roles = parse_mix(options.mix)
        macros = read_lefs(options.lef)
        for master in counts:
            if master not in macros:
                raise ReadError(f"mix cell {master} is not in the LEF files")
        synthesized, synthesized_count = netlist_area(options.netlist, macros)
        cells, spares, misnamed, nets = read_def(options.def_file, macros)
        listed = read_bound(options.bound) if options.bound else None
    except (ReadError, ValueError, IndexError) as error:
        print(f"FAIL read {error}")
        print("SPARES FAIL")
        return 1

    # connectivity of spare pins
    pin_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for pin in pins:
            if pin[0] in spares:
                pin_nets[pin].append(net)

    centres = cluster_centres(spares)
    clusters = {spare["cluster"] for spare in spares.values()}
    area = sum(spare["macro"].width * spare["macro"].height for spare in spares.values())
    print(f"spares {len(clusters)} clusters, {len(spares)} instances, {area:.1f} um2, "
          f"beside {len(cells)} placed standard cells")
    if not spares:
        print("FAIL spares no instance is named spare_<cluster>_<role>")
        print("SPARES FAIL")
        return 1

    # bound spares, from the layout
    bound = set()
    targets = centres
    description = "spare cluster"
    if listed is not None:
        bound = bound_spares(spares, nets, pin_nets)
        free = {spare["cluster"] for name, spare in spares.items() if spare["macro"].inputs and name not in bound}
        targets = {cluster: centre for cluster, centre in centres.items() if cluster in free}
        description = "spare cluster with a free gate or flop"
    exempt = bound & set(listed or ())

    results = [
        check_area(area, synthesized, synthesized_count, options),
        check_distance(cells, targets, options, description),
        check_types(spares, misnamed, counts, roles),
    ]
    if listed is not None:
        results.append(check_bound(listed, spares, bound, pin_nets))
    results += [
        check_ties(spares, nets, pin_nets, options, exempt),
        check_loads(spares, nets, pin_nets, exempt),
        check_status(spares),
    ]
    if listed is not None:
        report_field(spares, bound)
    passed = all(results)
    print("SPARES PASS" if passed else "SPARES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
