#!/usr/bin/env python3
import re
import sys

USAGE = "usage: abstract_pins.py ABSTRACT_LEF FINAL_DEF TECH_LEF"


def fail(message):
    print(f"ABSTRACT FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_outline(path):
    """Die outline from the DEF's DIEAREA in DEF units, and those units."""
    units = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                if units is None or len(points) < 4:
                    fail(f"DIEAREA of {path} is not understood")
                return points, units
            if line.startswith(("COMPONENTS", "PINS")):
                break
    fail(f"no DIEAREA in {path}")


def slabs(outline, inside):
    """Rectangles inside (or, in the bounding box, outside) a rectilinear outline, one per slab."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    vertical = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]) if x1 == x2]
    rects = []
    for low, high in zip(ys, ys[1:]):
        crossings = sorted(x for x, y1, y2 in vertical if y1 < (low + high) / 2 < y2)
        edges = crossings if inside else [xs[0]] + crossings + [xs[-1]]
        rects += [(a, low, b, high) for a, b in zip(edges[::2], edges[1::2]) if a < b]
    return rects


def covered(region, rects):
    """True when the union of rects covers the region."""
    xs = sorted({region[0], region[2]} | {min(max(r[i], region[0]), region[2]) for r in rects for i in (0, 2)})
    ys = sorted({region[1], region[3]} | {min(max(r[i], region[1]), region[3]) for r in rects for i in (1, 3)})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def main():
    if len(sys.argv) != 4:
        fail(USAGE)
    lef_path, def_path, tech_path = sys.argv[1:]
    lef = read(lef_path)
    tech = read(tech_path)
    outline, def_units = read_outline(def_path)

    # ROUTING LAYERS
    routing = []
    layer = None
    for line in tech:
        match = re.match(r"LAYER (\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif re.match(r"\s+TYPE ROUTING ;", line) and layer not in routing:
            routing.append(layer)
    if not routing:
        fail(f"no routing layer in {tech_path}")

    # PINS AND OBS
    units = [re.match(r"\s*DATABASE MICRONS (\d+) ;", line) for line in lef]
    units = [match for match in units if match]
    if len(units) != 1 or lef.count("END LIBRARY") != 1:
        fail(f"{lef_path} is not a whole abstract")
    pins = {}
    uses = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lef, 1):
        text = line.split("#")[0].strip()
        if text.startswith("PIN "):
            pin, section = text.split()[1], "pin"
            pins[pin] = []
        elif text == "OBS":
            section = "obs"
        elif section == "pin" and text == f"END {pin}":
            section = None
        elif section == "obs" and text == "END":
            section = None
        elif section and text.startswith("LAYER "):
            layer = text.split()[1]
        elif section and text.startswith("RECT"):
            values = re.fullmatch(r"RECT(?:\s+MASK \d+)?\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
            if not values:
                fail(f"{lef_path}:{number} is not understood: {text}")
            rect = tuple(round(float(value) * def_units) for value in values.groups())
            if section == "pin":
                pins[pin].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif section == "pin" and text.startswith("USE "):
            uses[pin] = text.split()[1]
        elif section == "pin" and (text in ("PORT", "END", "") or text.startswith(("DIRECTION", "SHAPE"))):
            pass
        elif section:
            fail(f"{lef_path}:{number} is not understood: {text}")
    if not pins:
        fail(f"no PIN in {lef_path}")

    inside = slabs(outline, True)
    notch = slabs(outline, False)
    edges = list(zip(outline, outline[1:] + outline[:1]))
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    right, top = xs[-1], ys[-1]
    errors = []

    # PIN EDGES
    # A signal pin touches an edge of the outline that lies on the bounding
    # box. Edges are reported between the outline's own coordinates.
    table = {}
    for name, shapes in sorted(pins.items()):
        if not shapes:
            errors.append(f"{name} has no shape")
            continue
        if uses.get(name) in ("POWER", "GROUND"):
            for shape_layer, rect in shapes:
                if not covered(rect, inside):
                    errors.append(f"{name} has a {shape_layer} shape outside the outline")
            continue
        for shape_layer, rect in shapes:
            place = None
            for (x1, y1), (x2, y2) in edges:
                if x1 == x2 and x1 in (rect[0], rect[2]) and min(y1, y2) <= rect[1] and rect[3] <= max(y1, y2):
                    side = "west" if x1 == xs[0] else "east"
                    on_box = x1 in (xs[0], right)
                    cut = max(y for y in ys if y <= rect[1]), min(y for y in ys if y >= rect[3])
                    place = (side, f"x {x1 / def_units:g}", f"y {cut[0] / def_units:g} to {cut[1] / def_units:g}", on_box)
                elif y1 == y2 and y1 in (rect[1], rect[3]) and min(x1, x2) <= rect[0] and rect[2] <= max(x1, x2):
                    side = "south" if y1 == ys[0] else "north"
                    on_box = y1 in (ys[0], top)
                    cut = max(x for x in xs if x <= rect[0]), min(x for x in xs if x >= rect[2])
                    place = (side, f"y {y1 / def_units:g}", f"x {cut[0] / def_units:g} to {cut[1] / def_units:g}", on_box)
                if place:
                    break
            if not place:
                errors.append(f"{name} on {shape_layer} touches no edge of the outline")
            elif not place[3]:
                errors.append(f"{name} on {shape_layer} stands on an edge of the notch")
            else:
                key = place[:3] + (shape_layer,)
                table[key] = table.get(key, 0) + 1
    print(f"{'edge':<8}{'at':<10}{'span':<22}{'layer':<7}pins")
    for (side, at, span, shape_layer), count in sorted(table.items()):
        print(f"{side:<8}{at:<10}{span:<22}{shape_layer:<7}{count}")

    # NOTCH
    for region in notch:
        missing = [name for name in routing if not covered(region, obstructions.get(name, []))]
        label = " ".join(f"{value / def_units:g}" for value in region)
        if missing:
            errors.append(f"notch {label} is open on {' '.join(missing)}")
        else:
            print(f"notch {label} obstructed on {' '.join(routing)}")

    if errors:
        for error in errors[:20]:
            print(error)
        fail(f"{lef_path}: {len(errors)} errors")
    print(f"ABSTRACT PASS {lef_path}: {sum(table.values())} signal pins on {len(table)} edges, {len(notch)} notch rectangles")


if __name__ == "__main__":
    main()
