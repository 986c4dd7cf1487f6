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
"""
import argparse
import sys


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
    parser.add_argument("--flow", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--worst", type=int, action="append", default=None)
    parser.add_argument("--flow-under", type=float, action="append", default=None,
                        help="also compare the ends that the flow reads under this slack (ps)")
    args = parser.parse_args()
    counts = args.worst or [50, 200, 1000]
    args.flow_under = args.flow_under or [10.0, 15.0]
    signoff = {}
    for corner in ("SS", "FF"):
        signoff.update(read_signoff("%s/%s/sta.tsv" % (args.signoff, corner), corner))
    print("%-6s %6s %-10s %6s %7s %9s %9s %9s" % ("corner", "worst", "source", "found", "missing", "max_ps", "p99_ps", "mean_ps"))
    for corner in ("SS", "FF"):
        ends = sorted((key for key in signoff if key[0] == corner and signoff[key] < 40.0), key=lambda key: signoff[key])
        print("# %s sign-off worst: %s %.2f ps" % (corner, ends[0][1], signoff[ends[0]]))
        for spec in args.flow:
            name, path = spec.split("=", 1)
            flow = read_flow(path)
            for count in counts:
                worst = ends[:count]
                diffs = sorted(flow[key] - signoff[key] for key in worst if key in flow)
                missing = [key for key in worst if key not in flow]
                if not diffs:
                    sys.exit("%s: none of the %d worst %s ends" % (path, count, corner))
                p99 = diffs[int(0.99 * (len(diffs) - 1))]
                print("%-6s %6d %-10s %6d %7d %9.2f %9.2f %9.2f" % (corner, count, name, len(diffs), len(missing),
                                                                diffs[-1], p99, sum(diffs) / len(diffs)))
                for key in missing:
                    sys.exit("%s: %s end %s at %.2f ps in sign-off is missing" % (path, corner, key[1], signoff[key]))
            # The ends that the flow itself reads close to failing: those that repair brings to its margin.
            for limit in args.flow_under:
                keys = [key for key in flow if key[0] == corner and flow[key] < limit and key in signoff]
                if not keys:
                    continue
                diffs = sorted(flow[key] - signoff[key] for key in keys)
                p99 = diffs[int(0.99 * (len(diffs) - 1))]
                print("%-6s %6s %-10s %6d %7d %9.2f %9.2f %9.2f" % (corner, "<%g" % limit, name, len(diffs), 0,
                                                                diffs[-1], p99, sum(diffs) / len(diffs)))


if __name__ == "__main__":
    main()
