#!/usr/bin/env python3
"""Copy of a route log with one overflow message in its route after repair."""
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
for index, line in enumerate(lines):
    if line.startswith("route: global route, after repair"):
        lines.insert(index + 1, "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.\n")
        break
else:
    sys.exit("overflow_log: no route after repair in " + source)
open(target, "w").writelines(lines)
