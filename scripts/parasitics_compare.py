#!/usr/bin/env python3
"""Compare two extractions of one layout net by net.

For each net of the list the script prints, from each SPEF, the total, ground and coupling capacitance,
the sum of the resistors, the largest resistance and Elmore delay from the driver to a load, and the
ratio of the second file's figure to the first's. With --def it also takes each net's routed length by
layer and its vias by cut layer from the DEF, and fits each file's capacitance and resistance over the
listed nets to those lengths and counts, which gives a figure per layer and per via for each file.

The net list has one net a line, optionally followed by a group name (clock, data); # starts a comment.
A net missing from either file, or a line of a net that cannot be read, stops the script.
"""
import argparse
import collections
import math
import re
import sys

import numpy


Net = collections.namedtuple("Net", "name total ground coupling resistance resistors worst_path_r worst_elmore sinks")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_list(path):
    nets = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 2:
                sys.exit("%s:%d: expected a net and an optional group" % (path, number))
            nets[words[0]] = words[1] if len(words) == 2 else "all"
    if not nets:
        sys.exit("%s: no nets" % path)
    return nets


def elmore(root, caps, edges):
    """Largest path resistance and Elmore delay (ohm x pF = ps) from the root to any sink."""
    neighbours = collections.defaultdict(list)
    for a, b, ohms in edges:
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    if root not in neighbours:
        return {}, {}
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    # A loop of the extraction is cut where the breadth-first tree meets it, which slightly overstates the
    # resistance of that stretch.
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    path_r = {root: 0.0}
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        path_r[node] = path_r[up] + ohms
        delay[node] = delay[up] + ohms * downstream[node]
    return path_r, delay


def read_spef(path, wanted):
    """Reads the nets named in wanted (a set of plain names) from one SPEF."""
    names = {}
    found = {}
    section = None
    current = None
    scale_c = 1.0
    scale_r = 1.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale_c = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = unescape(words[1])
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], unescape(words[1]))
                if name in wanted:
                    current = dict(id=words[1], name=name, total=float(words[2]) * scale_c, caps={}, ground=0.0,
                                   coupling=0.0, edges=[], conn=[])
                    found[name] = current
                else:
                    current = None
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                current = None
                section = None
            elif section == "*CONN" and key == "*N":
                continue
            elif section == "*CONN" and key in ("*P", "*I"):
                if len(words) < 3:
                    sys.exit("%s:%d: unparsed connection" % (path, number))
                current["conn"].append((key, words[1], words[2]))
            elif section == "*CAP":
                if len(words) == 3:
                    farads = float(words[2]) * scale_c
                    current["ground"] += farads
                    current["caps"][words[1]] = current["caps"].get(words[1], 0.0) + farads
                elif len(words) == 4:
                    farads = float(words[3]) * scale_c
                    current["coupling"] += farads
                    # The coupling is taken to ground at this net's own node.
                    own = words[1] if is_own(words[1], current) else words[2]
                    current["caps"][own] = current["caps"].get(own, 0.0) + farads
                else:
                    sys.exit("%s:%d: unparsed capacitance" % (path, number))
            elif section == "*RES":
                if len(words) != 4:
                    sys.exit("%s:%d: unparsed resistor" % (path, number))
                current["edges"].append((words[1], words[2], float(words[3]) * scale_r))
            else:
                sys.exit("%s:%d: unparsed line in net %s" % (path, number, current["name"]))
    nets = {}
    for name, raw in found.items():
        drivers = [pin for kind, pin, direction in raw["conn"]
                   if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
        if not drivers:
            sys.exit("%s: net %s has no driver" % (path, name))
        sinks = [pin for kind, pin, direction in raw["conn"] if pin not in drivers]
        path_r, delay = elmore(drivers[0], raw["caps"], raw["edges"])
        sink_figures = {}
        for pin in sinks:
            if path_r and pin in path_r:
                sink_figures[pin_name(pin, names)] = (path_r[pin], delay[pin])
        worst_r = max((figure[0] for figure in sink_figures.values()), default=0.0)
        worst_delay = max((figure[1] for figure in sink_figures.values()), default=0.0)
        nets[name] = Net(name, raw["total"], raw["ground"], raw["coupling"], sum(edge[2] for edge in raw["edges"]),
                         len(raw["edges"]), worst_r, worst_delay, sink_figures)
    return nets


def is_own(node, current):
    return node.split(":")[0] == current["id"] or any(node == pin for kind, pin, direction in current["conn"])


def pin_name(pin, names):
    if ":" in pin:
        instance, terminal = pin.rsplit(":", 1)
        return "%s/%s" % (names.get(instance, unescape(instance)), terminal)
    return names.get(pin, unescape(pin))


def read_def_routes(path, wanted):
    """Wire length per routing layer (um) and via count per cut layer of each wanted net."""
    routes = {}
    scale = None
    with open(path) as handle:
        in_nets = False
        current = None
        layer = None
        for number, line in enumerate(handle, 1):
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = unescape(words[1])
                current = None
                if name in wanted:
                    current = routes[name] = {"pins": 0, "length": collections.Counter(), "vias": collections.Counter()}
                layer = None
            if current is None:
                continue
            current["pins"] += line.count("( ") if words[0] == "-" or words[0] == "(" else 0
            tokens = iter(words)
            last = None
            for token in tokens:
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = next(tokens)
                    last = None
                elif token == "(" and layer is not None:
                    x, y = next(tokens), next(tokens)
                    rest = next(tokens)
                    if rest != ")":
                        next(tokens)
                    if last is not None:
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        current["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    else:
                        try:
                            x, y = float(x), float(y)
                        except ValueError:
                            sys.exit("%s:%d: unparsed point" % (path, number))
                    last = (x, y)
                elif token == "RECT" and layer is not None:
                    for _ in range(6):
                        next(tokens)
                elif layer is not None and token not in (";", "+") and last is not None:
                    match = re.match(r"(?i)via(\d)_?(\d)", token)
                    if not match:
                        sys.exit("%s:%d: unknown via %s" % (path, number, token))
                    current["vias"]["V%s" % min(match.groups())] += 1
    if scale is None:
        sys.exit("%s: no DEF units" % path)
    return routes


def fit(nets, routes, value, layers, cuts):
    """Least squares of one figure over the nets against their length per layer and vias per cut."""
    names = sorted(nets)
    columns = ["%s" % layer for layer in layers] + ["%s" % cut for cut in cuts] + ["pin"]
    matrix = numpy.array([[routes[name]["length"][layer] for layer in layers] +
                          [routes[name]["vias"][cut] for cut in cuts] + [routes[name]["pins"]] for name in names])
    target = numpy.array([value(nets[name]) for name in names])
    keep = matrix.any(axis=0)
    solution = numpy.zeros(len(columns))
    solution[keep], *_ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
    residual = target - matrix @ solution
    return dict(zip(columns, solution)), math.sqrt(float(numpy.mean(residual ** 2)))


def ratio(a, b):
    return b / a if a else math.nan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nets", required=True, help="net list, one net a line with an optional group")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout, for the split by layer and via")
    parser.add_argument("--quiet", action="store_true", help="print the sums and fits only")
    parser.add_argument("spef", nargs=2, metavar="NAME=SPEF")
    args = parser.parse_args()
    nets = read_net_list(args.nets)
    sources = []
    for spec in args.spef:
        if "=" not in spec:
            sys.exit("%s: expected NAME=SPEF" % spec)
        name, path = spec.split("=", 1)
        read = read_spef(path, set(nets))
        missing = [net for net in nets if net not in read]
        if missing:
            sys.exit("%s: %d listed nets missing, first %s" % (path, len(missing), missing[0]))
        sources.append((name, read))
    (first, a), (second, b) = sources

    figures = [("total_fF", lambda net: net.total * 1e3), ("ground_fF", lambda net: net.ground * 1e3),
               ("coupling_fF", lambda net: net.coupling * 1e3), ("res_ohm", lambda net: net.resistance),
               ("path_ohm", lambda net: net.worst_path_r), ("elmore_ps", lambda net: net.worst_elmore)]
    print("# %s against %s, ratio %s/%s" % (second, first, second, first))
    print("%-7s %-44s %s" % ("group", "net", " ".join("%-21s" % title for title, _ in figures)))
    for net, group in ([] if args.quiet else nets.items()):
        cells = []
        for title, value in figures:
            cells.append("%7.2f %7.2f %5.3f" % (value(a[net]), value(b[net]), ratio(value(a[net]), value(b[net]))))
        print("%-7s %-44s %s" % (group, net, " ".join(cells)))

    # Sums over each group, so that long nets weigh more.
    print()
    print("%-7s %5s %s" % ("group", "nets", " ".join("%-21s" % title for title, _ in figures)))
    for group in sorted(set(nets.values())):
        members = [net for net in nets if nets[net] == group]
        cells = []
        for title, value in figures:
            total_a = sum(value(a[net]) for net in members)
            total_b = sum(value(b[net]) for net in members)
            cells.append("%7.1f %7.1f %5.3f" % (total_a, total_b, ratio(total_a, total_b)))
        print("%-7s %5d %s" % (group, len(members), " ".join(cells)))

    if not args.def_file:
        return
    routes = read_def_routes(args.def_file, set(nets))
    missing = [net for net in nets if net not in routes]
    if missing:
        sys.exit("%s: %d listed nets missing, first %s" % (args.def_file, len(missing), missing[0]))
    layers = sorted({layer for route in routes.values() for layer in route["length"]})
    cuts = sorted({cut for route in routes.values() for cut in route["vias"]})
    print()
    print("# routed length (um) and vias of the listed nets")
    print(" ".join("%s %.0f" % (layer, sum(route["length"][layer] for route in routes.values())) for layer in layers))
    print(" ".join("%s %d" % (cut, sum(route["vias"][cut] for route in routes.values())) for cut in cuts))
    # Per-layer figures are fitted over all listed nets, so the list should hold some thousands of them.
    for title, value, unit in (("capacitance", lambda net: net.total * 1e3, "fF/um, fF a via or pin"),
                               ("ground", lambda net: net.ground * 1e3, "fF/um, fF a via or pin"),
                               ("coupling", lambda net: net.coupling * 1e3, "fF/um, fF a via or pin"),
                               ("resistance", lambda net: net.resistance, "ohm/um, ohm a via or pin")):
        fitted_a, error_a = fit(a, routes, value, layers, cuts)
        fitted_b, error_b = fit(b, routes, value, layers, cuts)
        print()
        print("# %s fitted by layer (%s), rms residual %s %.3f, %s %.3f" % (title, unit, first, error_a, second, error_b))
        print("%-6s %10s %10s %7s" % ("layer", first, second, "ratio"))
        for column in fitted_a:
            print("%-6s %10.4f %10.4f %7.3f" % (column, fitted_a[column], fitted_b[column],
                                               ratio(fitted_a[column], fitted_b[column])))


if __name__ == "__main__":
    main()
