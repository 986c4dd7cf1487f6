#!/usr/bin/env python3
import argparse
import re
import sys

import def_layout

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")

# A pin within half a micron of an edge is reached from that edge. Notch pins stand 0.142 um off it.
REACH_UM = 0.5


def microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def cells(box, size=5000):
    for column in range(int(box[0] // size), int(box[2] // size) + 1):
        for row in range(int(box[1] // size), int(box[3] // size) + 1):
            yield column, row


def subtract(boxes, cutter):
    result = []
    for box in boxes:
        if not overlap(box, cutter):
            result.append(box)
            continue
        x0, y0, x1, y1 = box
        cx0, cy0, cx1, cy1 = max(x0, cutter[0]), max(y0, cutter[1]), min(x1, cutter[2]), min(y1, cutter[3])
        for piece in ((x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)):
            if piece[2] > piece[0] and piece[3] > piece[1]:
                result.append(piece)
    return result


def channels(layout, tech):
    """An opening for each signal pin: its shape, run out to the edge that it faces and widened by its
    layer's spacing along that edge."""
    design, units, outline = def_layout.header(layout)
    named = def_layout.edges(outline)
    found = {}
    for name, pin in def_layout.pins(layout).items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, *box in pin["shapes"]:
            edge, _ = def_layout.edge_of(named, box, REACH_UM * units)
            if edge is None:
                raise def_layout.LayoutError("pin %s is on no edge" % name)
            margin = tech[layer]["spacing"] * units
            x0, y0, x1, y1 = box
            if edge["vertical"]:
                x0, x1 = min(x0, edge["line"]), max(x1, edge["line"])
                y0, y1 = y0 - margin, y1 + margin
            else:
                y0, y1 = min(y0, edge["line"]), max(y1, edge["line"])
                x0, x1 = x0 - margin, x1 + margin
            found.setdefault(layer, []).append((name, (x0, y0, x1, y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract whose obstructions cover the die box")
    parser.add_argument("layout", help="final DEF, which gives the outline, the pins and the wires")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' width and spacing")
    parser.add_argument("--open", nargs="*", default=[], help="layers whose obstructions are dropped")
    args = parser.parse_args()

    try:
        design, units, outline = def_layout.header(args.layout)
        tech = def_layout.tech_layers(args.tech)
        openings = channels(args.layout, tech)
        widths = {layer: values.get("width", 0.0) for layer, values in tech.items()}
        vias = def_layout.tech_vias(args.tech)
        grid = {}
        for layer, found in openings.items():
            for pin, opening in found:
                for cell in cells(opening):
                    grid.setdefault((layer,) + cell, []).append((pin, opening))
        crossing = set()
        for net, layer, box in def_layout.metal(args.layout, set(openings), widths, vias, units):
            for cell in cells(box):
                for pin, opening in grid.get((layer,) + cell, []):
                    if net != pin and overlap(box, opening):
                        crossing.add("%s by %s on %s" % (pin, net, layer))
    except (def_layout.LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit("FAIL  outline: %s" % error)
    if crossing:
        sys.exit("FAIL  outline: the way to a pin holds other metal: %s" % ", ".join(sorted(crossing)[:10]))
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = tuple(float(microns(value, units)) for value in (min(xs), min(ys), max(xs), max(ys)))
    pieces = def_layout.rectangles(outline)

    # OBSTRUCTIONS
    # Each obstruction over the die box becomes the outline, which leaves the notch free, less the
    # openings to the pins on that layer.
    lines = open(args.abstract).read().split("\n")
    result = []
    in_macro = in_obs = False
    layer = None
    clipped = set()
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", design]:
            in_macro = True
        elif in_macro and words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        if in_obs and layer in args.open and words != ["END"]:
            continue
        found = RECT.match(line) if in_obs else None
        if found and tuple(float(value) for value in found.groups()[1:]) == box:
            shapes = pieces
            for _, opening in openings.get(layer, []):
                shapes = subtract(shapes, opening)
            result += ["%sRECT  %s ;" % (found.group(1), " ".join(microns(value, units) for value in shape))
                       for shape in shapes]
            clipped.add(layer)
            continue
        result.append(line)
    if not in_macro or not clipped:
        sys.exit("FAIL  outline: %s has no obstruction of macro %s over the die box" % (args.abstract, design))
    unopened = sorted(set(openings) - clipped)
    if unopened:
        sys.exit("FAIL  outline: no obstruction over the die box on pin layer %s" % " ".join(unopened))
    open(args.out, "w").write("\n".join(result))
    print("%s: %d layers cut to the outline, %s, %s left open" % (
        args.out, len(clipped), ", ".join("%d pin openings on %s" % (len(openings[layer]), layer) for layer in sorted(openings)),
        " ".join(args.open) or "no layer"))


if __name__ == "__main__":
    main()
