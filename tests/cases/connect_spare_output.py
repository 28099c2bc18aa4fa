#!/usr/bin/env python3
"""Write a copy of a final DEF in which the output of the first cluster's
spare inverter joins a signal net of the nearest logic cell, for the spare
check's fault case."""
import re
import sys

SPARE = re.compile(r"^spare_([a-z][0-9]{2})_([a-z0-9]+)$")
LOGIC = re.compile(r"^sg13g2_(?!fill_|decap_|tielo|tiehi)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\) ?")
ROLE = "inv0"
OUTPUT = "Y"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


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


def survey(path):
    spares = {}
    cells = {}
    neighbour = None
    chosen = None
    holding = set()
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                for statement in statements(source, "END COMPONENTS"):
                    words = statement.split()
                    if not words or words[0] != "-" or "(" not in words:
                        continue
                    at = words.index("(")
                    origin = (int(words[at + 1]), int(words[at + 2]))
                    name = unescape(words[1])
                    match = SPARE.match(name)
                    if match:
                        spares[(match.group(1), match.group(2))] = (words[1], origin)
                    elif LOGIC.match(words[2]):
                        cells[name] = origin
                clusters = sorted({cluster for cluster, role in spares if role == ROLE})
                if not clusters:
                    sys.exit(f"no spare {ROLE} in {path}")
                written, (x, y) = spares[(clusters[0], ROLE)]
                spare = unescape(written)
                neighbour = min(cells, key=lambda cell: abs(cells[cell][0] - x) + abs(cells[cell][1] - y))
            elif line.startswith("NETS "):
                for statement in statements(source, "END NETS"):
                    pins = [(unescape(instance), pin) for instance, pin in PIN.findall(header(statement))]
                    if (spare, OUTPUT) in pins:
                        holding.add(statement.split()[1])
                    if chosen or any(SPARE.match(instance) for instance, _ in pins):
                        continue
                    if len(pins) > 1 and neighbour in (instance for instance, _ in pins) \
                            and not re.search(r"\+ USE (CLOCK|POWER|GROUND|RESET|SCAN|TIEOFF)", statement):
                        chosen = statement.split()[1]
    if chosen is None:
        sys.exit(f"no signal net of {neighbour} in {path}")
    return written, spare, neighbour, chosen, holding


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: connect_spare_output.py DEF_IN DEF_OUT")
    source_path, target_path = sys.argv[1:3]
    written, spare, neighbour, chosen, holding = survey(source_path)

    # the output pin moves from its own net, if it has one, to the chosen net
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                target.write(line)
                for statement in statements(source, "END NETS"):
                    words = statement.split()
                    if words and words[0] == "-" and words[1] in holding:
                        pins = header(statement)
                        kept = PIN.sub(lambda pin: "" if (unescape(pin.group(1)), pin.group(2)) == (spare, OUTPUT)
                                       else pin.group(0), pins)
                        statement = re.sub(r"\n[ \t]*(?=\n)", "", kept) + statement[len(pins):]
                    if words and words[0] == "-" and words[1] == chosen:
                        at = statement.index(chosen) + len(chosen)
                        statement = f"{statement[:at]} ( {written} {OUTPUT} ){statement[at:]}"
                    target.write(statement)
            else:
                target.write(line)
    print(f"connected {spare} {OUTPUT} to net {chosen} of {neighbour}")


if __name__ == "__main__":
    main()
