#!/usr/bin/env python3
"""Compare the flow's transition on each data net with sign-off's.

Both tables come from flow/slew_nets.tcl on one layout, timed on the flow's extraction and on sign-off's.
The second stands for sign-off only where it agrees with the pins that sign-off reports itself, so the
script fails where it does not, and where a file or report section is missing. A net's transition is
the largest at any of its pins, rising or falling. The margin printed at the end is the one under the
limit to which the flow must repair so that every net over the threshold stays under the limit at
sign-off.
"""
import argparse
import collections
import math
import os
import re
import sys

import def_layout

Net = collections.namedtuple("Net", "kind slew")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path):
    """Each pin's rising and falling transition, and each net's worst pin."""
    if not os.path.isfile(path):
        sys.exit("%s: no such table" % path)
    pins = {}
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "class", "driver", "master", "pin", "rise_ps", "fall_ps"]:
            sys.exit("%s: not a table of flow/slew_nets.tcl" % path)
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                sys.exit("%s:%d: unparsed line" % (path, number))
            net, kind, driver, master, pin = (unescape(word) for word in words[:5])
            try:
                rise, fall = float(words[5]), float(words[6])
            except ValueError:
                sys.exit("%s:%d: unparsed transition" % (path, number))
            pins[pin] = (rise, fall)
            if net not in nets or max(rise, fall) > nets[net].slew:
                nets[net] = Net(kind, max(rise, fall))
    if not nets:
        sys.exit("%s: no nets" % path)
    return pins, nets


# SIGN-OFF'S OWN FIGURES
def max_slew_rows(path):
    """Pins of sign-off's max slew report (its worst pin, then any violators), transition in ps."""
    if not os.path.isfile(path):
        sys.exit("%s: no such report" % path)
    rows = []
    section = False
    for line in open(path):
        if line.strip() == "max slew":
            section = True
            continue
        match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
        if section and match:
            rows.append((unescape(match.group(1)), float(match.group(3)) * 1000.0, None))
    if not section:
        sys.exit("%s: no max slew section" % path)
    if not rows:
        sys.exit("%s: the max slew section lists no pin" % path)
    return rows


def path_rows(path):
    """Pins of the data paths in sign-off's setup report, with the edge and transition in ps."""
    if not os.path.isfile(path):
        sys.exit("%s: no such report" % path)
    rows = []
    paths = 0
    inside = False
    for line in open(path):
        if line.startswith("Startpoint:"):
            inside = True
            continue
        if "data arrival time" in line and inside:
            inside = False
            paths += 1
            continue
        match = re.match(r"^\s*((?:-?[0-9.]+\s+)+)([\^v]) (\S+) \(", line)
        if inside and match:
            numbers = match.group(1).split()
            if len(numbers) >= 3:
                edge = "rise" if match.group(2) == "^" else "fall"
                rows.append((unescape(match.group(3)), float(numbers[-3]) * 1000.0, edge))
    if not paths:
        sys.exit("%s: no complete path" % path)
    return rows


def check_reference(pins, timing_dir, tolerance):
    """Holds the table on sign-off's extraction to the pins that sign-off itself reports.

    The max slew report gives a pin's largest transition, as the table does. A path gives the transition
    of its own arc, which can be below the largest at a pin with several inputs behind it, so a path pin
    only bounds the table from below.
    """
    report = os.path.join(timing_dir, "func", "SS")
    largest = max_slew_rows(os.path.join(report, "max_slew.rpt"))
    paths = path_rows(os.path.join(report, "setup.rpt"))
    if largest[0][0] not in pins:
        sys.exit("%s: sign-off's worst pin %s is not in the table" % (report, largest[0][0]))
    failures = []
    worst = (0.0, "")
    for pin, slew, edge in largest:
        if pin in pins:
            difference = max(pins[pin]) - slew
            if abs(difference) >= abs(worst[0]):
                worst = (difference, pin)
            if abs(difference) > tolerance:
                failures.append("max slew %s: sign-off %.2f ps, table %.2f ps" % (pin, slew, max(pins[pin])))
    compared = 0
    lowest = (0.0, "")
    for pin, slew, edge in paths:
        if pin in pins:
            compared += 1
            difference = pins[pin][0 if edge == "rise" else 1] - slew
            if difference < lowest[0]:
                lowest = (difference, pin)
            if difference < -tolerance:
                failures.append("setup path %s (%s): sign-off %.2f ps, table %.2f ps" % (pin, edge, slew, slew + difference))
    print("# table on sign-off's extraction against %s: max slew %d pins, largest difference %+.2f ps (%s); "
          "setup paths %d pins, none more than %.2f ps under sign-off" % (
              report, len(largest), worst[0], worst[1], compared, -lowest[0]))
    if failures:
        sys.exit("the table on sign-off's extraction disagrees with sign-off beyond %.2f ps: %s" % (
            tolerance, "; ".join(failures[:5])))


# LAYERS
def strap_spans(layout, layer):
    """x spans (DEF units) of the supply stripes on one vertical layer."""
    spans = []
    for words in def_layout.statements(layout, "SPECIALNETS"):
        for index, word in enumerate(words[:-8]):
            if (word != layer or words[index + 2:index + 6] != ["+", "SHAPE", "STRIPE", "("]
                    or words[index + 9] != "(" or not words[index + 1].isdigit()):
                continue
            width = int(words[index + 1])
            x0 = int(words[index + 6])
            x1 = words[index + 10]
            if width and (x1 == "*" or int(x1) == x0):
                spans.append((x0 - width / 2, x0 + width / 2))
    return spans


def edge_distance(point, outline):
    """Distance from a point to the nearest side of the die's outline, in DEF units."""
    best = math.inf
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 and min(y0, y1) <= point[1] <= max(y0, y1):
            best = min(best, abs(point[0] - x0))
        elif y0 == y1 and min(x0, x1) <= point[0] <= max(x0, x1):
            best = min(best, abs(point[1] - y0))
    return best


def net_layers(layout, wanted, covered_layer, cover_spans):
    """Routed length (um) per layer of each wanted net, its length on the covered layer under a strap, and
    how near it comes to the die's edge (um)."""
    design, units, outline = def_layout.header(layout)
    found = {}
    for words in def_layout.statements(layout, "NETS"):
        name = unescape(words[1])
        if name not in wanted:
            continue
        lengths = collections.Counter()
        covered = 0.0
        nearest = math.inf
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                index += 3
                if index < len(words) and words[index] != ")":
                    index += 1
                index += 1
                if last is None:
                    last = (float(x), float(y))
                    nearest = min(nearest, edge_distance(last, outline))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                nearest = min(nearest, edge_distance(point, outline))
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                lengths[layer] += length
                if layer == covered_layer and point[0] == last[0]:
                    if any(low <= point[0] <= high for low, high in cover_spans):
                        covered += length
                last = point
                continue
            if word == "RECT":
                index += 7
                continue
            index += 1
        found[name] = (lengths, covered, nearest / units)
    missing = wanted - set(found)
    if missing:
        sys.exit("%s: %d nets missing, first %s" % (layout, len(missing), sorted(missing)[0]))
    return found


def layer_class(lengths, covered, covered_layer, cover_layer):
    if not lengths:
        return "none"
    layer, length = lengths.most_common(1)[0]
    if layer == covered_layer and covered > length / 2:
        return "%s/%s" % (layer, cover_layer)
    return layer


# DISTRIBUTION
def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def summary(label, pairs):
    ratios = [signoff / flow for flow, signoff in pairs]
    differences = [signoff - flow for flow, signoff in pairs]
    return "%-16s %5d  %6.3f %6.3f %6.3f %6.3f %6.3f  %+6.1f %+6.1f %+6.1f %+6.1f" % (
        label, len(pairs), min(ratios), sum(ratios) / len(ratios), quantile(ratios, 0.5), quantile(ratios, 0.99),
        max(ratios), min(differences), sum(differences) / len(differences), quantile(differences, 0.99),
        max(differences))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="layout and runs, for the title")
    parser.add_argument("--flow", required=True, help="table on the flow's extraction")
    parser.add_argument("--signoff-rc", required=True, help="table on sign-off's extraction")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/ below it)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--threshold", type=float, default=80.0, help="ps, in either table (80)")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps, against sign-off's reports (0.5)")
    parser.add_argument("--worst", type=int, default=15, help="nets to list (15)")
    parser.add_argument("--edge", type=float, default=5.0, help="um from the die's edge for the edge class (5)")
    parser.add_argument("--margin", type=float, help="percent; fail if the nets need more")
    args = parser.parse_args()

    flow_pins, flow = read_table(args.flow)
    signoff_pins, signoff = read_table(args.signoff_rc)
    print("# transition at SS, %s" % args.name)
    check_reference(signoff_pins, args.signoff, args.tolerance)
    missing = set(flow) ^ set(signoff)
    if missing:
        sys.exit("the tables differ in %d nets, first %s" % (len(missing), sorted(missing)[0]))

    taken = sorted(net for net in flow if max(flow[net].slew, signoff[net].slew) > args.threshold)
    if not taken:
        sys.exit("no data net over %.0f ps in either table" % args.threshold)
    if not os.path.isfile(args.def_file):
        sys.exit("%s: no such layout" % args.def_file)
    spans = strap_spans(args.def_file, "M9")
    if not spans:
        sys.exit("%s: no M9 supply stripes" % args.def_file)
    layers = net_layers(args.def_file, set(taken), "M7", spans)

    rows = []
    for net in taken:
        lengths, covered, nearest = layers[net]
        place = "edge" if nearest < args.edge else "inside"
        rows.append((net, layer_class(lengths, covered, "M7", "M9"), flow[net].kind, sum(lengths.values()),
                     flow[net].slew, signoff[net].slew, place))
    print("# %d data nets over %.0f ps in either table; sign-off / flow and sign-off less flow (ps); a class "
          "M7/M9 net has most of its length on M7 and most of that under an M9 supply strap, an edge net comes "
          "within %.0f um of the die's edge" % (len(rows), args.threshold, args.edge))
    print()
    print("%-16s %5s  %6s %6s %6s %6s %6s  %6s %6s %6s %6s" % (
        "nets", "count", "min", "mean", "p50", "p99", "max", "min", "mean", "p99", "max"))
    print(summary("all", [(row[4], row[5]) for row in rows]))
    for index, title in ((1, "layer"), (2, "driver"), (6, "place")):
        for group in sorted({row[index] for row in rows}):
            print(summary("%s %s" % (title, group), [(row[4], row[5]) for row in rows if row[index] == group]))

    print()
    print("# worst nets by ratio")
    print("%-40s %-6s %-10s %-6s %7s %8s %8s %6s %6s" % (
        "net", "layer", "driver", "place", "len_um", "flow_ps", "so_ps", "ratio", "diff"))
    for net, layer, kind, length, flow_slew, signoff_slew, place in sorted(rows, key=lambda row: row[4] / row[5])[:args.worst]:
        print("%-40s %-6s %-10s %-6s %7.1f %8.2f %8.2f %6.3f %+6.2f" % (
            net, layer, kind, place, length, flow_slew, signoff_slew, signoff_slew / flow_slew, signoff_slew - flow_slew))

    # A net that the flow repairs to L(1 - m) reads at most L(1 - m) r at sign-off, so m = 1 - 1/r covers it.
    worst = max(rows, key=lambda row: row[5] / row[4])
    ratio = worst[5] / worst[4]
    needed = 100.0 * (1.0 - 1.0 / ratio) if ratio > 1.0 else 0.0
    print()
    print("margin %.1f%% covers every net over %.0f ps (largest ratio %.3f, %s, flow %.2f ps, sign-off %.2f ps)" % (
        needed, args.threshold, ratio, worst[0], worst[4], worst[5]))
    over = [row for row in rows if row[4] > 100.0]
    if over:
        worst_over = max(over, key=lambda row: row[5] / row[4])
        print("margin %.1f%% covers the %d nets that the flow reads over 100 ps (largest ratio %.3f, %s)" % (
            max(0.0, 100.0 * (1.0 - worst_over[4] / worst_over[5])), len(over), worst_over[5] / worst_over[4], worst_over[0]))
    else:
        print("no net that the flow reads over 100 ps")
    slowest_flow = max(rows, key=lambda row: row[4])
    slowest_signoff = max(rows, key=lambda row: row[5])
    print("largest transition: flow %.2f ps (%s), sign-off %.2f ps (%s)" % (
        slowest_flow[4], slowest_flow[0], slowest_signoff[5], slowest_signoff[0]))
    if args.margin is not None:
        state = "PASS" if needed <= args.margin else "FAIL"
        print("%s  margin %.1f%% against the %.1f%% needed" % (state, args.margin, needed))
        if state == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
