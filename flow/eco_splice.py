"""The changed nets' wiring from the scratch route, spliced into the patched DEF.

Only the NETS entries of the changed nets are taken, with any via that the
router defined for them. Every other line of the patched DEF stays as it is.
A changed net left with one pin, such as a spare tie whose loads all moved,
has no wiring to take.
"""

import argparse
import re


def section(lines, name):
    """First and last line index of a DEF section."""
    start = next(index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    result = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            result[current] = []
        if current is None:
            raise SystemExit(f"eco: unexpected line in section: {line.strip()}")
        result[current].append(line)
    return result


def connections(lines):
    """The pins of a net's entry."""
    return re.findall(r"\( (\S+ \S+) \)", "".join(lines).split("+")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="the patched DEF, changed nets unrouted")
    parser.add_argument("routed", help="the scratch route's DEF")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    changed = [name for name in open(arguments.changed).read().split() if name]
    patched = open(arguments.patched).read().split("\n")
    routed = open(arguments.routed).read().split("\n")

    # the changed nets' entries
    start, end = section(routed, "NETS")
    routed_nets = entries(routed, start, end)
    start, end = section(patched, "NETS")
    patched_nets = entries(patched, start, end)
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            raise SystemExit(f"eco: net {name} is missing from a DEF")
        pins = connections(routed_nets[name])
        if not any("ROUTED" in line for line in routed_nets[name]) and len(pins) > 1:
            raise SystemExit(f"eco: net {name} has no wiring in {arguments.routed}")
        if any("ROUTED" in line for line in patched_nets[name]):
            raise SystemExit(f"eco: net {name} still has wiring in {arguments.patched}")
        if sorted(connections(routed_nets[name])) != sorted(connections(patched_nets[name])):
            raise SystemExit(f"eco: net {name} connects other pins in the two DEFs")
    body = []
    for name, lines in patched_nets.items():
        body.extend(routed_nets[name] if name in changed else lines)
    output = patched[:start + 1] + body + patched[end:]

    # vias that the router defined and the patched DEF lacks
    used = set(" ".join(line for name in changed for line in routed_nets[name]).split())
    start, end = section(routed, "VIAS")
    routed_vias = entries(routed, start, end)
    start, end = section(output, "VIAS")
    patched_vias = entries(output, start, end)
    missing = [name for name in routed_vias if name not in patched_vias and name in used]
    for name in missing:
        patched_vias[name] = routed_vias[name]
    if missing:
        lines = [line for entry in patched_vias.values() for line in entry]
        output = output[:start] + [f"VIAS {len(patched_vias)} ;"] + lines + output[end:]

    with open(arguments.output, "w") as file:
        file.write("\n".join(output))
    print(f"eco: wiring of {len(changed)} nets spliced, {len(missing)} vias added")


if __name__ == "__main__":
    main()
