#!/usr/bin/env python3
"""Abstract comparison against a reference LEF"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens_of(path):
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, token


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens_of(path)
        self.line = 0

    def next(self):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            raise LefError(f"{self.path}: ends inside a statement")
        return token

    def statement(self):
        """Return the tokens up to the next semicolon"""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line}: {message}")


def number(reader, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        reader.fail(f"{text!r} is not a number")


def read_port(reader, shapes):
    layer = None
    while True:
        token = reader.next()
        if token == "END":
            return
        if token == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail("LAYER names no layer")
            layer = words[0]
        elif token in ("RECT", "POLYGON"):
            words = reader.statement()
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None:
                reader.fail(f"{token} before any LAYER")
            if token == "RECT" and len(words) != 4:
                reader.fail(f"RECT with {len(words)} numbers")
            shapes.append((layer, token, tuple(number(reader, word) for word in words), " ".join(words)))
        else:
            reader.fail(f"unparsed {token} in a PORT")


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        token = reader.next()
        if token == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"PIN {name} ends as {closing}")
            return pin
        if token == "PORT":
            read_port(reader, pin["shapes"])
        elif token == "DIRECTION":
            pin["direction"] = " ".join(reader.statement())
        elif token == "USE":
            pin["use"] = " ".join(reader.statement())
        else:
            reader.statement()


def read_lef(path):
    reader = Reader(path)
    macros = {}
    macro = None
    while True:
        try:
            reader.line, token = next(reader.stream)
        except StopIteration:
            break
        if macro is None:
            if token == "MACRO":
                name = reader.next()
                macro = macros[name] = {"name": name, "size": None, "pins": {}}
            elif token == "END":
                if reader.next() == "LIBRARY":
                    break
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                while reader.next() != "END":
                    pass
                reader.next()
            else:
                reader.statement()
            continue
        if token == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"unparsed SIZE {' '.join(words)}")
            macro["size"] = (number(reader, words[0]), number(reader, words[2]), f"{words[0]} BY {words[2]}")
        elif token == "PIN":
            name = reader.next()
            if name in macro["pins"]:
                reader.fail(f"PIN {name} occurs twice")
            macro["pins"][name] = read_pin(reader, name)
        elif token == "OBS":
            while reader.next() != "END":
                pass
        elif token == "END":
            closing = reader.next()
            if closing != macro["name"]:
                reader.fail(f"MACRO {macro['name']} ends as {closing}")
            macro = None
        else:
            reader.statement()
    if macro is not None:
        raise LefError(f"{path}: MACRO {macro['name']} has no END")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def read_table(path, design):
    # Pin table of the floorplan: die in its header, one row per signal pin
    # in DEF units
    size = None
    pins = {}
    scale = None
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# Die:"):
                words = line.split(":", 1)[1].replace(";", " ").split()
                scale = Decimal(words[words.index("per") - 1])
                x_min, y_min, x_max, y_max = (Decimal(word) / scale for word in words[:4])
                size = (x_max - x_min, y_max - y_min, f"{x_max - x_min} BY {y_max - y_min}")
            elif line.startswith("#") or fields[0] == "pin":
                continue
            elif len(fields) != 8 or scale is None:
                raise LefError(f"{path}:{number_of_line}: unparsed table row {line.strip()!r}")
            else:
                name, direction, _, layer = fields[:4]
                box = tuple(Decimal(word) / scale for word in fields[4:])
                pins[name] = {"direction": direction, "use": None,
                              "shapes": [(layer, "RECT", box, " ".join(str(value) for value in box))]}
    if size is None or not pins:
        raise LefError(f"{path}: no die line or no pins")
    return {design: {"name": design, "size": size, "pins": pins}}


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {text}" for layer, kind, _, text in shapes)


def compare(reference, candidate):
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"MACRO {name}: missing")
            continue
        if name not in reference:
            differences.append(f"MACRO {name}: not in the reference")
            continue
        want, have = reference[name], candidate[name]
        if want["size"] is None or have["size"] is None:
            differences.append(f"MACRO {name}: SIZE missing")
        elif want["size"][:2] != have["size"][:2]:
            differences.append(f"MACRO {name}: SIZE {have['size'][2]}, reference {want['size'][2]}")
        for pin in sorted(set(want["pins"]) | set(have["pins"])):
            if pin not in have["pins"]:
                differences.append(f"PIN {pin}: missing")
                continue
            if pin not in want["pins"]:
                differences.append(f"PIN {pin}: not in the reference")
                continue
            old, new = want["pins"][pin], have["pins"][pin]
            if old["direction"] != new["direction"]:
                differences.append(f"PIN {pin}: DIRECTION {new['direction']}, reference {old['direction']}")
            old_shapes = sorted(old["shapes"], key=lambda shape: shape[:3])
            new_shapes = sorted(new["shapes"], key=lambda shape: shape[:3])
            if not new_shapes:
                differences.append(f"PIN {pin}: no shape")
            if [shape[:3] for shape in old_shapes] != [shape[:3] for shape in new_shapes]:
                differences.append(f"PIN {pin}: {shape_text(new_shapes)}, reference {shape_text(old_shapes)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's size and pins with a reference LEF")
    reference_source = parser.add_mutually_exclusive_group(required=True)
    reference_source.add_argument("--reference", help="reference LEF")
    reference_source.add_argument("--table", help="pin table of the floorplan, in place of a reference LEF")
    parser.add_argument("--design", default="vervain_ra", help="macro name that the table describes")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    try:
        if args.table:
            print(f"compare_lef: reference pin table {args.table}")
            reference = read_table(args.table, args.design)
        else:
            print(f"compare_lef: reference {args.reference}")
            reference = read_lef(args.reference)
        print(f"compare_lef: compared {args.lef}")
        candidate = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"compare_lef: FAIL {error}")
        sys.exit(1)

    # The table holds signal pins only, so set the supply pins aside
    if args.table:
        for macro in candidate.values():
            supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
            for name in supplies:
                del macro["pins"][name]
            print(f"compare_lef: {len(supplies)} supply pins of {macro['name']} set aside")

    for name, macro in candidate.items():
        size = macro["size"][2] if macro["size"] else "no SIZE"
        print(f"compare_lef: MACRO {name}, SIZE {size}, {len(macro['pins'])} pins")
    differences = compare(reference, candidate)
    for difference in differences:
        print(f"compare_lef: DIFF {difference}")
    pins = sum(len(macro["pins"]) for macro in reference.values())
    print(f"compare_lef: {pins} reference pins, {len(differences)} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
