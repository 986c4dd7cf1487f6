import re


class LayoutError(Exception):
    pass


def statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in open(path):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    raise LayoutError("%s has no %s section" % (path, section))


def header(path):
    units = None
    outline = None
    design = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            outline = list(zip(points[0::2], points[1::2]))
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            break
    if units is None or outline is None or design is None:
        raise LayoutError("%s: no DESIGN, UNITS or DIEAREA before the components" % path)
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, units, outline


def pins(path):
    """Map each pin to its net use, direction, and placed shapes as (layer, x0, y0, x1, y1)."""
    found = {}
    for words in statements(path, "PINS"):
        if words[0] != "-":
            raise LayoutError("%s: unread pin statement %s" % (path, " ".join(words[:6])))
        name = words[1]
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "PORT":
                ports.append({"shapes": [], "origin": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "origin": None})
                numbers = [int(value) for value in words[index + 3:index + 9] if value.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise LayoutError("%s: unread shape of pin %s" % (path, name))
                ports[-1]["shapes"].append((words[index + 1], numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                orientation = words[index + 5]
                if orientation != "N":
                    raise LayoutError("%s: pin %s has orientation %s, which is not read" % (path, name, orientation))
                ports[-1]["origin"] = (int(words[index + 2]), int(words[index + 3]))
            index += 1
        for port in ports:
            if port["origin"] is None:
                continue
            x, y = port["origin"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                pin["shapes"].append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        found[name] = pin
    return found


def inside(outline, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cells(outline):
    """Split the die box on the outline's coordinates into cells, each marked inside or outside."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    for y0, y1 in zip(ys, ys[1:]):
        for x0, x1 in zip(xs, xs[1:]):
            yield (x0, y0, x1, y1), inside(outline, (x0 + x1) / 2, (y0 + y1) / 2)


def rectangles(outline):
    """The outline as rectangles, one for each run of inside cells in a band."""
    result = []
    for (x0, y0, x1, y1), within in cells(outline):
        if within and result and result[-1][1] == y0 and result[-1][3] == y1 and result[-1][2] == x0:
            result[-1] = (result[-1][0], y0, x1, y1)
        elif within:
            result.append((x0, y0, x1, y1))
    return result


def cut_away(outline):
    return [box for box, within in cells(outline) if not within]


def edges(outline):
    """Name each edge of a rectilinear outline. Edges on the die box take its sides, and the other edges
    take the side of the cut-away region that they bound (notch_west faces east into the notch)."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    named = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 != x1 and y0 != y1:
            raise LayoutError("the die outline has a slanted edge")
        vertical = x0 == x1
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if vertical:
            outward = 1 if not inside(outline, middle[0] + 1, middle[1]) else -1
            if x0 == min(xs) or x0 == max(xs):
                name = "west" if x0 == min(xs) else "east"
            else:
                name = "notch_west" if outward > 0 else "notch_east"
        else:
            outward = 1 if not inside(outline, middle[0], middle[1] + 1) else -1
            if y0 == min(ys) or y0 == max(ys):
                name = "south" if y0 == min(ys) else "north"
            else:
                name = "notch_south" if outward > 0 else "notch_north"
        named.append({"name": name, "vertical": vertical, "line": x0 if vertical else y0,
                      "low": min(y0, y1) if vertical else min(x0, x1), "high": max(y0, y1) if vertical else max(x0, x1)})
    names = [edge["name"] for edge in named if edge["name"].startswith("notch")]
    if len(names) != len(set(names)):
        raise LayoutError("the outline has more than one cut-away corner, and notch edge names repeat")
    return named


def edge_of(named, box, reach):
    """The edge nearest a pin shape, and the shape's position along it, if it lies within reach."""
    x0, y0, x1, y1 = box
    best = None
    for edge in named:
        if edge["vertical"]:
            gap = max(x0 - edge["line"], edge["line"] - x1, 0)
            position = (y0 + y1) / 2
        else:
            gap = max(y0 - edge["line"], edge["line"] - y1, 0)
            position = (x0 + x1) / 2
        if edge["low"] <= position <= edge["high"] and gap <= reach and (best is None or gap < best[0]):
            best = (gap, edge, position)
    return (best[1], best[2]) if best else (None, None)


def tech_layers(path):
    """Width and spacing of each routing layer of a technology LEF, in um."""
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] in (["WIDTH"], ["SPACING"]) and len(words) == 3:
            layers[name].setdefault(words[0].lower(), float(words[1]))
    return layers


def tech_vias(path):
    """The metal shapes of each fixed via of a technology LEF, in um, by layer."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            vias[name].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return vias


def metal(path, layers, widths, vias, units):
    """Yield (net, layer, box) for the wires, patches and vias of the DEF's nets on the given layers. A
    via that the technology LEF does not define (the power grid's own) counts as a square of 0.6 um on
    the layer that it is written on and the one above."""
    above = {"M%d" % index: "M%d" % (index + 1) for index in range(1, 9)}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    via_name = re.compile(r"\)\s*([A-Za-z]\S*)\s*;?\s*$")
    for section in ("NETS", "SPECIALNETS"):
        for words in statements(path, section):
            net = words[1]
            text = " ".join(words)
            for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
                parts = piece.split()
                layer = parts[0]
                if layer not in layers and above.get(layer) not in layers:
                    continue
                if section == "SPECIALNETS" and parts[1].isdigit():
                    half = int(parts[1]) / 2
                else:
                    half = widths.get(layer, 0.0) * units / 2
                body = piece.split("+ SHAPE", 1)[-1] if section == "SPECIALNETS" else piece
                patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
                points = []
                last = (0, 0)
                for x, y in point.findall(body.split("RECT")[0]):
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    points.append(last)
                if not points:
                    continue
                if patch:
                    x, y = points[0]
                    x0, y0, x1, y1 = (int(value) for value in patch.groups())
                    if layer in layers:
                        yield net, layer, (x + x0, y + y0, x + x1, y + y1)
                    continue
                via = via_name.search(body)
                if via:
                    x, y = points[-1]
                    shapes = vias.get(via.group(1))
                    if shapes is None:
                        shapes = {touched: [(-0.3, -0.3, 0.3, 0.3)] for touched in (layer, above.get(layer))}
                    for touched, boxes in shapes.items():
                        if touched in layers:
                            for x0, y0, x1, y1 in boxes:
                                yield net, touched, (x + x0 * units, y + y0 * units, x + x1 * units, y + y1 * units)
                if len(points) > 1 and layer in layers:
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        yield net, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
