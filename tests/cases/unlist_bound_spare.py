#!/usr/bin/env python3
"""Write a copy of a list of bound spares without one of them, for the spare
check's fault case. Without a spare named, the first entry is taken."""
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: unlist_bound_spare.py LIST_IN LIST_OUT [SPARE]")
    source_path, target_path = sys.argv[1:3]
    with open(source_path) as source:
        lines = source.readlines()
    entries = [line.split()[0] for line in lines if line.split() and not line.split()[0].startswith("#")]
    if not entries:
        sys.exit(f"no spare is listed in {source_path}")
    spare = sys.argv[3] if len(sys.argv) == 4 else entries[0]
    if spare not in entries:
        sys.exit(f"{spare} is not listed in {source_path}")

    # every entry of that spare goes, comments stay
    with open(target_path, "w") as target:
        for line in lines:
            if not line.split() or line.split()[0] != spare:
                target.write(line)
    print(f"removed {spare} from the list")


if __name__ == "__main__":
    main()
