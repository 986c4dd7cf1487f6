import argparse
import os
import re
import sys
from decimal import Decimal

TABLES = ("AND", "OR", "XOR", "EQ", "LTU")

# GOALS
# Every level is held to pass_cycles x M / 4. The grade is held to the same figure in time as well.
CYCLE_GOAL = 160_000
TIME_GOALS_NS = {"sce_slice": None, "sce_slice_9600": 84_400}


# PENDING LIST
# Rows whose key has a colon are the sign-off tool's. Ours are pass_time.LEVEL.TABLE.

def read_pending(path, problems):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.replace("\t", " ").partition(" ")
            reason = reason.strip()
            if ":" in key or not key.startswith("pass_time."):
                continue
            where = f"{path}:{number}"
            parts = key.split(".")
            if len(parts) != 3 or parts[1] not in TIME_GOALS_NS or parts[2] not in TABLES:
                problems.append(f"{where}: {key} names no level and table of this check")
            elif not reason:
                problems.append(f"{where}: {key} gives no reason")
            elif key in rows:
                problems.append(f"{where}: {key} is listed twice")
            else:
                rows[key] = reason
    return rows


# RUN RESULTS
# The case must be the table's own two passes, and the log must show that both were taken whole,
# because the testbench reads whatever case lies below its working folder.
PASS_WORD = 0x040000F0
RUN_LINE = "workload: 2048 records, 258 beats, 2 claims"


def check_case(folder, table):
    path = os.path.join(folder, "tests", "cases", "workload", "passes.hex")
    try:
        words = [int(line, 16) for line in open(path).read().split()]
    except (OSError, ValueError):
        return f"no readable {path}"
    expected = PASS_WORD | TABLES.index(table)
    if words != [expected, expected, 0]:
        return f"{path} does not hold two {table} passes of 1,024 records and 16 phases"
    return None


def read_run(folder, table):
    """The figures of one table's run, or the reason that it gives none."""
    error = check_case(folder, table)
    if error:
        return None, error
    status_path = os.path.join(folder, "status")
    log_path = os.path.join(folder, "sim.log")
    if not os.path.exists(status_path):
        return None, f"no {status_path} (the run did not finish)"
    status = open(status_path).read().strip()
    if not os.path.exists(log_path):
        return None, f"no simulation log {log_path}"
    lines = open(log_path, errors="replace").read().splitlines()

    if status != "0":
        return None, f"simulation exit status {status or 'empty'} ({log_path})"
    if any("BENCH FAIL" in line for line in lines):
        return None, f"BENCH FAIL in {log_path}"
    if "BENCH PASS" not in (line.strip() for line in lines):
        return None, f"no BENCH PASS in {log_path}"
    if not any(line.startswith(RUN_LINE) for line in lines):
        return None, f"no line '{RUN_LINE}' in {log_path}"

    figures = {}
    for name in ("pass_cycles", "multipliers"):
        found = [line for line in lines if line.startswith(f"FIGURE {name}")]
        if len(found) != 1:
            return None, f"{len(found) or 'no'} lines of FIGURE {name} in {log_path}"
        match = re.fullmatch(rf"FIGURE {name} ([0-9]+)", found[0].strip())
        if not match or int(match.group(1)) == 0:
            return None, f"unparsed line '{found[0].strip()}' in {log_path}"
        figures[name] = int(match.group(1))

    wall_path = os.path.join(folder, "wall_ms")
    try:
        figures["wall_s"] = int(open(wall_path).read()) / 1000.0
    except (OSError, ValueError):
        return None, f"no wall time in {wall_path}"
    return figures, None


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TIME_GOALS_NS))
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--runs", required=True, help="folder holding a folder per table")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("tables", nargs="+", choices=TABLES)
    args = parser.parse_args()

    period = Decimal(args.period_ns)
    time_goal = TIME_GOALS_NS[args.level]
    problems = []
    pending = read_pending(args.pending, problems)

    header = ["table", "pass_cycles", "M", "x M / 4", f"<= {CYCLE_GOAL:,}"]
    if time_goal:
        header += ["ns", f"<= {time_goal:,} ns"]
    header += ["wall s", "verdict"]
    rows, notes = [], []
    failed = opened = met = 0
    for table in args.tables:
        key = f"pass_time.{args.level}.{table}"
        figures, error = read_run(os.path.join(args.runs, table), table)
        if error:
            rows.append([table] + ["-"] * (len(header) - 2) + ["FAIL"])
            problems.append(f"{table}: {error}")
            failed += 1
            continue

        scaled = Decimal(figures["pass_cycles"]) * figures["multipliers"] / 4
        misses = []
        row = [table, f"{figures['pass_cycles']:,}", str(figures["multipliers"]), f"{scaled:,.2f}"]
        row.append("met" if scaled <= CYCLE_GOAL else "missed")
        if scaled > CYCLE_GOAL:
            misses.append(f"{scaled:,.2f} cycles over {CYCLE_GOAL:,}")
        if time_goal:
            nanoseconds = scaled * period
            row += [f"{nanoseconds:,.1f}", "met" if nanoseconds <= time_goal else "missed"]
            if nanoseconds > time_goal:
                misses.append(f"{nanoseconds:,.1f} ns over {time_goal:,}")
        row.append(f"{figures['wall_s']:.1f}")

        if not misses and key in pending:
            row.append("FAIL")
            problems.append(f"{table}: meets its goals but {key} is listed in {args.pending}, so remove the row")
            failed += 1
        elif not misses:
            row.append("PASS")
            met += 1
        elif key in pending:
            row.append("OPEN")
            notes.append(f"OPEN {table}: " + ", ".join(misses) + f", listed as {key}: {pending[key]}")
            opened += 1
        else:
            row.append("FAIL")
            problems.append(f"{table}: " + ", ".join(misses))
            failed += 1
        rows.append(row)

    # A listed table that was not run is left alone, because a run may name only some tables.
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    print(f"pass time of {args.level}, clk {period} ns, two passes of 1,024 records and 16 phases")
    for line in [header] + rows:
        cells = [cell.ljust(width) if column in (0, len(line) - 1) else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())
    for note in notes:
        print(note)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"pass time {args.level}: {met} met, {opened} open, {failed} failed")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
