#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py  The LEF abstract against the DEF it was written from
# ------------------------------------------------------------------------------
#
# Usage: check_lef.py ABSTRACT.lef LAYOUT.def
#
# Passes when
#   keepout_def   the DEF blocks one square for placement and on Metal1 to
#                 Metal5 alike (the process monitor's keep-out);
#   keepout_open  no obstruction on Metal1 to Metal5 or Via1 to Via4 reaches
#                 into the square, and there the obstruction covers the rest
#                 of its box, to the square um;
#   keepout_top   TopMetal1 and TopMetal2 stay obstructed over the square;
#   pins          every port's terminals in the DEF are the PORT rectangles
#                 of its LEF pin, shape for shape, and there are no others.
# Prints PASS or FAIL with the reason for each, and exits 1 on any failure or
# on a file it cannot read.

import re
import sys

OPEN_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
TOP_LAYERS = ["TopMetal1", "TopMetal2"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class CheckError(Exception):
    pass


def read_def(path):
    units = None
    section = None
    blockages = []
    pins = {}
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
            if match:
                units = int(match.group(1))
            match = re.match(r"^(BLOCKAGES|PINS) \d+ ;", stripped)
            if match:
                section = match.group(1)
                continue
            if section and stripped == "END %s" % section:
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "BLOCKAGES":
                match = re.match(r"- (LAYER (\S+)|PLACEMENT)( \+ \S+(?: [\d.]+)?)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                if not match:
                    raise CheckError("%s: cannot read blockage %s" % (path, text))
                layer = match.group(2) or "PLACEMENT"
                partial = bool(match.group(3))
                blockages.append((layer, partial, tuple(int(value) for value in match.groups()[3:])))
            else:
                name = text.split()[1]
                shapes = []
                for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
                    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                    if not layers or not place:
                        raise CheckError("%s: cannot read pin %s" % (path, name))
                    if place.group(3) != "N":
                        raise CheckError("%s: pin %s is placed %s, only N is read" % (path, name, place.group(3)))
                    x, y = int(place.group(1)), int(place.group(2))
                    for layer, x1, y1, x2, y2 in layers:
                        shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
                pins[name] = shapes
    if units is None or not pins:
        raise CheckError("%s: no UNITS or no PINS" % path)
    scale = 1.0 / units
    blockages = [(layer, partial, tuple(value * scale for value in box)) for layer, partial, box in blockages]
    pins = {name: sorted((layer,) + tuple(round(value * scale, 3) for value in box) for layer, *box in shapes)
            for name, shapes in pins.items()}
    return blockages, pins


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs:
        raise CheckError("%s: no OBS section" % path)
    obstructions = {}
    layer = None
    for line in obs.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            obstructions.setdefault(layer, [])
        elif fields[:1] == ["RECT"] and layer:
            obstructions[layer].append(tuple(float(value) for value in fields[1:5]))
        elif fields:
            raise CheckError("%s: cannot read obstruction line %r" % (path, line))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        shapes = []
        for port in re.findall(r"PORT\n(.*?)\n    END", match.group(2), re.S):
            layer = None
            for line in port.splitlines():
                fields = line.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer,) + tuple(round(float(value), 3) for value in fields[1:5]))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise CheckError("%s: no PIN" % path)
    return obstructions, pins


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    if len(sys.argv) != 3:
        raise CheckError("usage: check_lef.py ABSTRACT.lef LAYOUT.def")
    lef_path, def_path = sys.argv[1:]
    blockages, def_pins = read_def(def_path)
    obstructions, lef_pins = read_lef(lef_path)
    results = []

    # Keep-out in the DEF
    routing = [box for layer, _, box in blockages if layer in ROUTING_LAYERS]
    squares = sorted(set(routing))
    hard = [box for layer, partial, box in blockages if layer == "PLACEMENT" and not partial]
    square = squares[0] if len(squares) == 1 else None
    good = (square is not None and len(routing) == len(ROUTING_LAYERS)
            and sorted(layer for layer, _, _ in blockages if layer in ROUTING_LAYERS) == ROUTING_LAYERS
            and square in hard)
    results.append(("keepout_def", good, "square %s on %s" % (square, ", ".join(ROUTING_LAYERS)) if good
                    else "%d routing blockages on %d boxes, placement %s" % (len(routing), len(squares), hard)))
    if square is None:
        square = (0.0, 0.0, 0.0, 0.0)

    # Obstruction opened over the square
    failures = []
    for layer in OPEN_LAYERS:
        boxes = obstructions.get(layer)
        if not boxes:
            failures.append("%s has no obstruction" % layer)
            continue
        inside = sum(overlap(box, square) for box in boxes)
        if inside > 0.0:
            failures.append("%s obstructs %.1f um2 of the square" % (layer, inside))
        outer = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        covered = sum(area(box) for box in boxes) - sum(overlap(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:])
        expected = area(outer) - overlap(outer, square)
        if abs(covered - expected) > 1.0:
            failures.append("%s covers %.1f um2 of the %.1f outside the square" % (layer, covered, expected))
    results.append(("keepout_open", not failures, "; ".join(failures) or "open on %s" % ", ".join(OPEN_LAYERS)))

    failures = []
    for layer in TOP_LAYERS:
        if not any(overlap(box, square) >= area(square) - 1e-6 for box in obstructions.get(layer, [])):
            failures.append("%s does not cover the square" % layer)
    results.append(("keepout_top", not failures, "; ".join(failures) or "%s obstructed over the square" % ", ".join(TOP_LAYERS)))

    # Pins
    failures = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            failures.append("%s has no LEF pin" % name)
        elif name not in def_pins:
            failures.append("LEF pin %s is no DEF port" % name)
        elif def_pins[name] != lef_pins[name]:
            failures.append("%s: %d DEF shapes, %d LEF shapes, not the same" % (name, len(def_pins[name]), len(lef_pins[name])))
    shapes = sum(len(shapes) for shapes in def_pins.values())
    results.append(("pins", not failures, "; ".join(failures[:5]) or "%d ports, %d terminal shapes" % (len(def_pins), shapes)))

    for name, good, message in results:
        print("%s  %-13s %s" % ("PASS" if good else "FAIL", name, message))
    if not all(good for _, good, _ in results):
        print("FAIL check_lef: %d of %d checks failed" % (sum(not good for _, good, _ in results), len(results)))
        sys.exit(1)
    print("PASS check_lef")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL check_lef: %s" % error)
        sys.exit(1)
