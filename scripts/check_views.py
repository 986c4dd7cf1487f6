#!/usr/bin/env python3
import argparse
import os
import re
import sys

import def_layout

ROUTING_LAYERS = ["M%d" % index for index in range(1, 10)]


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def lef_view(path, design):
    pins = {}
    obstructions = {}
    macro = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", design]:
            macro = True
        elif not macro:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words == ["OBS"]:
            pin = "OBS"
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = [float(value) for value in words[1:5]]
            if pin == "OBS":
                obstructions.setdefault(layer, []).append(box)
            else:
                pins[pin].append((layer, box))
        elif words[:2] == ["END", design]:
            break
    return macro, pins, obstructions


def liberty_view(path, design):
    text = open(path).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text)
    if not start:
        return False, set(), set()
    body = text[start.end():]
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', body))
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', body))
    buses = set(re.findall(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)', body))
    return True, pins - buses, supplies


def spef_view(path, design):
    ports = set()
    names = {}
    section = None
    found_design = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                found_design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets += 1
                section = None
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return found_design == design and nets > 0, ports


def verilog_ports(path, design):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(design), text)
    if not start:
        return False, set()
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            ports.update(expand(name.strip().lstrip("\\"), width))
    return True, ports


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 0 and min(first[3], second[3]) - max(first[1], second[1]) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of one revision's views")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the revision")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        design, units, outline = def_layout.header(args.layout)
        layout_pins = def_layout.pins(args.layout)
    except (def_layout.LayoutError, OSError, ValueError, IndexError) as error:
        sys.exit("FAIL  views: %s" % error)
    signals = {name for name, pin in layout_pins.items() if pin["use"] == "SIGNAL"}
    supplies = set(layout_pins) - signals
    notch = [tuple(value / units for value in box) for box in def_layout.cut_away(outline)]

    base = os.path.join(args.views, design)
    files = [base + ".gds", base + ".lef", base + ".v"]
    files += ["%s_%s.lib" % (base, corner) for corner in args.corners]
    files += ["%s_%s.spef" % (base, corner) for corner in args.corners]
    files += ["%s_%s.sdc" % (base, mode) for mode in args.modes]
    results = []

    def judge(name, ok, text):
        results.append(ok)
        print("%-5s %-14s %s" % ("PASS" if ok else "FAIL", name, text))

    def compare(name, found, wanted):
        missing = sorted(wanted - found)
        extra = sorted(found - wanted)
        judge(name, not missing and not extra, "%d of %d ports%s%s" % (
            len(wanted & found), len(wanted),
            "; missing %s" % " ".join(missing[:5]) if missing else "",
            "; not in the layout %s" % " ".join(extra[:5]) if extra else ""))

    # PRESENCE
    empty = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    judge("files", not empty, "%d views in %s%s" % (len(files), args.views,
          "; missing or empty: %s" % " ".join(os.path.basename(path) for path in empty) if empty else ""))
    if empty:
        sys.exit(1)

    try:
        # GDS
        with open(base + ".gds", "rb") as gds:
            judge("gds", gds.read(4) == b"\x00\x06\x00\x02", "%.1f MB, stream header" % (os.path.getsize(base + ".gds") / 1e6))

        # LEF
        macro, pins, obstructions = lef_view(base + ".lef", design)
        judge("lef macro", macro, "MACRO %s" % design)
        compare("lef pins", set(pins), signals | supplies)
        named = def_layout.edges(outline)
        blocked = []
        for name in sorted(signals & set(pins)):
            for layer, box in pins[name]:
                edge, _ = def_layout.edge_of(named, [value * units for value in box], 0.5 * units)
                way = list(box)
                if edge and edge["vertical"]:
                    way[0], way[2] = min(box[0], edge["line"] / units), max(box[2], edge["line"] / units)
                elif edge:
                    way[1], way[3] = min(box[1], edge["line"] / units), max(box[3], edge["line"] / units)
                if edge is None or any(overlap(way, other) for other in obstructions.get(layer, [])):
                    blocked.append(name)
        judge("lef access", not blocked, "%d signal pins free of obstructions out to their edge%s" % (
            len(signals & set(pins)) - len(blocked), "; blocked: %s" % " ".join(blocked[:5]) if blocked else ""))
        closed = [layer for layer in ROUTING_LAYERS if obstructions.get(layer)]
        judge("lef layers", closed == ROUTING_LAYERS, "obstructions on %s of %s" % (" ".join(closed), " ".join(ROUTING_LAYERS)))
        over = sorted({layer for layer, boxes in obstructions.items() for box in boxes for cut in notch if overlap(box, cut)})
        judge("lef notch", not over, "obstructions kept out of %d cut-away region(s)%s" % (
            len(notch), "; found on %s" % " ".join(over) if over else ""))

        # LIBERTY
        for corner in args.corners:
            cell, pins, pg_pins = liberty_view("%s_%s.lib" % (base, corner), design)
            judge("lib %s cell" % corner, cell, "cell %s" % design)
            compare("lib %s pins" % corner, pins | pg_pins, signals | supplies)

        # PARASITICS
        for corner in args.corners:
            ok, ports = spef_view("%s_%s.spef" % (base, corner), design)
            judge("spef %s" % corner, ok, "design %s with nets" % design)
            compare("spef %s ports" % corner, ports, signals)

        # NETLIST
        module, ports = verilog_ports(base + ".v", design)
        judge("netlist", module, "module %s" % design)
        compare("netlist ports", ports, signals)

        # CONSTRAINTS
        for mode in args.modes:
            text = open("%s_%s.sdc" % (base, mode)).read()
            clocks = re.findall(r"^create_clock\b", text, re.M)
            judge("sdc %s" % mode, len(clocks) > 0, "%d clocks" % len(clocks))
    except (OSError, ValueError, IndexError) as error:
        judge("read", False, str(error))

    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
