#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE_MW = 0.5
LINE_CYCLES = 544
LINE_BEATS = 512
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

GROUPS = [
    ("macro", "SRAM macros", "macro_power_mw"),
    ("sequential", "Sequential", "sequential_power_mw"),
    ("clock", "Clock network", "clock_power_mw"),
    ("combinational", "Combinational", "combinational_power_mw"),
]

SRAM_ROLES = [
    (r"u_integrator\.u_background_ram\.u_macro", "SRAM background", "integrator"),
    (r"u_integrator\.u_boxcar_ram\.u_macro", "SRAM boxcar", "integrator"),
    (r"u_integrator\.g_history\[(\d+)\]\.u_history_ram\.u_macro", "SRAM history {}", "integrator"),
    (r"u_noise\.u_noise_ram\.u_macro", "SRAM noise", "noise"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_accumulator_ram\.u_macro", "SRAM lane {} accumulator", "lane {}"),
]

UNIT_PREFIXES = [
    (r"g_lane\[(\d+)\]", "lane {}"),
    (r"u_integrator", "integrator"),
    (r"u_noise", "noise"),
    (r"u_line", "line"),
    (r"u_pixel_delay", "delay"),
    (r"u_report_delay", "delay"),
    (r"u_drift", "drift"),
    (r"u_column", "column"),
    (r"u_config", "config"),
    (r"u_ring", "config"),
    (r"u_core_reset", "reset"),
    (r"u_ring_reset", "reset"),
]

LOGIC_ROWS = [
    ("lanes", "Lane logic, {} lanes"),
    ("integrator", "Integrator logic"),
    ("noise", "Noise estimator logic"),
    ("line", "Line control"),
    ("delay", "Delay lines (pixels, report)"),
    ("drift", "Drift maximum"),
    ("column", "Column maximum"),
    ("config", "Configuration and ring"),
    ("reset", "Reset synchronizers"),
    ("clock tree", "Clock tree"),
    ("outside", "Repair and hold buffers outside units"),
    ("fill", "Fill, decap and antenna"),
]

FLOW_KINDS = [
    (r"_\d+_$", "synthesized logic without a name"),
    (r"(rebuffer|fanout|load_slew|max_cap|remap)\d+$", "repair buffers"),
    (r"hold\d+$", "hold buffers"),
    (r".*_(input|output)\d+$", "port buffers"),
]


def fail(message):
    sys.exit(f"FAIL {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(path, text):
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"{path}:{line}: cannot parse {text[position:match.start()].strip()[:40]!r}")
        token = match.group()
        position = match.end()
        if token == "\n":
            line += 1
            continue
        if token.startswith("/*") or token.startswith("\\"):
            line += token.count("\n")
            continue
        yield token, line
    if text[position:].strip():
        fail(f"{path}:{line}: cannot parse {text[position:].strip()[:40]!r}")


def parse_liberty(path):
    tokens = list(liberty_tokens(path, read_text(path)))
    root = Group("root", [])
    stack = [root]
    index = 0

    def token_at(offset):
        return tokens[offset] if offset < len(tokens) else (None, tokens[-1][1])

    while index < len(tokens):
        name, line = tokens[index]
        if name == "}":
            if len(stack) == 1:
                fail(f"{path}:{line}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if name == ";":
            index += 1
            continue
        following, _ = token_at(index + 1)

        # A simple attribute ends with its line, since the SRAM Liberty leaves out some semicolons.
        if following == ":":
            index += 2
            value = []
            while index < len(tokens) and tokens[index][1] == line and tokens[index][0] not in (";", "}"):
                value.append(tokens[index][0])
                index += 1
            stack[-1].attributes[name] = " ".join(value).strip('"')
            continue

        # group or complex attribute
        if following == "(":
            index += 2
            args = []
            while token_at(index)[0] not in (")", None):
                if tokens[index][0] != ",":
                    args.append(tokens[index][0].strip('"'))
                index += 1
            if token_at(index)[0] is None:
                fail(f"{path}:{line}: unclosed parenthesis after {name}")
            index += 1
            if token_at(index)[0] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        fail(f"{path}:{line}: cannot parse statement at {name!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def energy_unit_pj(library, path):
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit", "1V")
    scale_capacitance = {"ff": 1e-3, "pf": 1.0}
    scale_voltage = {"1V": 1.0, "1mV": 1e-3}
    if not capacitance or capacitance[1].lower() not in scale_capacitance or voltage not in scale_voltage:
        fail(f"{path}: unexpected capacitive_load_unit {capacitance} or voltage_unit {voltage}")
    return float(capacitance[0]) * scale_capacitance[capacitance[1].lower()] * scale_voltage[voltage] ** 2


def read_cells(library):
    cells = {}
    for cell in library.find("cell"):
        name = cell.args[0]
        pins = {}
        for pin in cell.find("pin"):
            pins[pin.args[0]] = pin.attributes.get("direction", "")
        for bus in cell.find("bus"):
            direction = bus.attributes.get("direction", "")
            pins[bus.args[0]] = direction
            for pin in bus.find("pin"):
                pins[pin.args[0]] = pin.attributes.get("direction", direction)
        cells[name] = {
            "pins": pins,
            "register": bool(cell.find("ff") or cell.find("latch")),
            "memory": bool(cell.find("memory")),
            "outputs": any(direction == "output" for direction in pins.values()),
            "group": cell,
        }
    return cells


def pin_direction(cell, pin):
    pins = cell["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r"\[\d+\]$", "", pin), "")


def clock_pin_energy(cell, clock_pin, condition, path, unit_pj):
    wanted = sorted(condition.replace(" ", "").split("&"))
    for pin in cell["group"].find("pin"):
        if pin.args[0] != clock_pin:
            continue
        for power in pin.find("internal_power"):
            when = power.attributes.get("when", "")
            if sorted(when.replace(" ", "").split("&")) != wanted:
                continue
            rise = power.find("rise_power")
            fall = power.find("fall_power")
            if not rise or "values" not in rise[0].attributes:
                fail(f"{path}: no rise_power on {clock_pin} when {condition}")
            fall_values = fall[0].attributes.get("values", ["0"]) if fall else ["0"]
            try:
                return (float(rise[0].attributes["values"][0]) + float(fall_values[0])) * unit_pj
            except ValueError:
                fail(f"{path}: the clock power of {clock_pin} when {condition} is not a single value")
    fail(f"{path}: no internal_power on {clock_pin} when {condition}")


# def

DEF_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    clock_nets = set()
    section = None
    net = None
    connections_open = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[fields[1].replace("\\", "")] = fields[2]
            elif section == "PINS":
                found = re.match(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+)", stripped)
                if found:
                    ports[found.group(1).replace("\\", "")] = (found.group(2).replace("\\", ""), found.group(3))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    nets[net] = []
                    connections_open = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if net is None:
                    continue
                if connections_open:
                    head = stripped.split("+", 1)[0]
                    for instance, pin in DEF_PAIR.findall(head):
                        nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in stripped or stripped.endswith(";"):
                        connections_open = False
                if "+ USE CLOCK" in stripped:
                    clock_nets.add(net)
                if stripped.endswith(";"):
                    net = None
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets, clock_nets


def connectivity(components, ports, nets, cells):
    drivers = {}
    sinks = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                direction = ports.get(pin, (net, "INPUT"))[1]
                if direction == "INPUT":
                    drivers[net] = ("port", pin)
                else:
                    sinks[net].append(("port", pin))
                continue
            cell = components.get(instance)
            if cell is None:
                fail(f"net {net} connects {instance}, which is not a component")
            if cell not in cells:
                fail(f"no Liberty cell {cell} for {instance}")
            direction = pin_direction(cells[cell], pin)
            if direction == "output":
                drivers[net] = ("cell", instance)
                outputs[instance].append(net)
            elif direction in ("input", "inout"):
                sinks[net].append(("cell", instance))
                inputs[instance].append(net)
            elif direction != "internal":
                fail(f"pin {pin} of {cell} ({instance}) has no direction in the Liberty")
    return drivers, sinks, inputs, outputs


# power table

def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        fail(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            fail(f"{path}:{number}: expected {len(TSV_HEADER)} fields, found {len(fields)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], total * 1e3)
    if not text.endswith("\n"):
        fail(f"{path}: last line is not complete")
    return instances


def design_period():
    path = "designs/" + os.environ.get("FLOW_LEVEL", "nushagak_sld") + ".json"
    try:
        clocks = json.loads(read_text(path))["clocks"]
        return float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"))
    except (ValueError, KeyError, StopIteration, TypeError):
        fail(f"{path}: no period of clk_core")


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError):
        fail(f"{path}: no figures")
    # a run of the power checks alone gives no timing figures
    if "period_clk_core_ns" not in figures:
        figures["period_clk_core_ns"] = design_period()
    needed = ["power_mw", "workload_ns", "period_clk_core_ns"] + [key for _, _, key in GROUPS]
    missing = [key for key in needed if key not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


# classification; the four-lane level holds the block as u_core

def unit_path(instance):
    return re.sub(r"^u_core\.", "", instance)


def sram_role(instance):
    for pattern, role, logic in SRAM_ROLES:
        found = re.fullmatch(pattern, unit_path(instance))
        if found:
            return role.format(*found.groups()), logic.format(*found.groups())
    return None


def named_unit(instance):
    for pattern, unit in UNIT_PREFIXES:
        found = re.match(pattern + r"\.", unit_path(instance))
        if found:
            return unit.format(*found.groups())
    return None


def flow_kind(instance, group):
    if group == "clock":
        return "clock tree"
    for pattern, kind in FLOW_KINDS:
        if re.match(pattern, instance):
            return kind
    return "other placed cells"


# majority unit of the neighbours, looking through cells that have no unit of their own
def walk(start, step, own, memo):
    order = [start]
    opened = {start}
    while order:
        current = order[-1]
        pending = [other for other in step(current) if other not in own and other not in memo and other not in opened]
        if pending:
            opened.update(pending)
            order.extend(pending)
            continue
        order.pop()
        votes = Counter()
        for other in step(current):
            unit = own[other] if other in own else memo.get(other)
            if unit:
                votes[unit] += 1
        memo[current] = max(sorted(votes), key=votes.get) if votes else None
    return memo[start]


def classify(instances, components, cells, clock_nets, drivers, sinks, inputs, outputs):
    missing = sorted(set(instances) - set(components))
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")
    extra = sorted(set(components) - set(instances))
    if extra:
        fail(f"{len(extra)} components of the DEF are not in the power table, first {extra[0]}")

    # marked clock nets and what they reach through cells other than registers and macros
    reached = set()
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for kind, name in sinks.get(net, ()):
            liberty = cells[components[name]] if kind == "cell" else None
            if liberty and not liberty["register"] and not liberty["memory"]:
                pending.extend(outputs.get(name, ()))
    clock_cells = set()
    for net in reached:
        kind, name = drivers.get(net, ("port", None))
        if kind == "cell":
            clock_cells.add(name)

    groups = {}
    units = {}
    roles = {}
    for instance, (cell, _) in instances.items():
        if components[instance] != cell:
            fail(f"{instance} is {cell} in the power table and {components[instance]} in the DEF")
        if cell not in cells:
            fail(f"cannot classify {instance}: no Liberty cell {cell}")
        liberty = cells[cell]
        if liberty["memory"]:
            groups[instance] = "macro"
            role = sram_role(instance)
            if role is None:
                fail(f"cannot classify {instance}: a macro of no known SRAM role")
            roles[instance], units[instance] = role
        elif instance in clock_cells:
            groups[instance] = "clock"
        elif liberty["register"]:
            groups[instance] = "sequential"
        else:
            groups[instance] = "combinational"
        if instance in units:
            continue
        unit = named_unit(instance)
        if unit is None and "." in instance:
            fail(f"cannot classify {instance}: no unit has its prefix")
        if unit is None and not liberty["outputs"]:
            unit = "fill"
        if unit is None and groups[instance] == "clock":
            unit = "clock tree"
        units[instance] = unit

    own = {instance: unit for instance, unit in units.items() if unit is not None}
    for key in ("fill", "clock tree"):
        for instance in [name for name, unit in own.items() if unit == key]:
            own[instance] = None

    def forward(current):
        return [name for net in outputs.get(current, ()) for kind, name in sinks.get(net, ()) if kind == "cell"]

    def backward(current):
        return [drivers[net][1] for net in inputs.get(current, ()) if drivers.get(net, ("port",))[0] == "cell"]

    attributed = {}
    forward_memo = {}
    backward_memo = {}
    for instance in instances:
        if units[instance] is None:
            unit = walk(instance, forward, own, forward_memo) or walk(instance, backward, own, backward_memo)
            attributed[instance] = unit or "outside"
    units.update(attributed)
    return groups, units, roles, clock_cells, attributed


# tables

def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            text = str(value)
            cells.append(text.ljust(width) if index == 0 else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def title(text):
    print(text)
    print("-" * len(text))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="folder of a sign-off run")
    parser.add_argument("--def", dest="layout", help="layout DEF, default SIGNOFF_OUT/layout/final.def")
    parser.add_argument("--liberty", help="standard cells, typical corner")
    parser.add_argument("--sram-liberty", help="SRAM macro, typical corner")
    options = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not (options.liberty and options.sram_liberty) and not pdk:
        fail("PDK_ROOT is not set and no Liberty file was given")
    liberty_path = options.liberty or os.path.join(pdk, STDCELL_LIBERTY)
    sram_path = options.sram_liberty or os.path.join(pdk, SRAM_LIBERTY)
    tsv_path = os.path.join(options.signoff_out, "power", "instances.tsv")
    report_path = os.path.join(options.signoff_out, "report.json")
    def_path = options.layout or os.path.join(options.signoff_out, "layout", "final.def")
    for path in (tsv_path, report_path, def_path, liberty_path, sram_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    instances = read_instances(tsv_path)
    figures = read_figures(report_path)
    sram_library = parse_liberty(sram_path)
    cells = read_cells(parse_liberty(liberty_path))
    sram_cells = read_cells(sram_library)
    cells.update(sram_cells)
    components, ports, nets, clock_nets = read_def(def_path)
    drivers, sinks, inputs, outputs = connectivity(components, ports, nets, cells)
    groups, units, roles, clock_cells, attributed = classify(
        instances, components, cells, clock_nets, drivers, sinks, inputs, outputs)

    power = {instance: value for instance, (_, value) in instances.items()}
    registers = {instance for instance, (cell, _) in instances.items() if cells[cell]["register"]}

    # power by group
    title("Power by group")
    print("A macro is a cell with a memory group in its Liberty. The clock network is every cell that")
    print("drives a net marked as a clock net in the DEF, or a net that such a net reaches through cells")
    print("other than registers and macros: clock buffers, inverters and gates, without the registers.")
    print("Sequential cells are the other flip-flops and latches, and combinational cells the rest.")
    print()
    rows = []
    failed = []
    totals = Counter()
    counts = Counter()
    for instance, group in groups.items():
        totals[group] += power[instance]
        counts[group] += 1
    for key, label, figure in GROUPS:
        difference = totals[key] - figures[figure]
        if abs(difference) > TOLERANCE_MW:
            failed.append(label)
        rows.append((label, f"{counts[key]:,}", f"{figures[figure]:.3f}", f"{totals[key]:.3f}", f"{difference:+.3f}"))
    total = sum(totals.values())
    difference = total - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        failed.append("Total")
    rows.append(("Total", f"{len(instances):,}", f"{figures['power_mw']:.3f}", f"{total:.3f}", f"{difference:+.3f}"))
    table(("Group", "Cells", "Sign-off (mW)", "Breakdown (mW)", "Difference (mW)"), rows)

    # power by unit
    title("Power by unit")
    print("Cells under a unit's hierarchical name belong to that unit. Clock buffers and inverters")
    print("placed by the clock tree form the clock tree row. Every other cell without a hierarchical")
    print("name (synthesized logic, repair, hold and port buffers) takes the unit that most of the")
    print("cells on its output nets belong to, traced through other such cells, or failing that the")
    print("unit of the cells that drive its inputs. A cell that drives an SRAM counts toward the unit")
    print("that holds the SRAM.")
    print()
    unit_power = Counter()
    unit_cells = Counter()
    unit_registers = Counter()
    unit_register_power = Counter()
    for instance, unit in units.items():
        key = roles.get(instance) or unit
        unit_power[key] += power[instance]
        unit_cells[key] += 1
        if instance in registers:
            unit_registers[key] += 1
            unit_register_power[key] += power[instance]
    lanes = sorted({unit for unit in units.values() if unit.startswith("lane ")}, key=lambda name: int(name.split()[1]))
    for counter in (unit_power, unit_cells, unit_registers, unit_register_power):
        counter["lanes"] = sum(counter[lane] for lane in lanes)
    sram_rows = sorted(set(roles.values()), key=lambda name: (
        ["background", "boxcar", "history", "noise", "lane"].index(name.split()[1]),
        int(re.sub(r"\D", "", name) or 0)))
    rows = []
    for key, label in [(role, role) for role in sram_rows] + LOGIC_ROWS:
        rows.append((label.format(len(lanes)), f"{unit_cells[key]:,}", f"{unit_registers[key]:,}",
                     f"{unit_register_power[key]:.2f}", f"{unit_power[key]:.2f}",
                     f"{100 * unit_power[key] / total:.1f}"))
    rows.append(("Total", f"{len(instances):,}", f"{len(registers):,}",
                 f"{sum(power[name] for name in registers):.2f}", f"{total:.2f}", "100.0"))
    table(("Unit", "Cells", "Registers", "Register power (mW)", "Power (mW)", "Share (%)"), rows)

    rows = []
    for lane in lanes:
        rows.append((lane.capitalize(), f"{unit_cells[lane]:,}", f"{unit_registers[lane]:,}",
                     f"{unit_register_power[lane]:.2f}", f"{unit_power[lane]:.2f}"))
    table(("Lane logic", "Cells", "Registers", "Register power (mW)", "Power (mW)"), rows)

    kinds = defaultdict(lambda: [0, 0.0, Counter()])
    for instance, unit in attributed.items():
        entry = kinds[flow_kind(instance, groups[instance])]
        entry[0] += 1
        entry[1] += power[instance]
        entry[2][unit] += power[instance]
    clock_tree = [name for name, unit in units.items() if unit == "clock tree"]
    kinds["clock tree"] = [len(clock_tree), sum(power[name] for name in clock_tree), Counter()]
    rows = []
    for kind, (count, value, by_unit) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        largest = ", ".join(f"{unit} {share:.2f}" for unit, share in by_unit.most_common(3)) or "clock tree"
        rows.append((kind, f"{count:,}", f"{value:.2f}", largest))
    table(("Cells without a hierarchical name", "Cells", "Power (mW)", "Largest units (mW)"), rows)

    read_data = [name for name in registers if re.search(r"_ram\.dout_q", name)]
    collision = [name for name in registers if re.search(r"_ram\.collision", name)]
    gates = [name for name in instances if name.endswith("u_clock_gate.u_cell")]
    read_data_mw = sum(power[name] for name in read_data)
    collision_mw = sum(power[name] for name in collision)
    print(f"The SRAM wrappers hold {len(read_data)} read data registers ({read_data_mw:.2f} mW) "
          f"and {len(collision)} collision registers ({collision_mw:.2f} mW).")
    print(f"The {len(gates)} clock gates draw {sum(power[name] for name in gates):.3f} mW, "
          f"and the clock network has {len(clock_cells):,} cells in all.")
    print()

    # sram energy
    title("SRAM energy")
    memories = [cell for cell in sram_cells.values() if cell["memory"]]
    if not memories:
        fail(f"{sram_path}: no cell with a memory group")
    sram_cell = memories[0]
    unit_pj = energy_unit_pj(sram_library, sram_path)
    write_pj = clock_pin_energy(sram_cell, "A_CLK", "A_MEN & A_WEN & !A_REN", sram_path, unit_pj)
    read_pj = clock_pin_energy(sram_cell, "B_CLK", "B_MEN & !B_WEN & B_REN", sram_path, unit_pj)
    period = figures["period_clk_core_ns"]
    cycles = figures["workload_ns"] / period
    beats_per_cycle = LINE_BEATS / LINE_CYCLES
    print("The energy of an access is the internal power of the port's clock pin in the typical")
    print("Liberty under the condition of that access (port A writes, port B reads), rise and fall")
    print("summed. The internal power of the other pins and the leakage are left out.")
    print()
    table(("Access", "Clock pin and condition", "Energy (pJ)"), [
        ("Read", "B_CLK, B_MEN & !B_WEN & B_REN", f"{read_pj:.2f}"),
        ("Write", "A_CLK, A_MEN & A_WEN & !A_REN", f"{write_pj:.2f}"),
    ])
    print(f"The workload lasts {figures['workload_ns']:,.2f} ns, {cycles:,.0f} cycles of {period} ns. A line is "
          f"{LINE_BEATS} beats in {LINE_CYCLES} cycles. An access here is a read and a write together.")
    print()
    rows = []
    history_pj = 0.0
    history = 0
    macros = sorted(roles, key=lambda name: sram_rows.index(roles[name]))
    for instance in macros:
        energy_nj = power[instance] * figures["workload_ns"] * 1e-3
        per_cycle = energy_nj * 1e3 / cycles
        pairs = per_cycle / (read_pj + write_pj)
        if roles[instance].startswith("SRAM history"):
            history_pj += per_cycle / beats_per_cycle
            history += 1
        rows.append((roles[instance], f"{power[instance]:.3f}", f"{energy_nj:,.0f}", f"{per_cycle:.2f}",
                     f"{pairs:.3f}", f"{pairs / beats_per_cycle:.3f}"))
    table(("SRAM", "Power (mW)", "Workload energy (nJ)", "Energy per cycle (pJ)", "Accesses per cycle",
           "Accesses per beat"), rows)
    expected = history * (read_pj + write_pj)
    print(f"The {history} history SRAMs take {history_pj:.1f} pJ per beat against {expected:.1f} pJ for {history} "
          f"reads and {history} writes ({history} x ({read_pj:.2f} + {write_pj:.2f}) pJ), so they make "
          f"{history_pj / (read_pj + write_pj):.2f} reads and as many writes per beat.")
    print()

    if failed:
        fail(f"group totals differ from sign-off by more than {TOLERANCE_MW} mW: {', '.join(failed)}")
    print("PASS group totals within 0.5 mW of sign-off")


if __name__ == "__main__":
    main()
