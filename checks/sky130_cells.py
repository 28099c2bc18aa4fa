#!/usr/bin/env python3
"""Check that a flat sky130 netlist holds only cells of sky130_fd_sc_hd and
the SRAM macro, and no logic in assignments."""
import argparse
import collections
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_$][\w$]*)"
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="nushagak_sld")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    options = parser.parse_args()

    known = set(options.macro)
    for liberty in options.liberty:
        known.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", open(liberty).read(), re.M))
    known = {cell for cell in known if cell.startswith("sky130_fd_sc_hd__") or cell in options.macro}

    text = open(options.netlist).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(rf"\bmodule\s+({NAME})", text)
    errors = []
    if modules != [options.top]:
        errors.append(f"the netlist holds the modules {', '.join(modules)}, not {options.top} alone")

    usage = collections.Counter()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit("FAIL no module in the netlist")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = re.match(rf"({NAME})", statement)
        if not word:
            errors.append(f"unread statement: {statement[:80]}")
            continue
        word = word.group(1)
        if word == "assign":
            source = statement.split("=", 1)[1]
            if re.search(r"[&|^~!?+\-*<>]", re.sub(r"\\\S+", "", source)):
                errors.append(f"logic in an assignment: {statement[:80]}")
            continue
        if word in DECLARATIONS:
            continue
        instance = re.match(rf"({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*\(", statement, re.S)
        if not instance:
            errors.append(f"unread statement: {statement[:80]}")
            continue
        usage[instance.group(1)] += 1

    unmapped = {cell: count for cell, count in usage.items() if cell not in known}
    for cell, count in sorted(unmapped.items()):
        errors.append(f"{count} instances of {cell}, which is neither a sky130_fd_sc_hd cell nor the SRAM")
    macros = sum(usage[cell] for cell in options.macro)
    print(f"{sum(usage.values())} instances of {len(usage)} cells, {macros} of them SRAM macros")
    if not usage:
        errors.append("no instances")
    for error in errors:
        print(f"FAIL {error}")
    if not errors:
        print("every instance is a sky130_fd_sc_hd cell or the SRAM macro")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
