#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_keepout.py  Opens the keep-out square in the LEF abstract's obstruction
# ------------------------------------------------------------------------------
#
# Usage: lef_keepout.py ABSTRACT.lef ROUTED.def --out FILE
#
# The abstract from write_abstract_lef -bloat_occupied_layers obstructs one
# box on every metal layer. The process monitor goes into the keep-out square
# on Metal1 to Metal5 and the vias between them (Via1 to Via4), so there the
# obstruction is written as the box less the square, in four rectangles. On
# TopMetal1 and TopMetal2, whose grid stripes cross the square, and on the
# vias to them (TopVia1, TopVia2), the whole box stays obstructed. The square
# is the routed DEF's routing blockage on Metal1, which the other four layers
# must repeat. Pins are left as written.

import argparse
import re
import sys

OPEN_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
CLOSED_LAYERS = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class LefError(Exception):
    pass


def def_keepout(path):
    """The keep-out square in microns from the DEF's routing blockages."""
    units = None
    boxes = {}
    in_blockages = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
            if match:
                units = int(match.group(1))
            if stripped.startswith("BLOCKAGES "):
                in_blockages = True
                continue
            if stripped == "END BLOCKAGES":
                break
            if in_blockages:
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped)
                if match:
                    boxes.setdefault(match.group(1), []).append(tuple(int(value) for value in match.groups()[1:]))
    if units is None:
        raise LefError("%s: no UNITS" % path)
    if len(boxes.get("Metal1", [])) != 1:
        raise LefError("%s: %d routing blockages on Metal1, not one keep-out" % (path, len(boxes.get("Metal1", []))))
    square = boxes["Metal1"][0]
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        if boxes.get(layer) != [square]:
            raise LefError("%s: the keep-out blockage on %s is not that on Metal1" % (path, layer))
    return tuple(value / units for value in square)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    square = def_keepout(arguments.def_file)
    with open(arguments.lef) as stream:
        text = stream.read()

    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        raise LefError("%s: no OBS section" % arguments.lef)
    rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(1))
    boxes = {layer: tuple(float(value) for value in values) for layer, *values in rects}
    if len(rects) != len(boxes) or len(set(boxes.values())) != 1:
        raise LefError("%s: the obstruction is not one box on each layer" % arguments.lef)
    x1, y1, x2, y2 = boxes["Metal1"]
    sx1, sy1, sx2, sy2 = square
    if not (x1 <= sx1 < sx2 <= x2 and y1 <= sy1 < sy2 <= y2):
        raise LefError("the keep-out square %s is not inside the obstruction %s" % (square, boxes["Metal1"]))

    pieces = [(x1, y1, x2, sy1), (x1, sy2, x2, y2), (x1, sy1, sx1, sy2), (sx2, sy1, x2, sy2)]
    pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]

    def rect(box):
        return "     RECT  %s ;" % " ".join(("%.3f" % value).rstrip("0").rstrip(".") for value in box)

    lines = []
    for layer in OPEN_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        lines.extend(rect(piece) for piece in pieces)
    for layer in CLOSED_LAYERS:
        lines.append("    LAYER %s ;" % layer)
        lines.append(rect((x1, y1, x2, y2)))
    text = text[:match.start(1)] + "\n".join(lines) + text[match.end(1):]
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print("wrote %s: keep-out %s open on %s" % (arguments.out, " ".join("%.2f" % value for value in square),
                                                 ", ".join(OPEN_LAYERS)))


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError, ValueError) as error:
        print("FAIL lef_keepout: %s" % error)
        sys.exit(1)
