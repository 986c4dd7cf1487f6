#!/usr/bin/env python3
import argparse
import sys

import def_layout

BEGIN = ".. pin table begin"
END = ".. pin table end"

# Notch pins stand 0.142 um off their edge, so a pin within half a micron of an edge is on it.
REACH_UM = 0.5


def read_order(path):
    order = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit("FAIL  %s line %d: expected an edge and a pin, found '%s'" % (path, number, line.strip()))
        order.append((words[0], words[1]))
    if not order:
        sys.exit("FAIL  %s lists no pins" % path)
    return order


def placed_pins(path, edge_names):
    design, units, outline = def_layout.header(path)
    named = def_layout.edges(outline)
    missing = set(edge_names) - {edge["name"] for edge in named}
    if missing:
        raise def_layout.LayoutError("%s has no edge %s" % (path, " or ".join(sorted(missing))))
    rows = []
    for name, pin in def_layout.pins(path).items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise def_layout.LayoutError("pin %s has %d placed shapes, not one" % (name, len(pin["shapes"])))
        layer, *box = pin["shapes"][0]
        edge, position = def_layout.edge_of(named, box, REACH_UM * units)
        if edge and edge["name"] in edge_names:
            rows.append({"pin": name, "edge": edge["name"], "layer": layer, "position": position / units,
                         "line": edge["line"] / units, "vertical": edge["vertical"]})
    return design, sorted(rows, key=lambda row: (edge_names.index(row["edge"]), row["position"]))


def compare(order, rows):
    failures = []
    listed = {pin: edge for edge, pin in order}
    found = {row["pin"]: row["edge"] for row in rows}
    for pin, edge in listed.items():
        if pin not in found:
            failures.append("%s is listed on %s but is on no listed edge" % (pin, edge))
        elif found[pin] != edge:
            failures.append("%s is listed on %s but stands on %s" % (pin, edge, found[pin]))
    for pin, edge in found.items():
        if pin not in listed:
            failures.append("%s stands on %s but is not listed" % (pin, edge))
    # Pins that stand on the wrong edge are reported once above, and left out of the order.
    for edge in dict.fromkeys(edge for edge, _ in order):
        expected = [pin for listed_edge, pin in order if listed_edge == edge and found.get(pin) == edge]
        placed = [row["pin"] for row in rows if row["edge"] == edge and listed.get(row["pin"]) == edge]
        for index, (want, have) in enumerate(zip(expected, placed)):
            if want != have:
                failures.append("%s place %d from the low end holds %s, the order wants %s" % (edge, index + 1, have, want))
    return failures


def table(rows, command):
    lines = [BEGIN, "", "This table is generated from the final DEF by ``%s``, which runs ``scripts/pin_table.py``" % command,
             "and checks the pins against the committed pin order. It is not edited by hand. Positions are pin",
             "centres in um, along y on a vertical edge and along x on a horizontal one.", ""]
    summary = []
    for edge in dict.fromkeys(row["edge"] for row in rows):
        members = [row for row in rows if row["edge"] == edge]
        summary.append([edge, "%s = %.3f" % ("x" if members[0]["vertical"] else "y", members[0]["line"]),
                        members[0]["layer"] if len({row["layer"] for row in members}) == 1 else "mixed",
                        str(len(members)), "%.3f" % members[0]["position"], "%.3f" % members[-1]["position"]])
    lines += rst_table(["edge", "edge line (um)", "layer", "pins", "first (um)", "last (um)"], summary)
    lines.append("")
    body = [[row["pin"], row["edge"], row["layer"], "%.3f" % row["position"]] for row in rows]
    lines += rst_table(["pin", "edge", "layer", "position (um)"], body)
    lines += ["", END]
    return lines


def rst_table(heads, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *body)]
    rule = " ".join("=" * width for width in widths)
    text = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, text(heads), rule] + [text(cells) for cells in body] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("order", help="pin order: an edge and a pin on each line, low end first")
    parser.add_argument("--doc", help="document whose pin table is rewritten")
    args = parser.parse_args()

    order = read_order(args.order)
    edge_names = list(dict.fromkeys(edge for edge, _ in order))
    try:
        design, rows = placed_pins(args.layout, edge_names)
    except (def_layout.LayoutError, OSError, ValueError, IndexError) as error:
        sys.exit("FAIL  pin order: %s" % error)

    # ORDER AND EDGE
    failures = compare(order, rows)
    for failure in failures[:20]:
        print("FAIL  pin order: %s" % failure)
    if len(failures) > 20:
        print("FAIL  pin order: %d more" % (len(failures) - 20))
    if failures:
        sys.exit(1)
    counts = ", ".join("%d on %s" % (sum(row["edge"] == edge for row in rows), edge) for edge in edge_names)
    print("PASS  pin order: %s of %s follow the order (%s)" % (len(rows), design, counts))

    # DOCUMENT
    if args.doc:
        text = open(args.doc).read().split("\n")
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            sys.exit("FAIL  %s has no single pair of pin table markers" % args.doc)
        command = "make pin-table"
        text[text.index(BEGIN):text.index(END) + 1] = table(rows, command)
        open(args.doc, "w").write("\n".join(text))
        print("wrote the pin table of %d pins into %s" % (len(rows), args.doc))


if __name__ == "__main__":
    main()
