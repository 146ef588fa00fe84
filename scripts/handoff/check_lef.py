#!/usr/bin/env python3
"""A level's abstract against the die of its final DEF: outline, blockage and pins."""

import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_die(def_path):
    """Die outline of a DEF as a list of (x, y) points in microns."""
    units = None
    with open(def_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                text = line
                while ";" not in text:
                    text += next(handle)
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                break
            if line.lstrip().startswith("COMPONENTS"):
                raise LefError(f"{def_path}: no DIEAREA before the components")
        else:
            raise LefError(f"{def_path}: no DIEAREA")
    if units is None:
        raise LefError(f"{def_path}: no UNITS")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return [(x / units, y / units) for x, y in points]


def read_macro(lef_path, name):
    text = Path(lef_path).read_text(encoding="utf-8", errors="replace")
    block = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name) + r"\s*$", text, re.M | re.S)
    if not block:
        raise LefError(f"{lef_path}: no macro {name}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"{lef_path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[pin] = (use.group(1) if use else "SIGNAL", layer_rectangles(pin_body))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = layer_rectangles(obstruction.group(1)) if obstruction else {}
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def layer_rectangles(text):
    layers = {}
    layer = None
    for line in text.splitlines():
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            layers[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return layers


def inside(polygon, x, y):
    """Point in a rectilinear polygon by crossings; points on the boundary count as outside."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 and min(y1, y2) < y < max(y1, y2) and x < x1:
            crossings += 1
    return crossings % 2 == 1


def cells(coordinates_x, coordinates_y):
    xs = sorted(set(coordinates_x))
    ys = sorted(set(coordinates_y))
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            yield (x1 + x2) / 2, (y1 + y2) / 2


def covered(rectangles, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in rectangles)


def on_edges(rectangle, edges, tolerance=0.001):
    """Whether a pin shape touches one of the given edges."""
    x1, y1, x2, y2 = rectangle
    for (ex1, ey1), (ex2, ey2) in edges:
        if ex1 == ex2 and (abs(x1 - ex1) < tolerance or abs(x2 - ex1) < tolerance) \
                and y2 > min(ey1, ey2) and y1 < max(ey1, ey2):
            return True
        if ey1 == ey2 and (abs(y1 - ey1) < tolerance or abs(y2 - ey1) < tolerance) \
                and x2 > min(ex1, ex2) and x1 < max(ex1, ex2):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF whose die the abstract must show")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", nargs="+", default=ROUTING_LAYERS, help="layers that must be blocked over the die")
    parser.add_argument("--free", nargs="*", default=[], help="layers that the parent routes over the block")
    options = parser.parse_args()

    die = read_die(options.def_file)
    (width, height), pins, blocked = read_macro(options.lef, options.macro)
    left = min(x for x, _ in die)
    bottom = min(y for _, y in die)
    right = max(x for x, _ in die)
    top = max(y for _, y in die)
    findings = []
    print(f"lef: {options.macro} die of {len(die)} corners, {right - left:.3f} x {top - bottom:.3f} um, "
          f"abstract {width:.3f} x {height:.3f} um")
    if left != 0 or bottom != 0 or abs(width - right) > 0.001 or abs(height - top) > 0.001:
        findings.append(f"SIZE {width} BY {height} is not the die's box ({left}, {bottom}) to ({right}, {top})")

    # Edges of the die that lie on its box face outward; the others border a notch
    edges = list(zip(die, die[1:] + die[:1]))
    outer = [edge for edge in edges if all(x in (left, right) for x, _ in edge) or all(y in (bottom, top) for _, y in edge)]
    notch = [edge for edge in edges if edge not in outer]

    # Each listed layer is blocked over exactly the die, so a notch stays free
    grid_x = [x for x, _ in die]
    grid_y = [y for _, y in die]
    for layer in options.layers:
        for x1, y1, x2, y2 in blocked.get(layer, []):
            grid_x += [x1, x2]
            grid_y += [y1, y2]
    notch_area = 0.0
    for layer in options.layers:
        rectangles = blocked.get(layer, [])
        if not rectangles:
            findings.append(f"{layer} has no blockage")
            continue
        open_cells = 0
        blocked_outside = 0
        for x, y in cells(grid_x, grid_y):
            if inside(die, x, y) and not covered(rectangles, x, y):
                open_cells += 1
            elif not inside(die, x, y) and covered(rectangles, x, y):
                blocked_outside += 1
        if open_cells:
            findings.append(f"{layer}: blockage leaves parts of the die open")
        if blocked_outside:
            findings.append(f"{layer}: blockage covers parts outside the die, such as the notch")
    for layer in options.free:
        if blocked.get(layer):
            findings.append(f"{layer} is blocked, although the parent routes over the block there")
    if options.free:
        print(f"lef: {', '.join(options.free)} must stay free for the parent's wires")
    if notch:
        notch_area = (right - left) * (top - bottom) - polygon_area(die)
        print(f"lef: notch of {notch_area:.1f} um2 bordered by {len(notch)} edges")

    # Signal pins sit on the outer edges, none on a notch edge; supply pins lie within the die
    signal_pins = 0
    for pin, (use, layers) in sorted(pins.items()):
        shapes = [rectangle for rectangles in layers.values() for rectangle in rectangles]
        if not shapes:
            findings.append(f"pin {pin} has no shape")
            continue
        for x1, y1, x2, y2 in shapes:
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not (inside(die, *middle) or on_edges((x1, y1, x2, y2), edges)):
                findings.append(f"pin {pin} lies outside the die at ({x1}, {y1})")
        if use in SUPPLY_USES:
            continue
        signal_pins += 1
        if any(on_edges(shape, notch) for shape in shapes):
            findings.append(f"pin {pin} sits on a notch edge")
        elif not any(on_edges(shape, outer) for shape in shapes):
            findings.append(f"pin {pin} is not on the die's edge")
    print(f"lef: {signal_pins} signal pins on the outer edges, "
          f"{sum(1 for use, _ in pins.values() if use in SUPPLY_USES)} supply pins")

    for finding in findings[:20]:
        print(f"FAIL lef: {finding}")
    if len(findings) > 20:
        print(f"FAIL lef: and {len(findings) - 20} more")
    print(f"lef: {options.macro} {'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError) as error:
        print(f"check_lef: cannot check: {error}", file=sys.stderr)
        sys.exit(2)
