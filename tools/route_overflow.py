#!/usr/bin/env python3
"""Overflow of every global route in the layout logs, section by section."""
import argparse
import re
import sys

MARK = re.compile(r"^route: (.+)$")
OVERFLOW = re.compile(r"\[(?:INFO|WARNING|ERROR) (GRT-9010|GRT-1276|GRT-1288|GRT-0232|GRT-0118)\]")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
REQUIRED = ["global route, first", "global route, after repair", "global route, after final repair"]


def sections(path):
    name = None
    found = []
    with open(path) as log:
        for line in log:
            mark = MARK.match(line)
            if mark:
                name = mark.group(1)
                found.append([name, []])
                continue
            if name is None:
                continue
            overflow = OVERFLOW.search(line)
            if overflow:
                found[-1][1].append(line.strip())
            total = TOTAL.match(line)
            if total and int(total.group(3)) > 0:
                found[-1][1].append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--require", action="append", help="a section that must be present")
    arguments = parser.parse_args()
    required = arguments.require or REQUIRED
    failures = 0
    names = []
    for path in arguments.logs:
        for name, lines in sections(path):
            names.append(name)
            if not name.startswith("global route"):
                continue
            if "replaced below" in name:
                print(f"note {path}: {name}: {len(lines)} overflow lines, not judged")
                continue
            if lines:
                failures += 1
                print(f"FAIL {path}: {name}: {len(lines)} overflow lines")
                for line in lines[:5]:
                    print(f"  {line}")
            else:
                print(f"PASS {path}: {name}: no overflow")
    for name in required:
        if name not in names:
            failures += 1
            print(f"FAIL no section '{name}' in the logs")
    print("ROUTE OVERFLOW PASS" if failures == 0 else "ROUTE OVERFLOW FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
