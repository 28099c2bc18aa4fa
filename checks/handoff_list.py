#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  ([^/\s]+)$")
NOTE = re.compile(r"^([^/\s:]+): (\S.*)$")
SPEF_DATE = re.compile(rb"^\*DATE .*$", re.MULTILINE)

# the date line that the views stage writes into every SPEF view
FIXED_SPEF_DATE = b'*DATE "not recorded"'


class ListError(Exception):
    pass


def digest(path, earlier_spef):
    with open(path, "rb") as source:
        content = source.read()
    if earlier_spef and path.endswith(".spef"):
        content = SPEF_DATE.sub(FIXED_SPEF_DATE, content, count=1)
    return hashlib.sha256(content).hexdigest()


def read_list(path):
    held = {}
    try:
        source = open(path)
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                raise ListError(f"{path} line {number} is not a digest and a bare file name: {line.rstrip()!r}")
            if match.group(2) in held:
                raise ListError(f"{path} names {match.group(2)} twice")
            held[match.group(2)] = match.group(1)
    if not held:
        raise ListError(f"{path} holds no digest")
    return held


# files that are delivered but cannot be held to a digest, with the reason
def read_notes(path):
    notes = {}
    if not os.path.exists(path):
        return notes
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = NOTE.match(line.rstrip("\n"))
            if not match:
                raise ListError(f"{path} line {number} is not a file name and its reason: {line.rstrip()!r}")
            notes[match.group(1)] = match.group(2)
    return notes


def check(list_path, folder, earlier_spef):
    held = read_list(list_path)
    notes = read_notes(re.sub(r"\.sha256$", "", list_path) + ".notes")
    both = sorted(set(held) & set(notes))
    if both:
        raise ListError(f"held and noted as not held: {', '.join(both)}")
    if not os.path.isdir(folder):
        raise ListError(f"{folder} is not a folder")
    present = set(os.listdir(folder))
    print(f"handoff list {list_path} in {folder}: {len(held)} held, {len(notes)} not held")

    missing = 0
    differing = 0
    for name in sorted(held):
        path = os.path.join(folder, name)
        if name not in present or not os.path.isfile(path):
            print(f"MISSING {name}")
            missing += 1
        elif digest(path, earlier_spef) != held[name]:
            print(f"FAILED {name}: content differs from the list")
            differing += 1
        else:
            print(f"OK {name}")
    for name in sorted(notes):
        if name in present and os.path.isfile(os.path.join(folder, name)):
            print(f"PRESENT {name}, not held: {notes[name]}")
        else:
            print(f"MISSING {name} (not held: {notes[name]})")
            missing += 1
    unlisted = sorted(present - set(held) - set(notes))
    for name in unlisted:
        print(f"UNLISTED {name}")

    if missing or differing or unlisted:
        print(f"HANDOFF LIST FAIL: {missing} missing, {differing} differing and {len(unlisted)} unlisted in {folder}")
        return 1
    print(f"HANDOFF LIST PASS: {len(held)} held, each equal to the list; {len(notes)} not held, each present; no other file")
    return 0


def write(folder, list_path):
    notes = read_notes(re.sub(r"\.sha256$", "", list_path) + ".notes")
    names = sorted(name for name in os.listdir(folder) if name not in notes)
    if not names:
        raise ListError(f"{folder} holds no file to list")
    for name in names:
        if not os.path.isfile(os.path.join(folder, name)):
            raise ListError(f"{folder}/{name} is not a file")
    with open(list_path, "w") as target:
        for name in names:
            target.write(f"{digest(os.path.join(folder, name), False)}  {name}\n")
    print(f"wrote {list_path} from {folder}: {len(names)} held, {len(notes)} not held")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("list")
    checking.add_argument("folder")
    checking.add_argument("--earlier-spef", action="store_true",
                          help="set each SPEF file's date line to the fixed one before its digest")
    writing = commands.add_parser("write")
    writing.add_argument("folder")
    writing.add_argument("list")
    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            return check(arguments.list, arguments.folder, arguments.earlier_spef)
        return write(arguments.folder, arguments.list)
    except (ListError, OSError) as error:
        print(f"HANDOFF LIST FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
