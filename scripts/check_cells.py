#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 10.0

# Fill, decap and tap cells (SPACER, WELLTAP) and macros (BLOCK) carry no logic and are left out. Spare
# cells, named spare_<island>_<cell>, are counted on a line of their own, apart from the function's.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SPARE = re.compile(r"^spare_\w+$")


def read_lef(path, masters):
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "area": 0.0}
        elif name and words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None


def def_instances(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                yield words[1], words[2]


def verilog_instances(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in open(path):
        found = instance.match(line)
        if found and found.group(1) not in keywords:
            yield found.group(2).lstrip("\\"), found.group(1)


def is_hold_cell(name, master, prefixes, master_patterns):
    leaf = name.replace("\\", "").rsplit("/", 1)[-1]
    return (any(leaf.startswith(prefix) for prefix in prefixes)
            or any(fnmatch.fnmatchcase(master, pattern) for pattern in master_patterns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF, or a Verilog netlist (.v)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-prefix", action="append", default=[],
                        help="instance name prefix of hold cells (default hold)")
    parser.add_argument("--hold-master", action="append", default=[],
                        help="master pattern of hold cells, e.g. 'HB*'")
    args = parser.parse_args()
    prefixes = args.hold_prefix or ["hold"]

    masters = {}
    for path in args.lef:
        read_lef(path, masters)

    # COUNT
    reader = verilog_instances if args.layout.endswith(".v") else def_instances
    counted = 0
    slvt = 0
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    spare_count = 0
    spare_area = 0.0
    unknown = set()
    for name, master in reader(args.layout):
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"] not in COUNTED_CLASSES:
            continue
        area = masters[master]["area"]
        if SPARE.match(name.replace("\\", "")):
            spare_count += 1
            spare_area += area
            continue
        counted += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt += 1
        if is_hold_cell(name, master, prefixes, args.hold_master):
            hold_count += 1
            hold_area += area
    if unknown:
        sys.exit("FAIL  no LEF view of %s" % " ".join(sorted(unknown)[:5]))
    if counted == 0:
        sys.exit("FAIL  no standard cells in %s" % args.layout)

    # VERDICTS
    failures = 0
    slvt_pct = 100.0 * slvt / counted
    hold_pct = 100.0 * hold_area / cell_area
    for check, ok, text in [
        ("slvt", slvt_pct <= SLVT_LIMIT_PCT,
         "%d of %d standard cells (%.1f%%) are SLVT, at most %.0f%%" % (slvt, counted, slvt_pct, SLVT_LIMIT_PCT)),
        ("hold-area", hold_pct < HOLD_LIMIT_PCT,
         "%d hold cells, %.1f of %.1f um2 (%.2f%%) of cell area, under %.0f%%"
         % (hold_count, hold_area, cell_area, hold_pct, HOLD_LIMIT_PCT)),
    ]:
        print("%-5s %-10s %s" % ("PASS" if ok else "FAIL", check, text))
        failures += not ok
    print("      hold cells are named %s%s" % (" or ".join(p + "*" for p in prefixes),
          "".join(" or are " + pattern for pattern in args.hold_master)))
    print("      spare cells, left out above: %d, %.1f um2 (%.2f%% of the function's cells, %.2f%% of their area)"
          % (spare_count, spare_area, 100.0 * spare_count / counted, 100.0 * spare_area / cell_area))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
