#!/usr/bin/env python3
"""Excerpt the worst path of a sign-off timing report and split its time into clock, cells and wires.

The report is one of sign-off's path reports (timing/MODE/CORNER/setup.rpt or hold.rpt), in ns. The
script takes the path with the least slack, optionally within one path group, and prints its start,
end, group and slack, then, in ps: the launch clock's latency at the start register, the data path
from that clock pin (or, for a port, from the port after its external delay) to the end pin, the wire
into the end pin (sign-off's reports list output pins
only, so every other wire counts with the cell that it feeds), the capture clock's latency and edge,
the uncertainty, the common path credit and the library's setup or hold time. The data path's lines
follow, as the report gives them. A report with no path, or a path it cannot read, fails.
"""
import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"


def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: ") or "\nStartpoint: " in block[:200]:
            paths.append(block[block.index("Startpoint: "):])
    return paths


def parse(block, source):
    def field(pattern):
        found = re.search(pattern, block, re.M)
        if not found:
            sys.exit("%s: no %s in a path" % (source, pattern))
        return found.group(1)

    path = {"start": field(r"^Startpoint: (\S+)"), "end": field(r"^Endpoint: (\S+)"),
            "group": field(r"^Path Group: (.+)$"), "type": field(r"^Path Type: (\S+)"),
            "slack": float(field(r"^\s*(" + NUMBER + r")\s+slack \(")) * 1000.0}
    lines = block.split("\n")
    arrival_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data required time")), None)
    if arrival_at is None or required_at is None:
        sys.exit("%s: path to %s has no arrival or required time" % (source, path["end"]))
    launch = None
    cells = wires = external = 0.0
    data_lines = []
    for line in lines[:arrival_at]:
        if line.rstrip().endswith("input external delay"):
            external = float(line.split()[0]) * 1000.0
            data_lines.append(line)
            continue
        pin = re.match(r"^\s*(?:(\d+)\s+(" + NUMBER + r")\s+)?(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER
                       + r")\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not pin:
            continue
        fanout, cap, slew, delay, time, name, cell = pin.groups()
        if name == path["start"] + "/CLK" or (launch is None and name.endswith("/CLK")):
            launch = float(time) * 1000.0
            data_lines = [line]
            cells = wires = 0.0
            continue
        if launch is None:
            continue
        data_lines.append(line)
        if fanout is None:
            wires += float(delay) * 1000.0
        else:
            cells += float(delay) * 1000.0
    if launch is None:
        launch = 0.0
        data_lines = [line for line in lines[:arrival_at] if re.search(r"[\^v] \S+ \(", line)]
        cells = sum(float(m.group(1)) * 1000.0 for m in (re.match(r"^\s*\d+\s+" + NUMBER + r"\s+" + NUMBER + r"\s+(" + NUMBER + r")", l) for l in data_lines) if m)
    capture = uncertainty = credit = library = edge = 0.0
    for line in lines[arrival_at + 1:required_at]:
        words = line.split()
        if re.search(r"clock \S+ \((rise|fall) edge\)", line):
            edge = float(words[1]) * 1000.0
        elif line.rstrip().endswith("clock uncertainty"):
            uncertainty = float(words[0]) * 1000.0
        elif line.rstrip().endswith("clock reconvergence pessimism"):
            credit = float(words[0]) * 1000.0
        elif "library setup time" in line or "library hold time" in line:
            library = float(words[0]) * 1000.0
        elif re.search(r"\^ \S+/(CLK|clk) \(", line) or re.search(r"[\^v] \S+/(CLK|clk) \(", line):
            capture = float(re.findall(NUMBER, line)[-1]) * 1000.0
        elif line.strip().endswith("max_delay") or line.strip().endswith("min_delay"):
            capture = float(words[1]) * 1000.0
    path.update(external=external, edge=edge, launch=launch, cells=cells, wires=wires, capture=capture, uncertainty=uncertainty, credit=credit,
                library=library, lines=data_lines)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--group", help="take paths of this path group only")
    parser.add_argument("--lines", type=int, default=40, help="most data path lines to print")
    args = parser.parse_args()
    text = open(args.report).read()
    paths = [parse(block, args.report) for block in split_paths(text)]
    if args.group:
        paths = [path for path in paths if path["group"] == args.group]
    if not paths:
        sys.exit("%s: no path%s" % (args.report, " in group " + args.group if args.group else ""))
    worst = min(paths, key=lambda path: path["slack"])
    print("start   %s" % worst["start"])
    print("end     %s" % worst["end"])
    print("group   %s (%s), slack %.1f ps" % (worst["group"], worst["type"], worst["slack"]))
    if worst["external"]:
        print("the start is a port: its external delay of %.1f ps counts from the launch clock's latency at the "
              "SDC's reference register" % worst["external"])
    print("launch clock latency %.1f, data path %.1f (end wire %.1f), capture clock latency %.1f after the edge "
          "at %.1f, skew %+.1f, uncertainty %.1f, common path %.1f, library %.1f (ps)" % (
              worst["launch"], worst["cells"] + worst["wires"], worst["wires"], worst["capture"] - worst["edge"],
              worst["edge"], worst["capture"] - worst["edge"] - worst["launch"], worst["uncertainty"],
              worst["credit"], worst["library"]))
    lines = worst["lines"]
    for line in lines[:args.lines]:
        print("    " + line.strip())
    if len(lines) > args.lines:
        print("    ... %d more lines" % (len(lines) - args.lines))


if __name__ == "__main__":
    main()
