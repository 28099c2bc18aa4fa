#!/usr/bin/env python3
"""Write a copy of a final DEF without one spare cluster, its pins and the
nets that only its cells held, for the spare check's fault case. Without a
cluster named, the one whose removal leaves a cell farthest from the others
is taken."""
import collections
import math
import re
import sys

SPARE = re.compile(r"^spare_([a-z][0-9]{2})_([a-z0-9]+)$")
LOGIC = re.compile(r"^sg13g2_(?!fill_|decap_)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\) ?")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def component(statement, units):
    words = statement.split()
    status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
    origin = (int(words[status + 2]) / units, int(words[status + 3]) / units) if status is not None else None
    return unescape(words[1]), words[2], origin


def statements(source, end):
    """Yield each statement of a section as the text of its lines."""
    pending = []
    for line in source:
        if line.startswith(end):
            if pending:
                yield "".join(pending)
            yield line
            return
        if line.lstrip().startswith("- ") and pending:
            yield "".join(pending)
            pending = []
        pending.append(line)


def header(net):
    """The part of a net statement ahead of its first option."""
    cut = net.find(" + ")
    return net if cut < 0 else net[:cut]


def farthest_cluster(clusters, cells):
    # placement origins stand in for centres, which is close enough to rank clusters
    centres = {}
    for cluster, origins in clusters.items():
        xs = [x for x, _ in origins]
        ys = [y for _, y in origins]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    loss = collections.defaultdict(float)
    for x, y in cells:
        best = second = math.inf
        owner = None
        for cluster, (cx, cy) in centres.items():
            distance = abs(x - cx) + abs(y - cy)
            if distance < best:
                best, second, owner = distance, best, cluster
            elif distance < second:
                second = distance
        loss[owner] = max(loss[owner], second)
    return max(loss, key=loss.get), loss


def survey(path, named):
    clusters = collections.defaultdict(list)
    cells = []
    emptied = set()
    units = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for statement in statements(source, "END COMPONENTS"):
                    if not statement.lstrip().startswith("- "):
                        continue
                    name, master, origin = component(statement, units)
                    match = SPARE.match(name)
                    if match and origin:
                        clusters[match.group(1)].append(origin)
                    elif origin and LOGIC.match(master):
                        cells.append(origin)
                if not clusters:
                    sys.exit(f"no spare cluster in {path}")
                cluster = named
                if cluster is None:
                    cluster, loss = farthest_cluster(clusters, cells)
                    print(f"removing {cluster} leaves a cell {loss[cluster]:.1f} um from the nearest cluster")
                elif cluster not in clusters:
                    sys.exit(f"no spare cluster {cluster} in {path}")
            elif line.startswith("NETS "):
                for statement in statements(source, "END NETS"):
                    pins = PIN.findall(header(statement))
                    if pins and all(SPARE.match(unescape(instance)) and
                                    SPARE.match(unescape(instance)).group(1) == cluster for instance, _ in pins):
                        emptied.add(statement.split()[1])
    return cluster, len(clusters[cluster]), emptied


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: remove_spare_cluster.py DEF_IN DEF_OUT [CLUSTER]")
    source_path, target_path = sys.argv[1:3]
    cluster, removed, emptied = survey(source_path, sys.argv[3] if len(sys.argv) == 4 else None)

    def in_cluster(instance):
        match = SPARE.match(unescape(instance))
        return bool(match) and match.group(1) == cluster

    # copy with the cluster's components, pins and own nets left out
    dropped_pins = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                target.write(f"COMPONENTS {int(line.split()[1]) - removed} ;\n")
                for statement in statements(source, "END COMPONENTS"):
                    words = statement.split()
                    if words and words[0] == "-" and in_cluster(words[1]):
                        continue
                    target.write(statement)
            elif line.startswith("NETS "):
                target.write(f"NETS {int(line.split()[1]) - len(emptied)} ;\n")
                for statement in statements(source, "END NETS"):
                    words = statement.split()
                    if words and words[0] == "-" and words[1] in emptied:
                        continue
                    pins = header(statement)
                    kept = PIN.sub(lambda pin: "" if in_cluster(pin.group(1)) else pin.group(0), pins)
                    if kept != pins:
                        dropped_pins += len(PIN.findall(pins)) - len(PIN.findall(kept))
                        statement = re.sub(r"\n[ \t]*(?=\n)", "", kept) + statement[len(pins):]
                    target.write(statement)
            else:
                target.write(line)
    print(f"removed cluster {cluster}: {removed} components, {len(emptied)} nets and {dropped_pins} pins "
          f"of other nets")


if __name__ == "__main__":
    main()
