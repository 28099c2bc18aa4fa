#!/usr/bin/env python3
"""Hold each corner's timing model to the sign-off timing of the routed block
at the ports, from the tables of checks/model_against_block.tcl."""
import argparse
import fnmatch
import hashlib
import json
import sys

# The model rests on the flow's extraction and the block's figures on
# sign-off's, so the two differ a little. A model figure may be optimistic
# by at most half the hold uncertainty of clk_core.
TOLERANCE_NS = 0.025

# path groups as the integration notes tabulate them, with the figures of each
GROUPS = [
    ("pix_*", ["setup", "hold"]),
    ("rst_core_n", ["recovery"]),
    ("scan_in*", ["setup", "hold"]),
    ("det_*", ["latest output", "earliest output"]),
    ("scan_out*", ["latest output", "earliest output"]),
    ("ring_in ring_shift ring_capture ring_update", ["setup", "hold"]),
    ("rst_ring_n", ["recovery"]),
    ("ring_out", ["latest output", "earliest output"]),
]

# figures worst when largest, except the earliest output
WORST_IS_LEAST = {"earliest output"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_table(path):
    table = {"ports": {}, "nominal": {}, "period": {}, "crossing": {},
             "insertion": {}, "registers": {}, "sram_pins": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        return None
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("side", "corner"):
            table[kind] = fields[1]
        elif kind in ("port", "nominal"):
            name, direction, clock, late, early = fields[1:]
            slack = [None if value == "none" else float(value) for value in (late, early)]
            table["ports" if kind == "port" else "nominal"][name] = (direction, clock, slack)
        elif kind == "period":
            table["period"][fields[1]] = float(fields[2])
        elif kind == "crossing":
            table["crossing"][(fields[1], fields[2])] = int(fields[3])
        elif kind in ("insertion", "registers", "sram_pins"):
            table[kind][fields[1]] = [float(value) for value in fields[2:]]
    if not table["ports"]:
        fail(f"{path}: no ports")
        return None
    return table


def figures(direction, clock_period, slack):
    """Figures of one port from its late and early slack at zero port delay."""
    late, early = slack
    result = {}
    if direction == "input":
        if late is not None:
            result["setup"] = clock_period - late
            result["recovery"] = clock_period - late
        if early is not None:
            result["hold"] = -early
    else:
        if late is not None:
            result["latest output"] = clock_period - late
        if early is not None:
            result["earliest output"] = early
    return result


def optimism(figure, model, block):
    """How far the model's figure is on the optimistic side of the block's."""
    if figure in WORST_IS_LEAST:
        return model - block
    return block - model


def group_of(name):
    for patterns, names in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split()):
            return patterns, names
    return None, None


def compare_corner(corner, block, model):
    rows = {}
    worst = (None, -1e9)
    for name, (direction, clock, slack) in sorted(block["ports"].items()):
        if name not in model["ports"]:
            fail(f"{corner} {name}: not in the model")
            continue
        model_direction, model_clock, model_slack = model["ports"][name]
        if (model_direction, model_clock) != (direction, clock):
            fail(f"{corner} {name}: {model_direction} on {model_clock} in the model, {direction} on {clock} in the block")
            continue
        patterns, names = group_of(name)
        if patterns is None:
            fail(f"{corner} {name}: in no group of the comparison")
            continue
        period = block["period"][clock]
        block_figures = figures(direction, period, slack)
        model_figures = figures(direction, period, model_slack)
        for figure in names:
            if figure not in block_figures and figure not in model_figures:
                continue
            if figure not in model_figures:
                fail(f"{corner} {name} {figure}: the block has a path, the model no arc")
                continue
            if figure not in block_figures:
                fail(f"{corner} {name} {figure}: the model has an arc, the block no path")
                continue
            model_value = model_figures[figure]
            block_value = block_figures[figure]
            ahead = optimism(figure, model_value, block_value)
            if ahead > TOLERANCE_NS:
                fail(f"{corner} {name} {figure}: model {model_value:.3f} ns, block {block_value:.3f} ns, "
                     f"optimistic by {ahead:.3f} ns")
            if ahead > worst[1]:
                worst = (f"{name} {figure}", ahead)
            row = rows.setdefault((patterns, figure), {"model": [], "block": [], "ahead": []})
            row["model"].append(model_value)
            row["block"].append(block_value)
            row["ahead"].append((ahead, name))
    for name in model["ports"]:
        if name not in block["ports"]:
            fail(f"{corner} {name}: in the model, not in the block")
    for (clock, other), count in block["crossing"].items():
        if count:
            fail(f"{corner}: {count} port paths of {clock} end in {other}, which the model cannot represent")
    return rows, worst


def nominal_shortfall(block, model):
    """Largest optimism of the model read without derates, by direction."""
    result = {}
    for name, (direction, clock, slack) in block["ports"].items():
        if name not in model["nominal"]:
            continue
        period = block["period"][clock]
        block_figures = figures(direction, period, slack)
        model_figures = figures(direction, period, model["nominal"][name][2])
        for figure, value in model_figures.items():
            if figure in block_figures and figure != "recovery":
                ahead = optimism(figure, value, block_figures[figure])
                if ahead > result.get(direction, (None, -1e9))[1]:
                    result[direction] = (f"{name} {figure}", ahead)
    return result


def worst_value(figure, values):
    return min(values) if figure in WORST_IS_LEAST else max(values)


def print_tables(corners, results, run_name):
    print()
    print(f"Figures in ns, model / block, {run_name}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Ports")
    print("     - Figure")
    for corner in corners:
        print(f"     - {corner.split('_')[0].capitalize()}")
    for patterns, names in GROUPS:
        for figure in names:
            if not any((patterns, figure) in results[corner][0] for corner in corners):
                continue
            label = ", ".join(f"``{pattern}``" for pattern in patterns.split())
            print(f"   * - {label}")
            print(f"     - {figure}")
            for corner in corners:
                row = results[corner][0].get((patterns, figure))
                if row is None:
                    print("     - none")
                else:
                    print(f"     - {worst_value(figure, row['model']):.3f} / {worst_value(figure, row['block']):.3f}")
    print()
    print(f"Largest optimism of the model, ns (tolerance {TOLERANCE_NS:.3f})")
    print()
    for corner in corners:
        name, ahead = results[corner][1]
        print(f"  {corner}: {ahead:+.3f} at {name}")


def print_clocks(corners, tables, run_name):
    print()
    print(f"Clock insertion in ns, without derates, {run_name}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for corner in corners:
        print(f"     - {corner.split('_')[0].capitalize()}")
    rows = [
        ("``clk_core`` registers, least / mean / most", lambda block, model: "{:.2f} / {:.2f} / {:.2f}".format(*block["registers"]["clk_core"][1:])),
        ("``clk_core`` SRAM clock pins", lambda block, model: "{:.2f} to {:.2f}".format(*block["sram_pins"]["clk_core"][1:])),
        ("SRAM clock lead against the mean", lambda block, model: "{:.2f} to {:.2f}".format(
            block["registers"]["clk_core"][2] - block["sram_pins"]["clk_core"][2],
            block["registers"]["clk_core"][2] - block["sram_pins"]["clk_core"][1])),
        ("``clk_ring`` registers, least / mean / most", lambda block, model: "{:.2f} / {:.2f} / {:.2f}".format(*block["registers"]["clk_ring"][1:])),
        ("``clk_core`` model, least to most", lambda block, model: "{:.2f} to {:.2f}".format(*model["insertion"]["clk_core"])),
        ("``clk_ring`` model, least to most", lambda block, model: "{:.2f} to {:.2f}".format(*model["insertion"]["clk_ring"])),
    ]
    for label, cell in rows:
        print(f"   * - {label}")
        for corner in corners:
            block, model = tables[corner]
            try:
                print(f"     - {cell(block, model)}")
            except (KeyError, IndexError):
                fail(f"{corner}: no figure for {label}")
                print("     - none")


def check_layout(layout, report):
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{report}: no inputs ({error})")
        return
    signed = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if not signed:
        fail(f"{report}: names no DEF")
    elif digest not in signed.values():
        fail(f"{layout} is not the layout of {report} ({', '.join(signed)})")
    else:
        print(f"PASS {layout} is the layout that {report} signed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BLOCK_TABLE", "MODEL_TABLE"))
    parser.add_argument("--layout", required=True, help="final DEF of the run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="run name for the table captions")
    arguments = parser.parse_args()

    check_layout(arguments.layout, arguments.report)
    corners = []
    tables = {}
    results = {}
    for corner, block_path, model_path in arguments.corner:
        block = read_table(block_path)
        model = read_table(model_path)
        if block is None or model is None:
            continue
        for table, side in ((block, "block"), (model, "model")):
            if table.get("side") != side or table.get("corner") != corner:
                fail(f"{corner}: table of {table.get('side')} at {table.get('corner')} given as {side}")
        corners.append(corner)
        tables[corner] = (block, model)
        results[corner] = compare_corner(corner, block, model)
        compared = sum(len(row["ahead"]) for row in results[corner][0].values())
        print(f"{'PASS' if results[corner][1][1] <= TOLERANCE_NS else 'FAIL'} {corner}: "
              f"{compared} figures, largest optimism {results[corner][1][1]:+.3f} ns at {results[corner][1][0]}")
        for direction, (name, ahead) in sorted(nominal_shortfall(block, model).items()):
            print(f"  read without derates, the model's {direction}s are up to {ahead:+.3f} ns optimistic ({name})")

    if corners:
        corners.sort(key=lambda corner: ["slow", "typ", "fast"].index(corner.split("_")[0])
                     if corner.split("_")[0] in ("slow", "typ", "fast") else 3)
        print_tables(corners, results, arguments.run)
        print_clocks(corners, tables, arguments.run)
    print()
    if failures:
        print(f"MODEL CHECK FAIL, {len(failures)} failed")
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
