#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# TOKENS
def tokens(path):
    if not os.path.isfile(path):
        raise LefError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path))
        if not self.words:
            raise LefError(f"{path} is empty")
        self.position = 0
        self.inside = []

    def next(self):
        if self.position == len(self.words):
            where = " ".join(self.inside) or "the library"
            raise LefError(f"{self.path}: the file ends inside {where}")
        self.line, word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, text):
        raise LefError(f"{self.path}:{self.line}: {text}")

    def unparsed(self, word):
        self.fail(f"unparsed statement {word} in {' '.join(self.inside) or 'the library'}")

    def end(self, name):
        if self.next() != name:
            self.fail(f"END does not close {' '.join(self.inside)}")


def number(reader, text):
    try:
        return (Decimal(text) + 0).normalize()
    except InvalidOperation:
        reader.fail(f"{text} is not a number")


def shape(reader, kind, words):
    values = [number(reader, word) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            reader.fail("a RECT needs exactly four numbers")
        x1, y1, x2, y2 = values
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(values) < 6 or len(values) % 2:
        reader.fail("a POLYGON needs three or more points")
    return kind + " " + " ".join(format(value, "f") for value in values)


# PORT AND OBS GEOMETRY
def geometry(reader, layers):
    layer = None
    while (word := reader.next()) != "END":
        words = reader.statement()
        if word == "LAYER":
            if len(words) != 1:
                reader.fail(f"unparsed LAYER statement {' '.join(words)}")
            layer = words[0]
            layers.setdefault(layer, set())
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{word} before any LAYER")
            layers[layer].add(shape(reader, word, words))
        else:
            reader.unparsed(word)


def read_pin(reader, name):
    pin = {"attributes": {}, "layers": {}}
    reader.inside.append(f"PIN {name}")
    while (word := reader.next()) != "END":
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin["attributes"][word] = " ".join(reader.statement())
        elif word == "PORT":
            reader.inside.append("PORT")
            geometry(reader, pin["layers"])
            reader.inside.pop()
        else:
            reader.unparsed(word)
    reader.end(name)
    reader.inside.pop()
    return pin


def read_macro(reader, name):
    macro = {"outline": {}, "pins": {}, "obstructions": {}}
    reader.inside.append(f"MACRO {name}")
    while (word := reader.next()) != "END":
        if word in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            words = reader.statement()
            macro["outline"][word] = " ".join(
                format(number(reader, item), "f") if re.fullmatch(r"-?[\d.]+", item) else item for item in words)
        elif word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            reader.inside.append("OBS")
            geometry(reader, macro["obstructions"])
            reader.inside.pop()
        else:
            reader.unparsed(word)
    reader.end(name)
    reader.inside.pop()
    return macro


# LIBRARY
def read_lef(path, wanted):
    reader = Reader(path)
    units = None
    macro = None
    closed = False
    while reader.position < len(reader.words):
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            reader.inside.append("UNITS")
            while (word := reader.next()) != "END":
                words = reader.statement()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    reader.unparsed(word)
                units = words[1]
            reader.end("UNITS")
            reader.inside.pop()
        elif word == "MACRO":
            name = reader.next()
            found = read_macro(reader, name)
            if name == wanted:
                if macro:
                    reader.fail(f"MACRO {name} is given twice")
                macro = found
        elif word == "END":
            reader.end("LIBRARY")
            closed = True
            if reader.position != len(reader.words):
                reader.next()
                reader.fail("text after END LIBRARY")
        else:
            reader.unparsed(word)
    if macro is None:
        raise LefError(f"{path} has no MACRO {wanted}")
    if not closed:
        raise LefError(f"{path} has no END LIBRARY")
    macro["outline"]["DATABASE MICRONS"] = units
    return macro


# COMPARISON
def compare_shapes(what, reference, candidate):
    differences = []
    for layer in sorted(set(reference) | set(candidate)):
        old = reference.get(layer, set())
        new = candidate.get(layer, set())
        differences += [f"{what} layer {layer}: {item} is in the reference only" for item in sorted(old - new)]
        differences += [f"{what} layer {layer}: {item} is in the candidate only" for item in sorted(new - old)]
    return differences


def compare(reference, candidate):
    differences = []
    for key in sorted(set(reference["outline"]) | set(candidate["outline"])):
        old = reference["outline"].get(key)
        new = candidate["outline"].get(key)
        if old != new:
            differences.append(f"{key} differs: reference {old}, candidate {new}")

    old_pins = reference["pins"]
    new_pins = candidate["pins"]
    differences += [f"pin {name} is missing from the candidate" for name in sorted(set(old_pins) - set(new_pins))]
    differences += [f"pin {name} is only in the candidate" for name in sorted(set(new_pins) - set(old_pins))]
    for name in sorted(set(old_pins) & set(new_pins)):
        old = old_pins[name]
        new = new_pins[name]
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            if old["attributes"].get(key) != new["attributes"].get(key):
                differences.append(f"pin {name} {key} differs: reference {old['attributes'].get(key)}, "
                                   f"candidate {new['attributes'].get(key)}")
        differences += compare_shapes(f"pin {name}", old["layers"], new["layers"])

    differences += compare_shapes("OBS", reference["obstructions"], candidate["obstructions"])
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--macro", default="dpc_part")
    options = parser.parse_args()

    try:
        reference = read_lef(options.reference, options.macro)
        candidate = read_lef(options.candidate, options.macro)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    # An abstract without pins or shapes would compare equal to another empty one.
    if not reference["pins"] or not any(pin["layers"] for pin in reference["pins"].values()):
        print(f"ABSTRACT FAIL: {options.reference} has no pin shapes")
        return 1

    differences = compare(reference, candidate)
    for line in differences:
        print(line)
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} differences")
        return 1
    shapes = sum(len(layer) for layer in reference["obstructions"].values())
    print(f"ABSTRACT PASS: {len(reference['pins'])} pins, {shapes} obstruction shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
