#!/usr/bin/env python3
import argparse
import re
import sys

WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(plain(line))
    if not names:
        raise DefError("%s lists no net" % path)
    if len(set(names)) != len(names):
        raise DefError("%s lists a net twice" % path)
    return names


# DEF SECTIONS
# A section is kept as its head line, the raw text of each statement and its END line, so that a statement
# that is not edited is written back byte for byte. Statements must start a line and end one with ';'.
class Section:
    def __init__(self, name, head, statements, tail):
        self.name = name
        self.head = head
        self.statements = statements
        self.tail = tail

    def text(self):
        count = len(self.statements)
        head = re.sub(r"^(%s\s+)\d+" % self.name, lambda match: match.group(1) + str(count), self.head)
        return head + "".join(self.statements) + self.tail


class Def:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.sections = {}
        self.order = []
        position = 0
        for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;[^\n]*\n", self.text, re.M):
            name = match.group(1)
            end = re.compile(r"^END %s\b[^\n]*\n" % name, re.M).search(self.text, match.end())
            if end is None:
                raise DefError("%s: section %s is not closed" % (path, name))
            if name in self.sections:
                raise DefError("%s: two %s sections" % (path, name))
            self.order.append(self.text[position:match.start()])
            self.order.append(name)
            self.sections[name] = Section(name, match.group(0), self._statements(name, match.end(), end.start()), end.group(0))
            if len(self.sections[name].statements) != int(match.group(2)):
                raise DefError("%s: section %s declares %s statements and holds %d"
                               % (path, name, match.group(2), len(self.sections[name].statements)))
            position = end.end()
        self.order.append(self.text[position:])

    def _statements(self, name, start, stop):
        body = self.text[start:stop]
        chunks = []
        current = []
        for line in body.splitlines(keepends=True):
            words = line.split()
            if not current:
                if not words:
                    raise DefError("%s: blank line between statements of %s" % (self.path, name))
                if words[0] != "-":
                    raise DefError("%s: statement of %s starts with %s" % (self.path, name, words[0]))
            current.append(line)
            if words and words[-1] == ";":
                chunks.append("".join(current))
                current = []
        if current:
            raise DefError("%s: last statement of %s has no ';'" % (self.path, name))
        if "".join(chunks) != body:
            raise DefError("%s: section %s does not split into statements" % (self.path, name))
        return chunks

    def section(self, name):
        if name not in self.sections:
            raise DefError("%s has no %s section" % (self.path, name))
        return self.sections[name]

    def write(self, path):
        with open(path, "w") as out:
            for part in self.order:
                out.write(self.sections[part].text() if part in self.sections else part)

    def units(self):
        match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not match:
            raise DefError("%s has no UNITS line" % self.path)
        return int(match.group(1))

    def insert_section(self, section, before):
        if before not in self.order:
            raise DefError("%s has no %s section to put %s before" % (self.path, before, section.name))
        index = self.order.index(before)
        self.order[index:index] = [section.name, "\n"]
        self.sections[section.name] = section


def statement_name(chunk):
    return chunk.split(None, 2)[1]


# NET STATEMENTS
def split_net(chunk):
    """(name, connection words, list of '+' groups) of a net statement; '+' inside parentheses stays."""
    words = chunk.split()
    if words[0] != "-" or words[-1] != ";":
        raise DefError("unread net statement: %s" % " ".join(words[:6]))
    name = words[1]
    connections, groups = [], []
    depth = 0
    for word in words[2:-1]:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if word == "+" and depth == 0:
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            connections.append(word)
    if depth != 0:
        raise DefError("net %s: unbalanced parentheses" % name)
    return name, connections, groups


def wiring_groups(groups):
    return [group for group in groups if group and group[0] in WIRING_KINDS]


# TECHNOLOGY
class Technology:
    """Routing layer widths, the metal layers of every via and the widths of non-default rules, in DEF units."""

    def __init__(self, lef_paths, layout):
        units = layout.units()
        self.widths = {}
        self.via_layers = {}
        self.rules = {}
        for path in lef_paths:
            self._read_lef(path, units)
        if not self.widths:
            raise DefError("no routing layer in %s" % " ".join(lef_paths))
        if "VIAS" in layout.sections:
            for chunk in layout.sections["VIAS"].statements:
                self._read_def_via(chunk)
        if "NONDEFAULTRULES" in layout.sections:
            for chunk in layout.sections["NONDEFAULTRULES"].statements:
                self._read_def_rule(chunk)

    def _read_lef(self, path, units):
        block = None
        name = None
        routing = False
        width = None
        layers = []
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block, name, routing, width = "LAYER", words[1], False, None
                elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                    block, name, layers = "VIA", words[1], []
                continue
            if words[0] == "END" and words[1:2] == [name]:
                if block == "LAYER" and routing:
                    if width is None:
                        raise DefError("%s: routing layer %s has no WIDTH" % (path, name))
                    self.widths[name] = int(round(width * units))
                elif block == "VIA":
                    self.via_layers[name] = layers
                block = None
            elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and width is None:
                width = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                layers.append(words[1])

    def _read_def_via(self, chunk):
        words = chunk.split()
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        self.via_layers[words[1]] = layers

    def _read_def_rule(self, chunk):
        words = chunk.split()
        rule = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = {"width": None, "ext": None}
                rule[words[index + 1]] = layer
                position = index + 2
                while position < len(words) and words[position] not in ("+", ";"):
                    key = words[position]
                    if key == "WIDTH":
                        layer["width"] = int(words[position + 1])
                    elif key == "WIREEXT":
                        layer["ext"] = int(words[position + 1])
                    position += 2
        self.rules[words[1]] = rule

    def width(self, layer, rule):
        if layer not in self.widths:
            raise DefError("layer %s is no routing layer of the LEF" % layer)
        if rule is None:
            return self.widths[layer], self.widths[layer] // 2
        if rule not in self.rules:
            raise DefError("non-default rule %s is not in the DEF" % rule)
        entry = self.rules[rule].get(layer, {})
        width = entry.get("width") or self.widths[layer]
        ext = entry.get("ext")
        return width, width // 2 if ext is None else ext

    def other_layer(self, via, layer):
        if via not in self.via_layers:
            raise DefError("via %s is defined neither in the LEF nor in the DEF" % via)
        metals = [name for name in self.via_layers[via] if name in self.widths]
        if layer not in metals or len(metals) != 2:
            raise DefError("via %s does not join layer %s to one other" % (via, layer))
        return metals[1] if metals[0] == layer else metals[0]


# SPECIAL WIRING
# Regular wire ends reach past their points by half the width (or the rule's extension, or the point's
# own value). Special wire ends stop at their points, so every segment is written with its extensions
# added. A RECT of the reader must have one even side, so an odd-by-odd patch is written as two
# overlapping rectangles one unit shorter.
def rect_items(layer, box):
    x0, y0, x1, y1 = box
    if (x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0:
        return [(layer, box)]
    if y1 - y0 < 2:
        raise DefError("patch %s on %s is too small to split" % (box, layer))
    return [(layer, (x0, y0, x1, y1 - 1)), (layer, (x0, y0 + 1, x1, y1))]


def special_shapes(name, groups, technology, rule):
    """The held net's regular wiring as (kind, layer, width, data) items of special wiring."""
    items = []
    for group in groups:
        kind = group[0]
        words = group[1:]
        index = 0
        while index < len(words):
            layer = words[index]
            index += 1
            segment_rule = rule
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    segment_rule = None
                    index += 1
                elif words[index] == "TAPERRULE":
                    segment_rule = words[index + 1]
                    index += 2
                else:
                    raise DefError("net %s: %s in wiring is not handled" % (name, words[index]))
            width, default_ext = technology.width(layer, segment_rule)
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    index = close + 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else default_ext
                    point = (x, y, ext)
                    if last is not None:
                        items.append(segment(name, kind, layer, width, last, point))
                    last = point
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                        raise DefError("net %s: unread RECT" % name)
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    box = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                    items += [("rect", kind, patch_layer, 0, patch) for patch_layer, patch in rect_items(layer, box)]
                    index += 7
                elif word == "VIRTUAL":
                    values = words[index + 2:words.index(")", index)]
                    last = (int(values[0]), int(values[1]), default_ext)
                    index = words.index(")", index) + 1
                elif word == "MASK":
                    raise DefError("net %s: MASK in wiring is not handled" % name)
                else:
                    if last is None:
                        raise DefError("net %s: via %s before any point" % (name, word))
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if words[index] != "N":
                            raise DefError("net %s: rotated via %s cannot be special wiring" % (name, word))
                        index += 1
                    items.append(("via", kind, layer, 0, (word, last[0], last[1])))
                    layer = technology.other_layer(word, layer)
                    width, default_ext = technology.width(layer, segment_rule)
                    last = (last[0], last[1], default_ext)
            if index < len(words):
                index += 1
    return items


def segment(name, kind, layer, width, start, end):
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        return ("path", kind, layer, width, ((x0 - ext0, y0), (x1 + ext1, y1)))
    if x0 == x1:
        if y0 > y1:
            (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
        return ("path", kind, layer, width, ((x0, y0 - ext0), (x1, y1 + ext1)))
    raise DefError("net %s: diagonal segment on %s" % (name, layer))


def special_statement(name, connections, groups, technology):
    rule = None
    use = None
    for group in groups:
        if group[0] == "NONDEFAULTRULE":
            rule = group[1]
        elif group[0] == "USE":
            use = group[1]
    lines = ["- %s %s" % (name, " ".join(connections)) if connections else "- %s" % name]
    current = None
    for form, kind, layer, width, data in special_shapes(name, wiring_groups(groups), technology, rule):
        if kind == "NOSHIELD":
            raise DefError("net %s: NOSHIELD wiring has no special form" % name)
        if form == "rect":
            lines.append("  + %s + RECT %s ( %d %d ) ( %d %d )" % ((kind, layer) + data))
            current = None
            continue
        if form == "path":
            (x0, y0), (x1, y1) = data
            text = "%s %d ( %d %d ) ( %d %d )" % (layer, width, x0, y0, x1, y1)
        else:
            via, x, y = data
            text = "%s 0 ( %d %d ) %s" % (layer, x, y, via)
        if current == kind:
            lines.append("    NEW " + text)
        else:
            lines.append("  + %s %s" % (kind, text))
            current = kind
    if use:
        lines.append("  + USE %s" % use)
    return "\n".join(lines) + " ;\n"


# SCRATCH DEF
def scratch(args):
    layout = Def(args.patched)
    names = read_names(args.nets)
    technology = Technology(args.lef, layout)
    nets = layout.section("NETS")
    specials = layout.section("SPECIALNETS")
    special_names = {plain(statement_name(chunk)) for chunk in specials.statements}
    wanted = set(names)
    kept, held = [], []
    for chunk in nets.statements:
        name, connections, groups = split_net(chunk)
        if plain(name) in wanted:
            if wiring_groups(groups):
                raise DefError("changed net %s still has wiring in %s" % (name, args.patched))
            kept.append(chunk)
            wanted.discard(plain(name))
        elif plain(name) in special_names:
            raise DefError("net %s is in both NETS and SPECIALNETS" % name)
        else:
            held.append(special_statement(name, connections, groups, technology))
    if wanted:
        raise DefError("%d listed nets are not in the NETS of %s: %s" % (len(wanted), args.patched, " ".join(sorted(wanted)[:5])))
    nets.statements = kept
    specials.statements = specials.statements + held
    layout.write(args.out)
    print("scratch DEF %s: %d changed nets to route, %d nets held as special wiring" % (args.out, len(kept), len(held)))


# SHAPE COMPARISON
# The router's own reading of the held wiring: the patched DEF's regular wiring against the scratch DEF's
# special wiring, and the scratch layout before routing against after. Both must give the same
# rectangles and vias for every held net.
def read_shapes(path):
    shapes = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] != "shape" or len(words) != 7:
            raise DefError("%s: unread line %s" % (path, line.strip()))
        shapes.setdefault(plain(words[1]), []).append(tuple(words[2:]))
    return {name: sorted(found) for name, found in shapes.items()}


def compare_shapes(args):
    expected = read_shapes(args.expected)
    found = read_shapes(args.found)
    changed = set(read_names(args.nets))
    held = set(expected) - changed
    missing = sorted(held - set(found))
    differ = sorted(name for name in held & set(found) if expected[name] != found[name])
    extra = sorted(set(found) - set(expected) - changed)
    count = sum(len(expected[name]) for name in held)
    print("%s against %s: held nets %d, shapes %d; missing %d, with other shapes %d, not expected %d"
          % (args.found, args.expected, len(held), count, len(missing), len(differ), len(extra)))
    for name in (missing + differ + extra)[:10]:
        only_expected = sorted(set(expected.get(name, [])) - set(found.get(name, [])))[:3]
        only_found = sorted(set(found.get(name, [])) - set(expected.get(name, [])))[:3]
        print("  %s: expected only %s, found only %s" % (name, only_expected, only_found))
    if missing or differ or extra or not count:
        print("FAIL: the held wiring differs")
        return 1
    print("PASS: every held net has exactly its expected shapes and vias")
    return 0


# SPLICE
def splice(args):
    layout = Def(args.patched)
    routed = Def(args.routed)
    names = read_names(args.nets)
    if layout.units() != routed.units():
        raise DefError("%s and %s have other units" % (args.patched, args.routed))
    routed_nets = {}
    for chunk in routed.section("NETS").statements:
        name, connections, groups = split_net(chunk)
        routed_nets[plain(name)] = (connections, groups, chunk)
    wanted = set(names)
    statements = []
    spliced = 0
    spliced_words = set()
    for chunk in layout.section("NETS").statements:
        name, connections, groups = split_net(chunk)
        if plain(name) not in wanted:
            statements.append(chunk)
            continue
        if plain(name) not in routed_nets:
            raise DefError("changed net %s is not in the routed DEF" % name)
        routed_connections, routed_groups, routed_chunk = routed_nets[plain(name)]
        if sorted(" ".join(connections).split(" ) ")) != sorted(" ".join(routed_connections).split(" ) ")):
            raise DefError("changed net %s has other pins in the routed DEF" % name)
        wiring = wiring_text(routed_chunk)
        if not wiring and connections.count("(") > 1:
            raise DefError("changed net %s has no wiring in the routed DEF" % name)
        body = chunk.rstrip()
        if not body.endswith(";"):
            raise DefError("net %s does not end with ';'" % name)
        statements.append(body[:-1].rstrip() + "\n" + wiring + " ;\n")
        spliced_words.update(wiring.split())
        spliced += 1
        wanted.discard(plain(name))
    if wanted:
        raise DefError("%d listed nets are not in %s" % (len(wanted), args.patched))
    layout.section("NETS").statements = statements

    # New vias of the router join the patched DEF's VIAS; a name that both hold must mean the same via.
    added = 0
    if "VIAS" in routed.sections:
        known = {statement_name(chunk): chunk for chunk in layout.sections["VIAS"].statements} if "VIAS" in layout.sections else {}
        new = []
        for chunk in routed.sections["VIAS"].statements:
            name = statement_name(chunk)
            if name in known:
                if known[name].split() != chunk.split():
                    raise DefError("via %s differs between %s and %s" % (name, args.patched, args.routed))
            elif name in spliced_words:
                new.append(chunk)
        if new:
            if "VIAS" in layout.sections:
                layout.sections["VIAS"].statements += new
            else:
                layout.insert_section(Section("VIAS", "VIAS 0 ;\n", new, "END VIAS\n"), "COMPONENTS")
            added = len(new)
    layout.write(args.out)
    print("final DEF %s: %d changed nets spliced, %d vias added" % (args.out, spliced, added))


def wiring_text(chunk):
    """The regular wiring of a routed net statement, from its first '+ ROUTED' to the next '+' group."""
    lines = chunk.splitlines()
    out = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["+"] and len(words) > 1:
            inside = words[1] in WIRING_KINDS
        elif words[:1] == ["-"]:
            inside = False
            for index, word in enumerate(words):
                if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING_KINDS:
                    raise DefError("wiring on the name line of %s is not handled" % words[1])
        if inside:
            out.append(line.rstrip().rstrip(";").rstrip())
    return "\n".join(line for line in out if line.strip())


# STAND-IN PATCH
def strip(args):
    layout = Def(args.start)
    wanted = set(read_names(args.nets))
    statements = []
    for chunk in layout.section("NETS").statements:
        name, connections, groups = split_net(chunk)
        if plain(name) in wanted:
            if not wiring_groups(groups):
                raise DefError("net %s has no wiring to take off" % name)
            head = [line for line in chunk.splitlines() if line.split()[:2] != ["+", "ROUTED"]
                    and not line.split()[:1] == ["NEW"]]
            text = "\n".join(head).rstrip().rstrip(";").rstrip()
            statements.append(text + " ;\n")
            if split_net(statements[-1])[2] and wiring_groups(split_net(statements[-1])[2]):
                raise DefError("net %s keeps wiring after the strip" % name)
            wanted.discard(plain(name))
        else:
            statements.append(chunk)
    if wanted:
        raise DefError("%d listed nets are not in %s" % (len(wanted), args.start))
    layout.section("NETS").statements = statements
    layout.write(args.out)
    print("patched DEF %s: wiring taken off %d nets" % (args.out, len(read_names(args.nets))))


def main():
    parser = argparse.ArgumentParser(description="Route changed nets with every other wire held: DEF rewrite and splice.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch", help="patched DEF to a scratch DEF whose other nets are special wiring")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    command.add_argument("--out", required=True)
    command = commands.add_parser("shapes", help="compare two of the router's dumps of the held wiring")
    command.add_argument("--expected", required=True)
    command.add_argument("--found", required=True)
    command.add_argument("--nets", required=True)
    command = commands.add_parser("splice", help="changed nets' wiring from the routed scratch DEF into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("strip", help="stand-in patch: take the wiring off listed nets")
    command.add_argument("--start", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "scratch":
            scratch(args)
        elif args.command == "shapes":
            return compare_shapes(args)
        elif args.command == "splice":
            splice(args)
        else:
            strip(args)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("ERROR: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
