"""Outline and shapes of a block's abstract, for the hand-off scripts"""

import re


def read_die(path):
    """Die outline of a DEF as a list of corner points in microns."""
    text = open(path).read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die


def slabs(polygon):
    """Split a rectilinear polygon into rectangles (x0, y0, x1, y1), one row of them per band of y."""
    ys = sorted(set(y for _, y in polygon))
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def clip(rect, box):
    """The part of a rectangle inside a box, or None."""
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    if x1 > x0 and y1 > y0:
        return (x0, y0, x1, y1)
    return None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def outside_area(rect, polygon):
    """Area of a rectangle that lies outside a rectilinear polygon."""
    inside = sum(area(part) for part in (clip(rect, box) for box in slabs(polygon)) if part)
    return area(rect) - inside


def read_macro(path):
    """Size, pins and obstructions of the first macro of a LEF file. Pins map to their use and a list
    of (layer, x0, y0, x1, y1); obstructions are a list of (layer, kind, numbers)."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and macro["name"] is None:
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif section == "pin" and key == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif section == "pin" and key == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section in ("pin", "obs"):
            numbers = [float(word) for word in words[1:] if word != ";" and not word.startswith("MASK")]
            if section == "pin":
                if key != "RECT":
                    raise ValueError("%s: pin %s has a %s, which the hand-off scripts do not read" % (path, pin, key))
                macro["pins"][pin]["shapes"].append((layer,) + tuple(numbers))
            else:
                macro["obstructions"].append((layer, key, numbers))
    return macro


def subtract(rect, box):
    """The parts of a rectangle outside a box, as rectangles."""
    if not clip(rect, box):
        return [rect]
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1)
    parts = [(x0, y0, x1, by0), (x0, by1, x1, y1), (x0, by0, bx0, by1), (bx1, by0, x1, by1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def access(shape, polygon, reach):
    """The strip between a pin shape and the die edge that it faces, at most reach away, as
    (x0, y0, x1, y1), or None where the shape touches the edge or faces none."""
    _, x0, y0, x1, y1 = shape
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    for (ax, ay), (bx, by) in edges:
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if 0 < ay - y1 <= reach:
                return (x0, y1, x1, ay)
            if 0 < y0 - ay <= reach:
                return (x0, ay, x1, y0)
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if 0 < ax - x1 <= reach:
                return (x1, y0, ax, y1)
            if 0 < x0 - ax <= reach:
                return (ax, y0, x0, y1)
    return None


def read_spacing(path):
    """Least spacing of each routing layer of a technology LEF."""
    spacing = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2 and layer not in spacing:
            spacing[layer] = float(words[1])
        elif layer and words[:2] == ["WIDTH", "0.00"] and len(words) >= 3 and layer not in spacing:
            spacing[layer] = float(words[2])
    return spacing
