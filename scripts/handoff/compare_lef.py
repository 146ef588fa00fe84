#!/usr/bin/env python3
"""Two abstracts of one macro each: outline, pins and blockage must be the same."""

import argparse
import re
import sys
from pathlib import Path

# Coordinates are compared in units of 0.1 nm, finer than any LEF database unit of the kit
SCALE = 10000


class LefError(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r";|[^\s;]+", text)


def statement(words, position):
    """Words of the statement at position, up to its semicolon, and the position after it."""
    end = position
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise LefError(f"statement '{' '.join(words[position:position + 4])}' does not end")
    return words[position:end], end + 1


def coordinates(values, where):
    try:
        return tuple(round(float(value) * SCALE) for value in values)
    except ValueError as error:
        raise LefError(f"{where}: {error}") from None


def shape(words, where):
    """A RECT, POLYGON or VIA statement as a comparable tuple, without its mask."""
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"{where}: RECT with {len(values)} values")
        x1, y1, x2, y2 = coordinates(values, where)
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        return ("POLYGON",) + coordinates(values, where)
    return ("VIA",) + coordinates(values[:2], where) + tuple(values[2:])


def geometry(words, position, where, stop):
    """Shapes by layer until a word in stop; returns {layer: sorted shapes} and the position of that word."""
    layers = {}
    layer = None
    while position < len(words) and words[position] not in stop:
        words_of, position = statement(words, position)
        if words_of[0] == "LAYER":
            layer = words_of[1]
            layers.setdefault(layer, [])
        elif words_of[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {words_of[0]} before any LAYER")
            layers[layer].append(shape(words_of, where))
        elif words_of[0] == "VIA":
            layers.setdefault("VIA", []).append(shape(words_of, where))
    if position == len(words):
        raise LefError(f"{where}: no END")
    return {name: sorted(shapes) for name, shapes in layers.items()}, position


def read_lef(path):
    try:
        text = Path(path).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    words = tokens(text)
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected exactly one")
    position = macros[0] + 2
    name = words[macros[0] + 1]
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obs": {}}

    while True:
        if position >= len(words):
            raise LefError(f"{path}: macro {name} has no END")
        word = words[position]
        if word == "END":
            if words[position + 1:position + 2] != [name]:
                raise LefError(f"{path}: END {' '.join(words[position + 1:position + 2])} inside macro {name}")
            break
        if word == "PIN":
            pin_name = words[position + 1]
            pin, position = read_pin(words, position + 2, f"{path}: pin {pin_name}", pin_name)
            if pin_name in macro["pins"]:
                raise LefError(f"{path}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = pin
            continue
        if word == "OBS":
            macro["obs"], position = geometry(words, position + 1, f"{path}: OBS", {"END"})
            position += 1
            continue
        words_of, position = statement(words, position)
        if words_of[0] == "SIZE":
            if len(words_of) != 4 or words_of[2] != "BY":
                raise LefError(f"{path}: cannot read '{' '.join(words_of)}'")
            macro["size"] = coordinates([words_of[1], words_of[3]], f"{path}: SIZE")
        elif words_of[0] == "ORIGIN":
            macro["origin"] = coordinates(words_of[1:3], f"{path}: ORIGIN")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    return macro


def read_pin(words, position, where, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        if position >= len(words):
            raise LefError(f"{where}: no END")
        word = words[position]
        if word == "END":
            if words[position + 1:position + 2] != [name]:
                raise LefError(f"{where}: END without the pin's name")
            pin["ports"].sort(key=repr)
            return pin, position + 2
        if word == "PORT":
            port, position = geometry(words, position + 1, where, {"END"})
            pin["ports"].append(port)
            position += 1
            continue
        words_of, position = statement(words, position)
        if words_of[0] == "DIRECTION":
            pin["direction"] = " ".join(words_of[1:])
        elif words_of[0] == "USE":
            pin["use"] = words_of[1]


def microns(values):
    return " ".join(f"{value / SCALE:g}" for value in values)


def first_difference(reference, other):
    if reference["size"] != other["size"]:
        return f"SIZE {microns(reference['size'])} against {microns(other['size'])}"
    if reference["origin"] != other["origin"]:
        return f"ORIGIN {microns(reference['origin'])} against {microns(other['origin'])}"

    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            return f"pin {name} is missing from the second abstract"
        if name not in reference["pins"]:
            return f"pin {name} is only in the second abstract"
        mine, theirs = reference["pins"][name], other["pins"][name]
        for field in ("direction", "use"):
            if mine[field] != theirs[field]:
                return f"pin {name}: {field} {mine[field]} against {theirs[field]}"
        if len(mine["ports"]) != len(theirs["ports"]):
            return f"pin {name}: {len(mine['ports'])} ports against {len(theirs['ports'])}"
        for port, (first, second) in enumerate(zip(mine["ports"], theirs["ports"])):
            if first != second:
                layer = next(layer for layer in sorted(set(first) | set(second)) if first.get(layer) != second.get(layer))
                return f"pin {name}: port {port + 1} differs on layer {layer}{shape_note(first.get(layer), second.get(layer))}"

    for layer in sorted(set(reference["obs"]) | set(other["obs"])):
        if reference["obs"].get(layer) != other["obs"].get(layer):
            return f"OBS layer {layer} differs{shape_note(reference['obs'].get(layer), other['obs'].get(layer))}"
    return None


def shape_note(first, second):
    first, second = first or [], second or []
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if not (only_first or only_second):
        return f": {len(first)} shapes against {len(second)}"
    note = f": {len(only_first)} shapes only in the first, {len(only_second)} only in the second"
    examples = [f"{shape[0]} {microns(shape[1:])} in the {side}" for side, shapes in (("first", only_first), ("second", only_second))
                for shape in shapes[:1] if shape[0] != "VIA"]
    return note + (f", such as {' and '.join(examples)}" if examples else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("other", help="the abstract that must take its place")
    options = parser.parse_args()

    try:
        reference = read_lef(options.reference)
        other = read_lef(options.other)
    except LefError as error:
        print(f"compare_lef: {error}", file=sys.stderr)
        return 2

    difference = first_difference(reference, other)
    if reference["name"] != other["name"] and difference is None:
        difference = f"macro {reference['name']} against {other['name']}"
    if difference:
        print(f"compare_lef: {options.other} differs from {options.reference}: {difference}")
        return 1
    print(f"compare_lef: {options.other} matches {options.reference}: {reference['name']}, "
          f"{len(reference['pins'])} pins, blockage on {len(reference['obs'])} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
