#!/usr/bin/env python3
import argparse
import re
import sys

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class ParseError(Exception):
    pass


def read_layout(path):
    """(text outside the sections, {section: [(name, statement text)]}) of a DEF."""
    outside = []
    sections = {}
    lines = iter(open(path))
    for line in lines:
        match = re.match(r"(\w+)\s+(\d+)\s*;\s*$", line)
        if not match or match.group(1) in ("VERSION", "UNITS"):
            if not line.startswith("#"):
                outside.append(line)
            continue
        name = match.group(1)
        if name in sections:
            raise ParseError("%s: two %s sections" % (path, name))
        outside.append("<%s>\n" % name)
        statements = []
        current = []
        for line in lines:
            if not current and line.startswith("END %s" % name):
                break
            current.append(line)
            if line.split()[-1:] == [";"]:
                words = "".join(current).split()
                if words[0] != "-":
                    raise ParseError("%s: unread statement in %s: %s" % (path, name, " ".join(words[:4])))
                statements.append((words[1].replace("\\", ""), "".join(current)))
                current = []
        else:
            raise ParseError("%s: section %s is not closed" % (path, name))
        if len(statements) != int(match.group(2)):
            raise ParseError("%s: %s declares %s statements and holds %d" % (path, name, match.group(2), len(statements)))
        sections[name] = statements
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise ParseError("%s has no NETS or COMPONENTS section" % path)
    return "".join(outside), sections


def wired(statement):
    words = statement.split()
    return any(words[index] == "+" and words[index + 1] in WIRING for index in range(len(words) - 1))


def pins(statement):
    words = statement.split()
    found = []
    depth = 0
    for index, word in enumerate(words[2:], 2):
        if word == "+" and depth == 0:
            break
        if word == "(":
            depth += 1
            found.append(tuple(words[index + 1:index + 3]))
        elif word == ")":
            depth -= 1
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Hold a routed DEF to its start: only the listed nets may differ.")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--patched", help="patched DEF whose pins the changed nets must keep")
    parser.add_argument("--renamed", help="cells renamed by the change, 'old new' a line")
    args = parser.parse_args()

    try:
        changed = {line.split("#", 1)[0].strip().replace("\\", "") for line in open(args.nets)} - {""}
        start_outside, start = read_layout(args.start)
        final_outside, final = read_layout(args.final)
        patched = dict(read_layout(args.patched)[1]["NETS"]) if args.patched else None
        renamed = [line.split() for line in open(args.renamed)] if args.renamed else []
        if any(len(pair) != 2 for pair in renamed):
            raise ValueError("%s: a line is not 'old new'" % args.renamed)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print("ERROR: %s" % error)
        return 1
    if not changed:
        print("ERROR: %s lists no net" % args.nets)
        return 1

    faults = []

    # RENAMED CELLS
    # A cell that the change renames keeps its master, place and pins; its new name is written into the
    # start before the comparison, so that it is held like any other cell.
    for old, new in renamed:
        pattern = re.compile(r"(?<=\s)%s(?=\s)" % re.escape(old))
        found = 0
        for name in start:
            statements = []
            for key, text in start[name]:
                text, count = pattern.subn(new.replace("\\", "\\\\"), text)
                found += count
                statements.append((new.replace("\\", "") if key == old.replace("\\", "") else key, text))
            start[name] = statements
        if not found:
            faults.append("renamed cell %s is not in the start DEF" % old)

    # HEADER AND SECTIONS
    # Everything but NETS and VIAS is compared as text: outline, rows, tracks, cells and their places,
    # pins, supply nets and rules, statement by statement in any order, since a renamed cell is written
    # elsewhere in its section. Comment lines, which name the writer, are left out.
    if start_outside != final_outside:
        faults.append("the lines outside the sections differ")
    for name in sorted(set(start) | set(final)):
        if name in ("NETS", "VIAS"):
            continue
        if sorted(start.get(name, [])) != sorted(final.get(name, [])):
            faults.append("section %s differs" % name)

    # VIAS
    start_vias = dict(start.get("VIAS", []))
    final_vias = dict(final.get("VIAS", []))
    for name, text in start_vias.items():
        if final_vias.get(name, "").split() != text.split():
            faults.append("via %s is changed or gone" % name)
    added_vias = len(set(final_vias) - set(start_vias))

    # NETS
    start_nets = dict(start["NETS"])
    final_nets = dict(final["NETS"])
    if len(start_nets) != len(start["NETS"]) or len(final_nets) != len(final["NETS"]):
        faults.append("a net is named twice")
    held_differ = [name for name in start_nets if name not in changed and final_nets.get(name) != start_nets[name]]
    for name in held_differ[:10]:
        faults.append("held net %s %s" % (name, "is gone" if name not in final_nets else "differs"))
    if len(held_differ) > 10:
        faults.append("%d more held nets differ" % (len(held_differ) - 10))
    for name in sorted(set(final_nets) - set(start_nets) - changed)[:10]:
        faults.append("net %s is new and not listed" % name)
    repinned = 0
    for name in sorted(changed):
        if name not in final_nets:
            faults.append("changed net %s is not in the final DEF" % name)
            continue
        if not wired(final_nets[name]) and len(pins(final_nets[name])) > 1:
            faults.append("changed net %s has no wiring" % name)
        if name in start_nets and pins(start_nets[name]) != pins(final_nets[name]):
            repinned += 1
        if patched is not None and pins(patched.get(name, "")) != pins(final_nets[name]):
            faults.append("changed net %s has other pins than in the patched DEF" % name)

    held = len([name for name in start_nets if name not in changed])
    print("start %s, final %s" % (args.start, args.final))
    print("held nets %d (identical %d), changed nets %d (%d with other pins than at the start), vias added %d"
          % (held, held - len(held_differ), len(changed), repinned, added_vias))
    print("sections compared as text: %s" % " ".join(sorted(name for name in start if name not in ("NETS", "VIAS"))))
    for fault in faults:
        print("  %s" % fault)
    if faults:
        print("FAIL: %d faults" % len(faults))
        return 1
    print("PASS: only the listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
