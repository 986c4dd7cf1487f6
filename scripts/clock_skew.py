#!/usr/bin/env python3
"""Clock skew by branch and over timed register pairs, against the register tree's budget."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict

CORNERS = ("SS", "FF")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC")


class TableError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or any(c not in reader.fieldnames for c in columns):
                raise TableError(f"{path}: expected columns {', '.join(columns)}")
            rows = list(reader)
    except OSError as error:
        raise TableError(str(error))
    if not rows:
        raise TableError(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if any(row.get(c) in (None, "") for c in columns):
            raise TableError(f"{path}:{number}: missing field")
    return rows


def number(path, row, column):
    try:
        return float(row[column])
    except ValueError:
        raise TableError(f"{path}: '{row[column]}' in column {column} is not a number")


def unescape(name):
    return name.replace("\\", "")


def load(prefix):
    registers_path = prefix + ".registers.tsv"
    tree_path = prefix + ".tree.tsv"
    graph_path = prefix + ".graph.tsv"
    arrival_columns = [f"{c}_{e}" for c in CORNERS for e in ("early", "late")]
    registers = {}
    for row in read_table(registers_path, ["register", "kind", "branch", "leaf", "clock"] + arrival_columns):
        entry = dict(row)
        for column in arrival_columns:
            entry[column] = number(registers_path, row, column)
        for corner in CORNERS:
            entry[corner] = (entry[f"{corner}_early"] + entry[f"{corner}_late"]) / 2
        registers[row["register"]] = entry
    tree = {}
    for row in read_table(tree_path, ["cell", "master", "clock", "parent"] + arrival_columns):
        entry = dict(row)
        for column in arrival_columns:
            entry[column] = number(tree_path, row, column)
        tree[row["cell"]] = entry
    drivers = defaultdict(list)
    masters = {}
    scan_inputs = {}
    for row in read_table(graph_path, ["cell", "master", "pin", "driver"]):
        drivers[row["cell"]].append(row["driver"])
        masters[row["cell"]] = row["master"]
        if row["pin"] == "SI":
            scan_inputs[row["cell"]] = row["driver"]
    power_path = prefix + ".power.txt"
    try:
        power_text = open(power_path).read()
    except OSError as error:
        raise TableError(str(error))
    power = None
    for line in power_text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "Clock":
            try:
                power = float(fields[4])
            except ValueError:
                raise TableError(f"{power_path}: unparsed clock power line '{line}'")
    if power is None:
        raise TableError(f"{power_path}: no clock power line")
    for name, entry in registers.items():
        if entry["leaf"] not in tree:
            raise TableError(f"{name}: its clock driver {entry['leaf']} is not in the tree table")
    return registers, tree, drivers, masters, scan_inputs, power


def scan_hops(registers, drivers, masters, scan_inputs):
    """Shift hops by the branches that they join, and the delay and hold cells between QN and SI."""
    hops = {"same": 0, "between": 0, "port": 0}
    cells = {"same": 0, "between": 0}
    for name, driver in scan_inputs.items():
        if registers.get(name, {}).get("kind") != "flop":
            continue
        between = 0
        while driver in masters and driver not in registers and masters[driver].startswith(("BUF", "INV", "HB")) \
                and len(drivers[driver]) == 1:
            if masters[driver].startswith("HB") or driver.startswith("hold"):
                between += 1
            driver = drivers[driver][0]
        if driver not in registers:
            hops["port"] += 1
            continue
        kind = "same" if registers[driver]["branch"] == registers[name]["branch"] else "between"
        hops[kind] += 1
        cells[kind] += between
    return hops, cells


def launch_sets(registers, drivers, masters, leaf_index):
    """For each cell, the bit set of clock leaves whose flops launch into it through logic."""
    flops = {n for n, r in registers.items() if r["kind"] == "flop"}
    stops = set(registers) | {c for c, m in masters.items() if m.startswith("ICG")}
    memo = {}

    def launched(cell):
        if cell in memo:
            return memo[cell]
        stack = [(cell, False)]
        while stack:
            node, expanded = stack.pop()
            if node in memo:
                continue
            if node in flops:
                memo[node] = 1 << leaf_index[registers[node]["leaf"]]
                continue
            if node in stops or node not in drivers:
                memo[node] = 0
                continue
            if expanded:
                bits = 0
                for driver in drivers[node]:
                    bits |= memo.get(driver, 0)
                memo[node] = bits
                continue
            stack.append((node, True))
            for driver in drivers[node]:
                if driver not in memo:
                    stack.append((driver, False))
        return memo[cell]

    captured = {}
    for name in flops:
        bits = 0
        for driver in drivers.get(name, []):
            bits |= launched(driver)
        captured[name] = bits
    return captured


def ancestors(tree, cell):
    chain = []
    while cell in tree:
        chain.append(cell)
        cell = tree[cell]["parent"]
    return chain


def analyse(registers, tree, drivers, masters):
    flops = {n: r for n, r in registers.items() if r["kind"] == "flop"}
    leaves = sorted({r["leaf"] for r in flops.values()})
    leaf_index = {leaf: i for i, leaf in enumerate(leaves)}
    members = defaultdict(list)
    for name, entry in flops.items():
        members[entry["leaf"]].append(name)
    captured = launch_sets(registers, drivers, masters, leaf_index)
    paths = {leaf: ancestors(tree, leaf) for leaf in leaves}
    depth = {leaf: {cell: i for i, cell in enumerate(chain)} for leaf, chain in paths.items()}

    def common(leaf_a, leaf_b):
        for cell in paths[leaf_a]:
            if cell in depth[leaf_b]:
                return cell
        return None

    result = {}
    for corner in CORNERS:
        extremes = {}
        for leaf, names in members.items():
            early_first = min(names, key=lambda n: flops[n][corner])
            late_first = max(names, key=lambda n: flops[n][corner])
            latest_late = max(names, key=lambda n: flops[n][f"{corner}_late"])
            earliest_early = min(names, key=lambda n: flops[n][f"{corner}_early"])
            extremes[leaf] = (early_first, late_first, latest_late, earliest_early)
        worst_later = (float("-inf"), None, None)
        worst_earlier = (float("-inf"), None, None)
        worst_setup = (float("-inf"), None, None, 0.0)
        worst_hold = (float("-inf"), None, None, 0.0)
        pairs = 0
        crpr_cache = {}
        for name, bits in captured.items():
            capture = flops[name]
            leaf_bit = 0
            while bits:
                if bits & 1:
                    leaf = leaves[leaf_bit]
                    early_first, late_first, latest_late, earliest_early = extremes[leaf]
                    if flops[early_first]["clock"] != capture["clock"]:
                        bits >>= 1
                        leaf_bit += 1
                        continue
                    pairs += 1
                    later = capture[corner] - flops[early_first][corner]
                    if later > worst_later[0]:
                        worst_later = (later, early_first, name)
                    earlier = flops[late_first][corner] - capture[corner]
                    if earlier > worst_earlier[0]:
                        worst_earlier = (earlier, late_first, name)
                    key = (leaf, capture["leaf"])
                    if key not in crpr_cache:
                        shared = common(leaf, capture["leaf"])
                        crpr_cache[key] = 0.0 if shared is None else \
                            tree[shared][f"{corner}_late"] - tree[shared][f"{corner}_early"]
                    credit = crpr_cache[key]
                    setup = flops[latest_late][f"{corner}_late"] - capture[f"{corner}_early"] - credit
                    if setup > worst_setup[0]:
                        worst_setup = (setup, latest_late, name, credit)
                    hold = capture[f"{corner}_late"] - flops[earliest_early][f"{corner}_early"] - credit
                    if hold > worst_hold[0]:
                        worst_hold = (hold, earliest_early, name, credit)
                bits >>= 1
                leaf_bit += 1
        branches = defaultdict(list)
        for name, entry in flops.items():
            branches[(entry["clock"], entry["branch"])].append(entry[corner])
        spread = {}
        for clock in sorted({e["clock"] for e in flops.values()}):
            values = [e[corner] for e in flops.values() if e["clock"] == clock]
            spread[clock] = (min(values), max(values), statistics.mean(values))
        result[corner] = {
            "branches": branches, "spread": spread, "pairs": pairs,
            "later": worst_later, "earlier": worst_earlier, "setup": worst_setup, "hold": worst_hold,
        }
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix", help="table prefix written by flow/clock_skew.tcl")
    parser.add_argument("--name", default="", help="layout name for the report's title")
    parser.add_argument("--branch", nargs=2, type=float, metavar=("SS", "FF"), required=True,
                        help="budget for a gated branch's mean arrival against its clock's free tree, ps")
    parser.add_argument("--local", nargs=2, type=float, metavar=("SS", "FF"), required=True,
                        help="budget for the arrival difference of a timed register pair, ps")
    parser.add_argument("--tree", nargs=2, type=float, metavar=("SS", "FF"), required=True,
                        help="budget for the spread of one clock's register arrivals, ps")
    args = parser.parse_args()
    try:
        registers, tree, drivers, masters, scan_inputs, power = load(args.prefix)
        result = analyse(registers, tree, drivers, masters)
        hops, hop_cells = scan_hops(registers, drivers, masters, scan_inputs)
    except TableError as error:
        print(f"clock skew: {error}", file=sys.stderr)
        return 2

    budgets = {"branch": dict(zip(CORNERS, args.branch)), "local": dict(zip(CORNERS, args.local)),
               "tree": dict(zip(CORNERS, args.tree))}
    failures = []
    print(f"Clock skew {args.name}".rstrip())
    print("Arrivals are the mean of the early and late arrival at each register's clock pin, in ps.")
    for corner in CORNERS:
        data = result[corner]
        print(f"\n{corner}")
        print(f"{'clock':6} {'branch':48} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} {'to_free':>8}")
        free_mean = {}
        for (clock, branch), values in data["branches"].items():
            if branch == clock:
                free_mean[clock] = statistics.mean(values)
        for (clock, branch), values in sorted(data["branches"].items(), key=lambda kv: statistics.mean(kv[1])):
            mean = statistics.mean(values)
            if clock not in free_mean:
                failures.append(f"{corner}: clock {clock} has no free tree")
                continue
            offset = mean - free_mean[clock]
            label = "free tree" if branch == clock else unescape(branch)
            flag = ""
            if branch != clock and abs(offset) > budgets["branch"][corner]:
                flag = " over"
                failures.append(f"{corner}: branch {label} is {offset:+.1f} ps from the free tree")
            print(f"{clock:6} {label:48} {len(values):5d} {mean:7.1f} {min(values):7.1f} {max(values):7.1f} {offset:+8.1f}{flag}")
        for clock, (low, high, mean) in data["spread"].items():
            flag = ""
            if clock == "clk" and high - low > budgets["tree"][corner]:
                flag = " over"
                failures.append(f"{corner}: clk register arrivals spread over {high - low:.1f} ps")
            print(f"tree   {clock}: registers from {low:.1f} to {high:.1f} ps, spread {high - low:.1f}{flag}")
        print(f"timed pairs: {data['pairs']} (launch clock leaf, capture register)")
        for key, text in (("later", "capture later than launch"), ("earlier", "capture earlier than launch")):
            value, launch, capture = data[key]
            flag = ""
            if value > budgets["local"][corner]:
                flag = " over"
                failures.append(f"{corner}: local skew {value:.1f} ps ({text})")
            print(f"local skew, {text}: {value:.1f} ps{flag}, {unescape(launch)} to {unescape(capture)}")
        value, launch, capture, credit = data["setup"]
        variation = value - (registers[launch][corner] - registers[capture][corner])
        print(f"with derates, setup sense (launch late, capture early, less the common path): {value:.1f} ps, "
              f"common path {credit:.1f}, on-chip variation {variation:.1f}, {unescape(launch)} to {unescape(capture)}")
        value, launch, capture, credit = data["hold"]
        print(f"with derates, hold sense (capture late, launch early, less the common path): {value:.1f} ps, "
              f"common path {credit:.1f}, {unescape(launch)} to {unescape(capture)}")
    cells = defaultdict(int)
    for entry in tree.values():
        cells["gate" if entry["master"].startswith("ICG") else "buffer"] += 1
    flop_arrivals = [r["SS"] for r in registers.values() if r["kind"] == "flop" and r["clock"] == "clk"]
    print(f"\ntree: {cells['buffer']} buffers and {cells['gate']} clock gates; clk insertion at SS "
          f"{statistics.mean(flop_arrivals):.1f} ps mean; clock power at SS {1000 * power:.2f} mW "
          f"(inputs toggling once in ten clocks)")
    print(f"\nscan hops: {hops['same']} within a branch, {hops['between']} between branches, "
          f"{hops['port']} from a port or other cell; hold and delay cells between QN and SI: "
          f"{hop_cells['same']} on hops within a branch, {hop_cells['between']} on hops between branches")
    print(f"\nbudgets: branch {args.branch[0]:g}/{args.branch[1]:g}, local {args.local[0]:g}/{args.local[1]:g}, "
          f"tree {args.tree[0]:g}/{args.tree[1]:g} ps at SS/FF")
    if failures:
        print("CLOCK SKEW OVER BUDGET")
        for failure in failures:
            print("  " + failure)
        return 1
    print("CLOCK SKEW WITHIN BUDGET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
