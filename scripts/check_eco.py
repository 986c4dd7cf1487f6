#!/usr/bin/env python3
import argparse
import fnmatch
import sys

GROWTH_LIMIT_PCT = 3.0
MOVE_LIMIT_UM = 2.0

# Fill, decap and tap cells are not counted. Macros are.
UNCOUNTED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class ParseError(Exception):
    pass


def read_lef(path, masters):
    macro = None
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            masters[macro] = {"class": None, "clock_pins": set(), "outputs": set()}
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and masters[macro]["class"] is None:
            masters[macro]["class"] = " ".join(words[1:])
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif pin and words[0] == "DIRECTION" and words[1:2] == ["OUTPUT"]:
            masters[macro]["outputs"].add(pin)
        elif pin and words[0] == "USE" and words[1:2] == ["CLOCK"]:
            masters[macro]["clock_pins"].add(pin)
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                if masters[macro]["class"] is None:
                    raise ParseError("%s:%d: macro %s has no CLASS" % (path, number, macro))
                macro = None
    if macro is not None:
        raise ParseError("%s: macro %s is not closed" % (path, macro))


def statements(lines, path):
    """Yields (first line number, tokens) of each statement of a DEF section, up to its END line."""
    tokens = []
    first = None
    for number, line in lines:
        if not tokens and line.startswith("END "):
            return
        words = line.split()
        if not words:
            continue
        if first is None:
            first = number
        tokens.extend(words)
        if tokens[-1] == ";" or tokens[-1].endswith(";"):
            yield first, tokens
            tokens = []
            first = None
    raise ParseError("%s: section not closed" % path)


def read_def(path):
    layout = {"units": None, "components": {}, "nets": {}}
    lines = enumerate(open(path), 1)
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(words[3])
        elif words[0] == "COMPONENTS":
            declared = int(words[1])
            for first, tokens in statements(lines, path):
                read_component(tokens, layout["components"], path, first)
            if len(layout["components"]) != declared:
                raise ParseError("%s: %d components declared, %d read" % (path, declared, len(layout["components"])))
        elif words[0] == "NETS":
            declared = int(words[1])
            read_nets(lines, layout["nets"], path)
            if len(layout["nets"]) != declared:
                raise ParseError("%s: %d nets declared, %d read" % (path, declared, len(layout["nets"])))
    if layout["units"] is None:
        raise ParseError("%s: no UNITS DISTANCE MICRONS" % path)
    if not layout["components"] or not layout["nets"]:
        raise ParseError("%s: no COMPONENTS or no NETS section" % path)
    return layout


def read_component(tokens, components, path, number):
    if len(tokens) < 4 or tokens[0] != "-":
        raise ParseError("%s:%d: unread component" % (path, number))
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ParseError("%s:%d: unread placement of %s" % (path, number, name))
            place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5].rstrip(";"))
    if name in components:
        raise ParseError("%s:%d: component %s given twice" % (path, number, name))
    components[name] = (master, place)


def read_nets(lines, nets, path):
    """Reads the connections and the USE of each net and skips its wiring."""
    net = None
    in_wiring = False
    for number, line in lines:
        stripped = line.strip()
        if net is None:
            if not stripped:
                continue
            if stripped.startswith("END NETS"):
                return
            words = stripped.split()
            if words[0] != "-" or len(words) < 2:
                raise ParseError("%s:%d: unread net" % (path, number))
            net = {"name": words[1], "use": "SIGNAL", "pins": set()}
            in_wiring = False
            words = words[2:]
        else:
            words = stripped.split()
        if not in_wiring:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise ParseError("%s:%d: unread connection of net %s" % (path, number, net["name"]))
                    net["pins"].add((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                if word == "+" and index + 1 < len(words):
                    key = words[index + 1]
                    if key == "USE":
                        net["use"] = words[index + 2].rstrip(";")
                    elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        in_wiring = True
                        break
                index += 1
        elif "+ USE " in stripped:
            net["use"] = stripped.split("+ USE ", 1)[1].split()[0].rstrip(";")
        if stripped.endswith(";"):
            if net["name"] in nets:
                raise ParseError("%s:%d: net %s given twice" % (path, number, net["name"]))
            nets[net["name"]] = net
            net = None
    raise ParseError("%s: NETS not closed" % path)


def pins_of(layout):
    """Maps each instance to its pins and their nets."""
    found = {}
    for net in layout["nets"].values():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                found.setdefault(instance, {})[pin] = net["name"]
    return found


def frozen_cells(layout, masters):
    """Macros, flops and clock gates (a clock pin in their LEF), and the cells that drive clock nets."""
    frozen = set()
    for name, (master, place) in layout["components"].items():
        if masters[master]["class"].startswith("BLOCK") or masters[master]["clock_pins"]:
            frozen.add(name)
    for net in layout["nets"].values():
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["pins"]:
            if instance != "PIN" and pin in masters[layout["components"][instance][0]]["outputs"]:
                frozen.add(instance)
    return frozen


def buffered_groups(start, final, buffer_patterns):
    """Joins the input and output nets of every buffer that is new in the final layout."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    final_pins = pins_of(final)
    for name, (master, place) in final["components"].items():
        if name in start["components"] or not any(fnmatch.fnmatchcase(master, p) for p in buffer_patterns):
            continue
        nets = sorted(set(final_pins.get(name, {}).values()))
        for net in nets[1:]:
            parent[root(net)] = root(nets[0])
    return root


def main():
    parser = argparse.ArgumentParser(description="Compare a B0 ECO layout with the A0 layout it started from.")
    parser.add_argument("start", help="A0 final DEF")
    parser.add_argument("final", help="B0 final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--buffer-master", action="append", default=[],
                        help="master pattern of buffers that may be put before a frozen pin (default BUF* and HB*)")
    args = parser.parse_args()
    buffer_patterns = args.buffer_master or ["BUF*", "HB*"]

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        start = read_def(args.start)
        final = read_def(args.final)
    except (ParseError, OSError, ValueError, IndexError) as error:
        sys.exit("FAIL  %s" % error)
    for layout, path in ((start, args.start), (final, args.final)):
        unknown = sorted({master for master, place in layout["components"].values() if master not in masters})
        if unknown:
            sys.exit("FAIL  %s: no LEF view of %s" % (path, " ".join(unknown[:5])))
    if start["units"] != final["units"]:
        sys.exit("FAIL  the layouts have different DEF units")

    def counted(layout):
        return {name for name, (master, place) in layout["components"].items()
                if not masters[master]["class"].startswith(UNCOUNTED_CLASSES)}

    start_cells = counted(start)
    final_cells = counted(final)
    if not start_cells:
        sys.exit("FAIL  no counted instances in %s" % args.start)
    failures = []

    # GROWTH
    added = final_cells - start_cells
    removed = start_cells - final_cells
    cap = int(len(start_cells) * GROWTH_LIMIT_PCT / 100)
    failures.append(("growth", len(added) <= cap,
                     "%d instances added (%d removed) to %d, at most %d (%.0f%%), taps and fill aside"
                     % (len(added), len(removed), len(start_cells), cap, GROWTH_LIMIT_PCT)))

    # DISPLACEMENT
    units = start["units"]
    largest = (0.0, None)
    unplaced = []
    for name in start_cells & final_cells:
        before = start["components"][name][1]
        after = final["components"][name][1]
        if before is None or after is None:
            unplaced.append(name)
            continue
        move = (abs(after[1] - before[1]) + abs(after[2] - before[2])) / units
        if move > largest[0]:
            largest = (move, name)
    failures.append(("placed", not unplaced, "%d kept instances unplaced in either layout%s"
                     % (len(unplaced), (", such as " + ", ".join(sorted(unplaced)[:3])) if unplaced else "")))
    failures.append(("move", largest[0] <= MOVE_LIMIT_UM, "largest move of a kept instance %.3f um%s, at most %.1f um"
                     % (largest[0], " (%s)" % largest[1] if largest[1] else "", MOVE_LIMIT_UM)))

    # FROZEN CELLS
    # A pin of a frozen cell keeps its net, or reaches it through buffers that the ECO added. Pins on
    # clock nets keep their net exactly.
    frozen = frozen_cells(start, masters)
    start_pins = pins_of(start)
    final_pins = pins_of(final)
    root = buffered_groups(start, final, buffer_patterns)
    changed = []
    for name in sorted(frozen):
        if name not in final["components"]:
            changed.append("%s removed" % name)
            continue
        if final["components"][name] != start["components"][name]:
            changed.append("%s master or place changed" % name)
            continue
        before = start_pins.get(name, {})
        after = final_pins.get(name, {})
        if set(before) != set(after):
            changed.append("%s pins connected differ" % name)
            continue
        for pin, net in before.items():
            if after[pin] == net:
                continue
            if start["nets"][net]["use"] == "CLOCK" or root(after[pin]) != root(net):
                changed.append("%s/%s moved from net %s to %s" % (name, pin, net, after[pin]))
    for net in start["nets"].values():
        if net["use"] != "CLOCK":
            continue
        other = final["nets"].get(net["name"])
        if other is None or other["use"] != "CLOCK" or other["pins"] != net["pins"]:
            changed.append("clock net %s changed" % net["name"])
    new_clock = [net["name"] for net in final["nets"].values() if net["use"] == "CLOCK" and net["name"] not in start["nets"]]
    changed.extend("clock net %s added" % name for name in new_clock)
    failures.append(("frozen", not changed, "%d macros, flops, clock gates and clock cells, %d changed%s"
                     % (len(frozen), len(changed), (": " + "; ".join(changed[:5])) if changed else "")))

    for check, ok, text in failures:
        print("%-5s %-8s %s" % ("PASS" if ok else "FAIL", check, text))
    sys.exit(0 if all(ok for check, ok, text in failures) else 1)


if __name__ == "__main__":
    main()
