#!/usr/bin/env python3
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|#.*|\S+')
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
PIN_STATEMENTS = {
    "DIRECTION": ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"),
    "USE": ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"),
    "SHAPE": ("ABUTMENT", "RING", "FEEDTHRU"),
}
SHOWN_SHAPES = 4


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            raise LefError(f"cannot be read ({error.strerror})")
        except UnicodeDecodeError:
            raise LefError("is not a text file")
        self.tokens = []
        for number, line in enumerate(lines, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.tokens.append((number, token))
        self.position = 0
        self.units = None

    def more(self):
        return self.position < len(self.tokens)

    def line(self):
        if self.more():
            return self.tokens[self.position][0]
        return self.tokens[-1][0] if self.tokens else 0

    def take(self, scope):
        if not self.more():
            raise LefError(f"line {self.line()}: file ends inside {scope}")
        token = self.tokens[self.position][1]
        self.position += 1
        return token

    def expect(self, word, scope):
        line = self.line()
        token = self.take(scope)
        if token != word:
            raise LefError(f"line {line}: {token} where {word} was expected in {scope}")

    def statement(self, scope):
        words = []
        while True:
            token = self.take(scope)
            if token == ";":
                return words
            words.append(token)

    def unparsed(self, line, word, scope):
        raise LefError(f"line {line}: unparsed statement {word} in {scope}")

    # coordinates are held as integers of the file's database unit
    def coordinate(self, text, line):
        try:
            value = Decimal(text)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            raise LefError(f"line {line}: {text} is not a number")
        scaled = value * self.units
        if scaled != scaled.to_integral_value():
            raise LefError(f"line {line}: {text} is off the database grid of 1/{self.units} um")
        return int(scaled)

    def coordinates(self, words, line):
        return tuple(self.coordinate(word, line) for word in words)


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def microns(value, units):
    return format(Decimal(value) / units, "f")


def read_units(reader):
    while True:
        line = reader.line()
        word = reader.take("UNITS")
        if word == "END":
            reader.expect("UNITS", "UNITS")
            break
        words = reader.statement("UNITS")
        if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
            reader.unparsed(line, word, "UNITS")
        if reader.units is not None:
            raise LefError(f"line {line}: second DATABASE MICRONS statement")
        reader.units = int(words[1])
        if reader.units == 0:
            raise LefError(f"line {line}: database unit of zero")


def read_geometry(reader, scope):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        word = reader.take(scope)
        if word == "END":
            return shapes
        words = reader.statement(scope)
        if word == "LAYER":
            if len(words) != 1:
                reader.unparsed(line, "LAYER " + " ".join(words), scope)
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {word} before any LAYER in {scope}")
            points = reader.coordinates(words, line)
            if word == "RECT" and len(points) == 4:
                left, right = sorted(points[0::2])
                bottom, top = sorted(points[1::2])
                points = (left, bottom, right, top)
            elif word == "RECT" or len(points) < 6 or len(points) % 2:
                raise LefError(f"line {line}: {word} with {len(points)} numbers in {scope}")
            shapes.append((layer, word, points))
        else:
            reader.unparsed(line, word, scope)


def read_pin(reader, name):
    scope = f"PIN {name}"
    pin = {"statements": {}, "ports": [], "antenna": []}
    while True:
        line = reader.line()
        word = reader.take(scope)
        if word == "END":
            reader.expect(name, scope)
            return pin
        if word == "PORT":
            pin["ports"].append(sorted(read_geometry(reader, f"PORT of {scope}")))
        elif word.startswith("ANTENNA"):
            pin["antenna"].append(" ".join([word] + reader.statement(scope)))
        elif word in PIN_STATEMENTS:
            if word in pin["statements"]:
                raise LefError(f"line {line}: second {word} in {scope}")
            value = " ".join(reader.statement(scope))
            if value not in PIN_STATEMENTS[word]:
                reader.unparsed(line, f"{word} {value}", scope)
            pin["statements"][word] = value
        else:
            reader.unparsed(line, word, scope)


def macro_statement(reader, word, words, line):
    units = reader.units
    if word == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise LefError(f"line {line}: SIZE is not WIDTH BY HEIGHT")
        width, height = reader.coordinates(words[0::2], line)
        return f"{microns(width, units)} BY {microns(height, units)}"
    if word == "ORIGIN":
        if len(words) != 2:
            raise LefError(f"line {line}: ORIGIN is not one point")
        return " ".join(microns(value, units) for value in reader.coordinates(words, line))
    if word == "FOREIGN":
        if len(words) not in (1, 3, 4):
            raise LefError(f"line {line}: FOREIGN is not a name, point and orientation")
        point = reader.coordinates(words[1:3], line) if len(words) > 1 else (0, 0)
        orientation = words[3] if len(words) == 4 else "N"
        return " ".join([words[0]] + [microns(value, units) for value in point] + [orientation])
    return " ".join(words)


def read_macro(reader, name):
    scope = f"MACRO {name}"
    macro = {"name": name, "statements": {"ORIGIN": "0 0"}, "pins": {}, "obstructions": []}
    given = set()
    while True:
        line = reader.line()
        word = reader.take(scope)
        if word == "END":
            reader.expect(name, scope)
            return macro
        if word == "PIN":
            pin = reader.take(scope)
            if pin in macro["pins"]:
                raise LefError(f"line {line}: second PIN {pin}")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            macro["obstructions"] += read_geometry(reader, f"OBS of {scope}")
        elif word in MACRO_STATEMENTS:
            if word in given:
                raise LefError(f"line {line}: second {word} in {scope}")
            given.add(word)
            macro["statements"][word] = macro_statement(reader, word, reader.statement(scope), line)
        else:
            reader.unparsed(line, word, scope)


def read_lef(path):
    reader = Reader(path)
    header = {}
    macro = None
    while True:
        if not reader.more():
            # END LIBRARY may be left out in LEF 5.8, but the views stage always
            # writes it, so a file without it is taken as cut short
            raise LefError(f"line {reader.line()}: file ends without END LIBRARY")
        line = reader.line()
        word = reader.take("the library")
        if word == "END":
            reader.expect("LIBRARY", "the library")
            break
        if word == "UNITS":
            read_units(reader)
        elif word == "MACRO":
            name = reader.take("MACRO")
            if macro is not None:
                raise LefError(f"line {line}: second MACRO {name} after {macro['name']}, one is expected")
            if reader.units is None:
                raise LefError(f"line {line}: MACRO {name} before UNITS DATABASE MICRONS")
            macro = read_macro(reader, name)
        elif word in HEADER_STATEMENTS:
            if word in header:
                raise LefError(f"line {line}: second {word}")
            header[word] = " ".join(reader.statement("the library"))
        else:
            reader.unparsed(line, word, "the library")
    if reader.more():
        raise LefError(f"line {reader.line()}: statements after END LIBRARY")
    if macro is None:
        raise LefError("no MACRO")
    header["DATABASE MICRONS"] = str(reader.units)
    return {"header": header, "units": reader.units, "macro": macro}


def shape_text(shape, units):
    layer, kind, points = shape
    return " ".join([layer, kind] + [microns(value, units) for value in points])


def shape_list(shapes, units):
    if not shapes:
        return "none"
    listed = sorted(shapes.elements())
    text = ", ".join(shape_text(shape, units) for shape in listed[:SHOWN_SHAPES])
    if len(listed) > SHOWN_SHAPES:
        text += f" and {len(listed) - SHOWN_SHAPES} more"
    return text


def compare_shapes(reference, candidate, units):
    reference = Counter(reference)
    candidate = Counter(candidate)
    if reference == candidate:
        return None
    return (f"shapes differ: {shape_list(reference - candidate, units)} in the reference, "
            f"{shape_list(candidate - reference, units)} in the candidate")


def either(value):
    return "not given" if value is None else value


def compare(reference, candidate, failures):
    for key in sorted(set(reference["header"]) | set(candidate["header"])):
        ours = reference["header"].get(key)
        theirs = candidate["header"].get(key)
        if ours != theirs:
            failures.append(f"FAIL {key}: {either(ours)} in the reference, {either(theirs)} in the candidate")
    if reference["units"] != candidate["units"]:
        failures.append("FAIL the database units differ, so the macros were not compared")
        return 0

    units = reference["units"]
    ours = reference["macro"]
    theirs = candidate["macro"]
    if ours["name"] != theirs["name"]:
        failures.append(f"FAIL macro name: {ours['name']} in the reference, {theirs['name']} in the candidate")
    for key in MACRO_STATEMENTS:
        ours_value = ours["statements"].get(key)
        theirs_value = theirs["statements"].get(key)
        if ours_value != theirs_value:
            failures.append(f"FAIL macro {key}: {either(ours_value)} in the reference, "
                            f"{either(theirs_value)} in the candidate")

    antenna_differs = 0
    for name in sorted(set(ours["pins"]) | set(theirs["pins"])):
        if name not in theirs["pins"]:
            failures.append(f"FAIL pin {name}: missing in the candidate")
            continue
        if name not in ours["pins"]:
            failures.append(f"FAIL pin {name}: not in the reference")
            continue
        ours_pin = ours["pins"][name]
        theirs_pin = theirs["pins"][name]
        for key in PIN_STATEMENTS:
            ours_value = ours_pin["statements"].get(key)
            theirs_value = theirs_pin["statements"].get(key)
            if ours_value != theirs_value:
                failures.append(f"FAIL pin {name}: {key} {either(ours_value)} in the reference, "
                                f"{either(theirs_value)} in the candidate")
        difference = compare_shapes(sum(ours_pin["ports"], []), sum(theirs_pin["ports"], []), units)
        if difference:
            failures.append(f"FAIL pin {name}: {difference}")
        elif sorted(ours_pin["ports"]) != sorted(theirs_pin["ports"]):
            failures.append(f"FAIL pin {name}: the same shapes in {counted(len(ours_pin['ports']), 'port')} "
                            f"in the reference, {len(theirs_pin['ports'])} in the candidate")
        if sorted(ours_pin["antenna"]) != sorted(theirs_pin["antenna"]):
            antenna_differs += 1

    difference = compare_shapes(ours["obstructions"], theirs["obstructions"], units)
    if difference:
        failures.append(f"FAIL obstructions: {difference}")
    return antenna_differs


def main():
    if len(sys.argv) != 3:
        print("usage: abstract_match.py REFERENCE.lef CANDIDATE.lef")
        print("ABSTRACT MATCH FAIL: usage")
        sys.exit(2)

    failures = []
    abstracts = {}
    for role, path in zip(("reference", "candidate"), sys.argv[1:]):
        try:
            abstracts[role] = read_lef(path)
        except LefError as error:
            failures.append(f"FAIL {role} {path}: {error}")
    if failures:
        for failure in failures:
            print(failure)
        print(f"summary: {len(failures)} of 2 files not read, nothing compared")
        print(f"ABSTRACT MATCH FAIL: {len(failures)} of 2 files not read")
        sys.exit(1)

    reference = abstracts["reference"]
    candidate = abstracts["candidate"]
    antenna_differs = compare(reference, candidate, failures)
    for failure in failures:
        print(failure)
    pins = len(reference["macro"]["pins"])
    common = len(set(reference["macro"]["pins"]) & set(candidate["macro"]["pins"]))
    print(f"INFO antenna figures differ on {antenna_differs} of {counted(common, 'common pin')}, not compared")
    print(f"summary: macro {reference['macro']['name']} against {candidate['macro']['name']}, "
          f"{pins} pins in the reference and {len(candidate['macro']['pins'])} in the candidate, "
          f"{len(reference['macro']['obstructions'])} obstruction shapes in the reference, "
          f"{counted(len(failures), 'failure')}")
    if failures:
        print(f"ABSTRACT MATCH FAIL: {counted(len(failures), 'difference')}")
        sys.exit(1)
    print("ABSTRACT MATCH PASS")


if __name__ == "__main__":
    main()
