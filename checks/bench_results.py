#!/usr/bin/env python3
"""Judge the logs of testbench runs: each run must have exited with 0 and
end in BENCH PASS, and every latency that a run prints must be the stated
one."""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    errors = []
    latencies = []
    for log in options.logs:
        name = os.path.basename(log)
        status_file = log + ".status"
        if not os.path.exists(log) or not os.path.exists(status_file):
            errors.append(f"{name}: no log or exit status")
            continue
        status = open(status_file).read().strip()
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        figures = [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)\s*$", "\n".join(lines), re.M)]
        latencies += figures
        if status != "0":
            errors.append(f"{name}: exit status {status}")
        if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
            errors.append(f"{name}: does not end in BENCH PASS ({verdicts[-1] if verdicts else 'no verdict'})")
        for figure in figures:
            if figure != options.latency:
                errors.append(f"{name}: latency {figure} cycles, not {options.latency}")
        print(f"{name}: {verdicts[-1] if verdicts else 'no verdict'}, exit {status}, "
              f"latency {' '.join(map(str, figures)) or 'not printed'}")

    if not latencies:
        errors.append("no run printed FIGURE latency_cycles")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
