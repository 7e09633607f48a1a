#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py : outline and pins of two dbr abstracts
# ==============================================================================
"""Compares the dbr macro of two LEF abstracts."""
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO = "dbr"


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def tokenize(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        return self.tokens[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def expect(self, *words):
        for word in words:
            found = self.take()
            if found != word:
                self.fail(f"expected {word}, found {found}")

    def skip_block(self, name):
        while self.position < len(self.tokens):
            if self.take() == "END" and self.position < len(self.tokens) and self.peek() == name:
                self.take()
                return
        self.fail(f"no END {name}")


def number(reader, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        reader.fail(f"{word} is not a number")


def rect(reader, words):
    if len(words) != 4:
        reader.fail(f"RECT {' '.join(words)} does not hold four numbers")
    x1, y1, x2, y2 = (number(reader, word) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_shapes(reader, owner):
    """LAYER and RECT statements up to a bare END, as (layer, rect) pairs."""
    shapes = []
    layer = None
    while reader.peek() != "END":
        keyword = reader.take()
        words = reader.statement()
        if keyword == "LAYER":
            layer = " ".join(words)
        elif keyword == "RECT" and layer is not None:
            shapes.append((layer, rect(reader, words)))
        elif keyword == "CLASS" and owner.startswith("pin"):
            shapes.append(("CLASS", tuple(words)))
        else:
            reader.fail(f"{owner}: {keyword} {' '.join(words)} is not read by this comparison")
    reader.take()
    return shapes


def read_pin(reader, name):
    pin = {"properties": {}, "ports": []}
    while True:
        keyword = reader.take()
        if keyword == "END":
            reader.expect(name)
            return pin
        if keyword == "PORT":
            pin["ports"].append(tuple(sorted(read_shapes(reader, f"pin {name}"))))
            continue
        text = " ".join(reader.statement())
        pin["properties"][keyword] = sorted(pin["properties"].get(keyword, []) + [text])


def read_macro(path):
    reader = Reader(path)
    macro = None
    while reader.position < len(reader.tokens):
        keyword = reader.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(keyword)
        elif keyword == "SITE":
            reader.skip_block(reader.take())
        elif keyword == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        elif keyword == "MACRO":
            name = reader.take()
            if name != MACRO:
                reader.skip_block(name)
                continue
            if macro is not None:
                reader.fail(f"second MACRO {MACRO}")
            macro = read_body(reader)
        else:
            reader.fail(f"unexpected {keyword} at the top level")
    if macro is None:
        raise LefError(f"{path}: no MACRO {MACRO}")
    return macro


def read_body(reader):
    macro = {"header": {}, "pins": {}, "obstructions": []}
    while True:
        keyword = reader.take()
        if keyword == "END":
            reader.expect(MACRO)
            return macro
        if keyword == "PIN":
            name = reader.take()
            if name in macro["pins"]:
                reader.fail(f"second PIN {name}")
            macro["pins"][name] = read_pin(reader, name)
        elif keyword == "OBS":
            macro["obstructions"] += read_shapes(reader, "OBS")
        else:
            text = header_text(reader.statement())
            macro["header"][keyword] = sorted(macro["header"].get(keyword, []) + [text])


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_text(shape):
    layer, box = shape
    if layer == "CLASS":
        return f"PORT CLASS {' '.join(box)}"
    return f"{layer} RECT {' '.join(format(value, 'f') for value in box)}"


def header_text(words):
    return " ".join(number_text(word) for word in words)


def number_text(word):
    try:
        return format(Decimal(word).normalize(), "f")
    except InvalidOperation:
        return word


def compare_header(reference, candidate, differences):
    for keyword in sorted(set(reference) | set(candidate)):
        expected = ", ".join(reference.get(keyword, ["(none)"]))
        found = ", ".join(candidate.get(keyword, ["(none)"]))
        if expected != found:
            differences.append(f"{keyword}: reference {expected}, candidate {found}")


def compare_pin(name, reference, candidate, differences):
    for keyword in sorted(set(reference["properties"]) | set(candidate["properties"])):
        expected = ", ".join(reference["properties"].get(keyword, ["(none)"]))
        found = ", ".join(candidate["properties"].get(keyword, ["(none)"]))
        if expected != found:
            differences.append(f"pin {name}: {keyword} reference {expected}, candidate {found}")

    expected = Counter(shape for port in reference["ports"] for shape in port)
    found = Counter(shape for port in candidate["ports"] for shape in port)
    for shape in sorted((expected - found).elements()):
        differences.append(f"pin {name}: {shape_text(shape)} only in reference")
    for shape in sorted((found - expected).elements()):
        differences.append(f"pin {name}: {shape_text(shape)} only in candidate")
    if expected == found and Counter(reference["ports"]) != Counter(candidate["ports"]):
        differences.append(f"pin {name}: same shapes grouped into {len(reference['ports'])} ports"
                           f" in reference, {len(candidate['ports'])} in candidate")


def compare(reference, candidate):
    differences = []
    compare_header(reference["header"], candidate["header"], differences)
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name}: only in reference")
        elif name not in reference["pins"]:
            differences.append(f"pin {name}: only in candidate")
        else:
            compare_pin(name, reference["pins"][name], candidate["pins"][name], differences)
    return differences


def obstruction_notes(reference, candidate):
    expected = Counter(reference["obstructions"])
    found = Counter(candidate["obstructions"])
    if expected == found:
        return [f"info obstructions equal ({sum(expected.values())} shapes)"]
    notes = []
    for layer in sorted({layer for layer, _ in expected + found}):
        missing = sum(count for (shape_layer, _), count in (expected - found).items() if shape_layer == layer)
        added = sum(count for (shape_layer, _), count in (found - expected).items() if shape_layer == layer)
        if missing or added:
            notes.append(f"info obstructions on {layer}: {missing} shapes only in reference,"
                         f" {added} only in candidate")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (OSError, LefError) as error:
        print(f"FAIL cannot compare: {error}")
        return 2

    differences = compare(reference, candidate)
    for line in differences:
        print(f"DIFF {line}")
    for line in obstruction_notes(reference, candidate):
        print(line)

    shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"FAIL {len(differences)} difference{plural} in outline or pins of {MACRO}"
              f" ({args.candidate} against {args.reference})")
        return 1
    print(f"PASS {MACRO}: class {', '.join(reference['header'].get('CLASS', ['(none)']))},"
          f" size {', '.join(reference['header'].get('SIZE', ['(none)']))},"
          f" {len(reference['pins'])} pins and {shapes} pin shapes equal"
          f" ({args.candidate} against {args.reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
