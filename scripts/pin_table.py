#!/usr/bin/env python3
"""Pin table from a routed DEF"""

import argparse
import hashlib
import re
import sys

COLUMNS = ["pin", "direction", "side", "layer", "x_min", "y_min", "x_max", "y_max"]
SIDE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    """Split a DEF section into its statements, each a list of tokens"""
    tokens = re.findall(r"[()]|[^\s()]+", text)
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (units and die and design and section):
        fail(f"{path}: no UNITS, DIEAREA, DESIGN or PINS section")
    die = tuple(int(value) for value in die.groups())
    pins = []
    for tokens in statements(section.group(2)):
        if not tokens or tokens[0] != "-":
            fail(f"{path}: unparsed pin statement {' '.join(tokens[:6])}")
        pins.append(read_pin(path, tokens))
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins, the section holds {len(pins)}")
    return design.group(1), int(units.group(1)), die, pins


def read_pin(path, tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": [], "places": []}
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif token == "USE":
            pin["use"] = tokens[position + 1]
        elif token == "LAYER":
            layer = tokens[position + 1]
            numbers = [tok for tok in tokens[position + 2:position + 10] if tok not in "()"]
            if tokens[position + 2] == "MASK" or tokens[position + 2] == "SPACING" or len(numbers) < 4:
                fail(f"{path}: pin {pin['name']}: unparsed shape at {' '.join(tokens[position:position + 10])}")
            pin["shapes"].append((layer, *(int(value) for value in numbers[:4])))
            position += 10
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[position + 2]), int(tokens[position + 3])
            pin["places"].append((token, x, y, tokens[position + 5]))
            position += 6
            continue
        elif token in ("POLYGON", "VIA"):
            fail(f"{path}: pin {pin['name']}: {token} shapes are not read")
        position += 1
    return pin


def pin_row(path, pin, die):
    name = pin["name"]
    if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
        fail(f"{path}: pin {name} has {len(pin['shapes'])} shapes and {len(pin['places'])} placements, not one of each")
    layer, left, bottom, right, top = pin["shapes"][0]
    status, x, y, orientation = pin["places"][0]
    if orientation != "N":
        fail(f"{path}: pin {name} is placed in orientation {orientation}; only N is read")
    box = (x + left, y + bottom, x + right, y + top)
    die_left, die_bottom, die_right, die_top = die
    if box[0] <= die_left:
        side = "west"
    elif box[2] >= die_right:
        side = "east"
    elif box[3] >= die_top:
        side = "north"
    elif box[1] <= die_bottom:
        side = "south"
    else:
        fail(f"{path}: pin {name} at {box} touches no die edge")
    if not pin["direction"]:
        fail(f"{path}: pin {name} has no direction")
    return [name, pin["direction"], side, layer, *box]


def main():
    parser = argparse.ArgumentParser(description="Write the signal and clock pins of a routed DEF as a table")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--commit", required=True, help="commit that the DEF was built from")
    parser.add_argument("--label", help="name of the DEF in the header, the path if not given")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_path}")
    design, units, die, pins = read_def(args.def_path)
    with open(args.def_path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()

    # Keep the signal and clock pins; the supply pins come from the grid
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    rows = [pin_row(args.def_path, pin, die) for pin in signal]
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        fail(f"{args.def_path}: a pin name occurs twice")

    # Order by edge, then along it from the south-west corner
    def along(row):
        side, left, bottom = row[2], row[4], row[5]
        return (SIDE_ORDER[side], left if side in ("north", "south") else bottom, row[0])
    rows.sort(key=along)

    with open(args.out, "w") as out:
        out.write(f"# Pin table of {design}, generated by scripts/pin_table.py; do not edit\n")
        out.write(f"# Source: routed DEF {args.label or args.def_path} of commit {args.commit}\n")
        out.write(f"# Source sha256: {digest}\n")
        out.write(f"# Die: {' '.join(str(value) for value in die)}; coordinates in DEF units, {units} per um\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")

    sides = {}
    for row in rows:
        sides[row[2]] = sides.get(row[2], 0) + 1
    summary = ", ".join(f"{sides[side]} {side}" for side in sorted(sides, key=SIDE_ORDER.get))
    print(f"pin_table: {len(rows)} pins ({summary}), {len(pins) - len(signal)} supply pins left out")
    print(f"pin_table: wrote {args.out}")


if __name__ == "__main__":
    main()
