#!/usr/bin/env python3
"""Compare the flow's hold slack per end with sign-off's.

The flow's figures come from flow/hold_ends.tcl (one file per parasitics source). Sign-off's come from
the slack rows of its timing facts (timing/func/CORNER/sta.tsv, in ns). For the N worst ends of each
corner at sign-off, the script prints how much more slack the flow read than sign-off did: the largest
difference, the 99th percentile and the mean. Rows named <X do the same for the ends that the flow
reads under X ps, which are the ends that repair brings to its margin. Only ends under 40 ps at
sign-off are taken. The flow
writes ends within 80 ps of failing, so one of them missing from its file means a difference of over
40 ps, and the script fails.

With --def the same rows follow for each region of the layout: each macro row (the macros' pins and the
cells beside and between the macros), the band between two rows, the rest of the cells, and the ports.
"""
import argparse
import re
import sys

import def_layout


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["corner", "end", "slack_ps"]:
            sys.exit("%s: not a hold ends file" % path)
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                sys.exit("%s:%d: unparsed line" % (path, number))
            slacks[(words[0], words[1])] = float(words[2])
    return slacks


def read_signoff(path, corner):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "min":
                continue
            if len(words) < 6:
                sys.exit("%s:%d: unparsed slack row" % (path, number))
            key = (corner, words[5])
            value = float(words[4]) * 1000.0
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        sys.exit("%s: no hold slack rows" % path)
    return slacks


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def regions(layout, lefs, reach):
    """Map each instance to its region, from its origin against the macro rows."""
    design, units, outline = def_layout.header(layout)
    sizes = macro_sizes(lefs)
    places = {}
    rows = {}
    for words in def_layout.statements(layout, "COMPONENTS"):
        if "PLACED" not in words and "FIXED" not in words:
            continue
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        name = re.sub(r"\\(.)", r"\1", words[1])
        x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
        places[name] = (x, y)
        if words[2] in sizes:
            width, height = sizes[words[2]]
            # Macros whose bottom edges meet within a micron form one row, named after their module.
            key = round(y)
            row = rows.setdefault(key, {"names": [], "box": [x, y, x + width, y + height]})
            row["names"].append(name)
            box = row["box"]
            row["box"] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if not rows:
        raise def_layout.LayoutError("no macro of the LEF files is placed")
    named = []
    for row in rows.values():
        prefix = row["names"][0].split(".")[0]
        named.append(("%s row" % prefix, row["box"]))
    named.sort(key=lambda item: item[1][1])
    right = max(box[2] for _, box in named) + reach
    found = {}
    for name, (x, y) in places.items():
        region = "outside rows"
        if x <= right:
            for label, box in named:
                if box[1] - reach <= y <= box[3] + reach:
                    region = label
                    break
            else:
                if named[0][1][3] < y < named[-1][1][1]:
                    region = "band"
        found[name] = region
    for label, box in named:
        for row in rows.values():
            if row["box"] == box:
                for macro in row["names"]:
                    found[macro] = label
    return found


def summary(corner, count, name, region, diffs, missing):
    p99 = diffs[int(0.99 * (len(diffs) - 1))]
    print("%-6s %6s %-10s %-18s %6d %7d %9.2f %9.2f %9.2f" % (corner, count, name, region, len(diffs), missing,
                                                          diffs[-1], p99, sum(diffs) / len(diffs)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
    parser.add_argument("--flow", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--worst", type=int, action="append", default=None)
    parser.add_argument("--flow-under", type=float, action="append", default=None,
                        help="also compare the ends that the flow reads under this slack (ps)")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the figures by region")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, with --def")
    parser.add_argument("--channel-reach", type=float, default=15.0,
                        help="distance (um) from a macro row within which cells count to that row")
    args = parser.parse_args()
    counts = args.worst or [50, 200, 1000]
    args.flow_under = args.flow_under or [10.0, 15.0]
    signoff = {}
    for corner in ("SS", "FF"):
        signoff.update(read_signoff("%s/%s/sta.tsv" % (args.signoff, corner), corner))
    region_of = {}
    if args.def_file:
        try:
            region_of = regions(args.def_file, args.lef, args.channel_reach)
        except (def_layout.LayoutError, OSError, ValueError, IndexError) as error:
            sys.exit("%s: %s" % (args.def_file, error))

    def region(key):
        if "/" not in key[1]:
            return "ports"
        instance = key[1].rsplit("/", 1)[0]
        if instance not in region_of:
            sys.exit("%s: end %s is not placed in the layout" % (args.def_file, key[1]))
        return region_of[instance]

    print("%-6s %6s %-10s %-18s %6s %7s %9s %9s %9s" % ("corner", "worst", "source", "region", "found", "missing",
                                                       "max_ps", "p99_ps", "mean_ps"))
    for corner in ("SS", "FF"):
        ends = sorted((key for key in signoff if key[0] == corner and signoff[key] < 40.0), key=lambda key: signoff[key])
        print("# %s sign-off worst: %s %.2f ps" % (corner, ends[0][1], signoff[ends[0]]))
        groups = [("all", ends)]
        if region_of:
            for label in sorted(set(region_of.values())) + ["ports"]:
                groups.append((label, [key for key in ends if region(key) == label]))
        for spec in args.flow:
            name, path = spec.split("=", 1)
            flow = read_flow(path)
            for label, members in groups:
                if not members:
                    continue
                for count in counts:
                    worst = members[:count]
                    diffs = sorted(flow[key] - signoff[key] for key in worst if key in flow)
                    missing = [key for key in worst if key not in flow]
                    if not diffs:
                        sys.exit("%s: none of the %d worst %s ends" % (path, count, corner))
                    summary(corner, count, name, label, diffs, len(missing))
                    for key in missing:
                        sys.exit("%s: %s end %s at %.2f ps in sign-off is missing" % (path, corner, key[1], signoff[key]))
                # The ends that the flow itself reads close to failing: those that repair brings to its margin.
                for limit in args.flow_under:
                    keys = [key for key in flow if key[0] == corner and flow[key] < limit and key in signoff
                            and (label == "all" or region(key) == label)]
                    if keys:
                        summary(corner, "<%g" % limit, name, label, sorted(flow[key] - signoff[key] for key in keys), 0)

if __name__ == "__main__":
    main()
