#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CHECKS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
TOLERANCE_NS = 0.005

PIN_ROW = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)\s*$")
LABEL_ROW = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([a-z].*?)\s*$")
TIME_ROW = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time)\s*$")
SLACK_ROW = re.compile(r"^\s+(-?[\d.]+)\s+slack\b")


def read_slacks(path):
    rows = {}
    order = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["endpoint", "slack"]:
            sys.exit(f"correlation: {path} is not an endpoint table")
        for line in table:
            endpoint, slack, check, start = line.rstrip("\n").split("\t")
            rows[endpoint] = (float(slack), check, start)
            order.append(endpoint)
    if not order:
        sys.exit(f"correlation: {path} lists no endpoint")
    return rows, order


def read_paths(path):
    paths = {}
    if not path.exists():
        return paths
    for block in re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M)[1:]:
        start = block.split()[1]
        path_rows = {"launch": [], "capture": []}
        labels = {"launch": [], "capture": []}
        section = "launch"
        slack = None
        for line in block.splitlines():
            match = PIN_ROW.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                path_rows[section].append({
                    "pin": pin, "cell": cell, "edge": edge, "output": fanout is not None,
                    "cap": float(cap) if cap else None, "slew": float(slew),
                    "delay": float(delay), "time": float(time)})
                continue
            match = TIME_ROW.match(line)
            if match:
                if match.group(2) == "data arrival time":
                    section = "capture"
                continue
            match = SLACK_ROW.match(line)
            if match:
                slack = float(match.group(1))
                continue
            match = LABEL_ROW.match(line)
            if match:
                labels[section].append((match.group(3), float(match.group(1)), float(match.group(2))))
        if not path_rows["launch"] or slack is None:
            continue
        endpoint = path_rows["launch"][-1]["pin"]
        paths[endpoint] = summarize(start, path_rows, labels, slack)
    return paths


def label_value(labels, prefix):
    return sum(delay for label, delay, time in labels if label.startswith(prefix))


def summarize(start, rows, labels, slack):
    launch = rows["launch"]
    first_data = next((index for index, row in enumerate(launch)
                       if row["pin"] == start or row["pin"].startswith(start + "/")), 0)
    for index, row in enumerate(launch):
        row["part"] = "launch clock" if index < first_data else "data"
    for row in rows["capture"]:
        row["part"] = "capture clock"
    launch_edge = next((time for label, delay, time in labels["launch"] if label.startswith("clock ")), 0.0)
    capture_edge = next((time for label, delay, time in labels["capture"] if label.startswith("clock ")), 0.0)
    data_start = launch[first_data]["time"]
    capture = rows["capture"]
    check = [(label, delay) for label, delay, time in labels["capture"]
             if label.startswith("library") or label.startswith("clock gating")]
    return {
        "start": start,
        "rows": launch + capture,
        "launch_clock": data_start - launch_edge,
        "data": launch[-1]["time"] - data_start,
        "capture_clock": (capture[-1]["time"] - capture_edge) if capture else 0.0,
        "pessimism": label_value(labels["capture"], "clock reconvergence pessimism"),
        "check": sum(delay for label, delay in check),
        "slack": slack,
    }


def read_nets(def_path, drivers):
    wanted = {}
    for pin in drivers:
        instance, _, port = pin.rpartition("/")
        wanted[(instance, port) if instance else ("PIN", pin)] = pin
    found = {}
    text = def_path.read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^NETS\s.*?^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"correlation: no NETS in {def_path}")
    for net in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        head, _, routing = net.partition("+ ROUTED")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        hits = [wanted[(instance.replace("\\", ""), port.replace("\\", ""))] for instance, port in terminals
                if (instance.replace("\\", ""), port.replace("\\", "")) in wanted]
        if not hits:
            continue
        lengths = {}
        vias = 0
        for statement in re.split(r"\bNEW\b", routing):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    index = close + 1
                elif token in {"+", ";"}:
                    break
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token in {"TAPERRULE", "STYLE", "MASK"}:
                    index += 2
                elif token == "TAPER" or re.fullmatch(r"-?\d+", token):
                    index += 1
                else:
                    vias += 1
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
        name = net.split()[0].replace("\\", "")
        for pin in hits:
            found[pin] = (name, lengths, vias)
    return found


def gap_rows(flow, signoff, endpoints):
    rows = []
    for endpoint in endpoints:
        flow_slack = flow[endpoint][0] if endpoint in flow else None
        signoff_slack = signoff[endpoint][0] if endpoint in signoff else None
        check = (signoff.get(endpoint) or flow.get(endpoint))[1]
        gap = signoff_slack - flow_slack if flow_slack is not None and signoff_slack is not None else None
        rows.append((endpoint, check, flow_slack, signoff_slack, gap))
    return sorted(rows, key=lambda row: (row[3] if row[3] is not None else 1e9, row[0]))


def number(value, digits=3):
    return "untimed" if value is None else f"{value:+.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def compare_stages(flow_path, signoff_path, count):
    flow_rows = {(row["part"], row["pin"], row["edge"]): row for row in flow_path["rows"]}
    pairs = [(flow_rows[(row["part"], row["pin"], row["edge"])], row) for row in signoff_path["rows"]
             if (row["part"], row["pin"], row["edge"]) in flow_rows]
    shared = len(pairs)
    pairs.sort(key=lambda pair: -abs(pair[1]["delay"] - pair[0]["delay"]))
    return shared, pairs[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--report", type=Path, required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF, for the length of the nets that differ most")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--detail", type=int, default=3, help="endpoints compared stage by stage for each check")
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    figures = json.loads(options.report.read_text())["figures"]
    lines = []
    failures = []
    details = []

    for check, corner in CHECKS.items():
        flow, flow_order = read_slacks(options.folder / f"flow_{check}.tsv")
        signoff, signoff_order = read_slacks(options.folder / f"signoff_{check}.tsv")

        # the sign-off timer here must agree with the sign-off run
        key = f"{check}_slack_{options.mode}_{corner}_ns"
        if key not in figures:
            failures.append(f"{options.report} has no figure {key}")
        else:
            own = signoff[signoff_order[0]][0]
            verdict = "PASS" if abs(own - figures[key]) <= TOLERANCE_NS else "FAIL"
            print(f"{verdict} {check} {corner}: worst {own:.6f} ns here, {figures[key]:.6f} ns in {options.report}")
            if verdict == "FAIL":
                failures.append(f"{check} worst slack {own:.6f} ns against {figures[key]:.6f} ns")

        endpoints = list(dict.fromkeys(flow_order[:options.count] + signoff_order[:options.count]))
        rows = gap_rows(flow, signoff, endpoints)
        gaps = [row[4] for row in rows if row[4] is not None]
        both = [signoff[endpoint][0] - flow[endpoint][0] for endpoint in flow if endpoint in signoff]
        worst = min((row for row in rows if row[4] is not None), key=lambda row: row[4])
        farthest = min((signoff[endpoint][0] - flow[endpoint][0], endpoint) for endpoint in flow if endpoint in signoff)
        title = f"{check.capitalize()} at {corner}"
        lines += [title, "-" * len(title), ""]
        lines.append(f"Worst slack: flow {flow[flow_order[0]][0]:+.3f} ns at ``{flow_order[0]}``, "
                     f"sign-off {signoff[signoff_order[0]][0]:+.3f} ns at ``{signoff_order[0]}``.")
        lines.append(f"Over the {len(rows)} endpoints below, the difference (sign-off minus flow) is "
                     f"{statistics.mean(gaps):+.3f} ns on average and {worst[4]:+.3f} ns at worst "
                     f"(``{worst[0]}``). Over all {len(both)} endpoints that both time, it is "
                     f"{statistics.mean(both):+.3f} ns on average, from {min(both):+.3f} "
                     f"(``{farthest[1]}``, flow {flow[farthest[1]][0]:+.3f} ns) to {max(both):+.3f} ns.")
        lines.append("")

        # the same wires on the sign-off timer split the difference into its causes
        parts = {}
        for side in ("flow_wires_nominal", "flow_wires_scaled"):
            path = options.folder / f"{side}_{check}.tsv"
            if path.exists():
                parts[side] = read_slacks(path)[0]
        if len(parts) == 2:
            split = []
            for endpoint, _, flow_slack, signoff_slack, gap in rows:
                values = [part.get(endpoint, (None,))[0] for part in parts.values()]
                if gap is None or None in values:
                    continue
                split.append((values[1] - flow_slack, signoff_slack - values[1], values[1] - values[0]))
            if split:
                means = [statistics.mean(column) for column in zip(*split)]
                # the flow times each corner with its RC factor too, so the factor is no part of the difference
                lines += table(["Cause of the difference", "Mean (ns)"], [
                    ["timer (sign-off timer on the flow's wires)", f"{means[0]:+.3f}"],
                    ["extraction (sign-off's wires)", f"{means[1]:+.3f}"],
                    ["RC factor on capacitance, on both sides", f"{means[2]:+.3f}"],
                ])
                lines.append("")

        lines += table(["Endpoint", "Check", "Flow (ns)", "Sign-off (ns)", "Difference (ns)"],
                       [[f"``{endpoint}``", role, number(flow_slack), number(signoff_slack), number(gap)]
                        for endpoint, role, flow_slack, signoff_slack, gap in rows])
        lines.append("")

        flow_paths = read_paths(options.folder / f"flow_{check}.txt")
        signoff_paths = read_paths(options.folder / f"signoff_{check}.txt")
        ranked = sorted((row for row in rows if row[4] is not None), key=lambda row: -abs(row[4]))
        # one path for each start and kind of check, as paths of a shared start tell the same story
        kinds = set()
        for endpoint, role, *_ in ranked:
            kind = (signoff[endpoint][2], role)
            if endpoint in flow_paths and endpoint in signoff_paths and kind not in kinds and len(kinds) < options.detail:
                kinds.add(kind)
                details.append((check, endpoint, flow_paths[endpoint], signoff_paths[endpoint]))

    # the endpoints that differ most, stage by stage
    drivers = set()
    for check, endpoint, flow_path, signoff_path in details:
        for flow_row, signoff_row in compare_stages(flow_path, signoff_path, 5)[1]:
            drivers.add(signoff_row["pin"])
    nets = read_nets(options.def_path, drivers) if options.def_path else {}
    if details:
        lines += ["Paths that differ most", "-" * 22, ""]
    for check, endpoint, flow_path, signoff_path in details:
        lines += [f"``{endpoint}`` ({check})", ""]
        parts = [("launch clock", "launch_clock"), ("data path", "data"), ("capture clock", "capture_clock"),
                 ("reconvergence pessimism", "pessimism"), ("library check", "check"), ("slack", "slack")]
        lines += table(["Part", "Flow (ns)", "Sign-off (ns)", "Difference (ns)"],
                       [[name, f"{flow_path[key]:.4f}", f"{signoff_path[key]:.4f}",
                         f"{signoff_path[key] - flow_path[key]:+.4f}"] for name, key in parts])
        shared, stages = compare_stages(flow_path, signoff_path, 5)
        lines.append("")
        lines.append(f"The flow's path shares {shared} of the {len(signoff_path['rows'])} pins of the sign-off "
                     f"path from ``{signoff_path['start']}``, clock pins included. The stages whose delay "
                     f"differs most:")
        lines.append("")
        stage_rows = []
        for flow_row, signoff_row in stages:
            kind = "cell" if signoff_row["output"] else "wire"
            net = ""
            if signoff_row["pin"] in nets:
                name, lengths, vias = nets[signoff_row["pin"]]
                layers = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()) if length >= 0.5)
                net = f"{name}: {layers} um, {vias} vias"
            stage_rows.append([f"``{signoff_row['pin']}``", signoff_row["part"], kind,
                               f"{flow_row['cap'] or 0:.1f} / {signoff_row['cap'] or 0:.1f}" if kind == "cell" else "",
                               f"{flow_row['slew']:.4f} / {signoff_row['slew']:.4f}",
                               f"{flow_row['delay']:.4f} / {signoff_row['delay']:.4f}", net])
        lines += table(["Pin", "Part", "Stage", "Load (fF)", "Slew (ns)", "Delay (ns)", "Net"], stage_rows)
        lines.append("")

    options.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {options.output}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
