#!/usr/bin/env python3
"""Summarize hold at the SRAM inputs from the tables that flow/sram_hold.tcl writes.

For each table (PREFIX_pins.tsv and PREFIX_cells.tsv) it prints, by row and by macro: the hold cells
that end on the macro, the inputs whose worst path holds any, the worst slack, and the slack that the
worst paths would have without their hold cells (raw), with the clock lead of the launching registers
over the macro (early at the register, late at the macro, as the hold check takes them). Then the five
worst paths of each row: launch register, distance, clock arrivals at both
ends, the hold requirement and the slack.
"""
import argparse
import statistics
import sys

ROWS = (("north", "u_cycle_store."), ("south", "u_suffix_store."))


def read_table(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            sys.exit("%s: unexpected header %s" % (path, header))
        rows = []
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(columns):
                sys.exit("%s:%d: unparsed line" % (path, number))
            rows.append(dict(zip(columns, words)))
    if not rows:
        sys.exit("%s: empty" % path)
    return rows


PIN_COLUMNS = ["pin", "slack_ps", "hold_cells", "hold_cell_delay_ps", "start", "start_clock_ps", "macro_clock_ps",
               "arrival_ps", "requirement_ps", "distance_um"]


def summarize(label, prefix):
    pins = read_table(prefix + "_pins.tsv", PIN_COLUMNS)
    cells = {row["macro"]: int(row["hold_cells"]) for row in read_table(prefix + "_cells.tsv", ["macro", "hold_cells"])}
    for pin in pins:
        if not pin["start_clock_ps"]:
            sys.exit("%s: %s starts at %s, which has no clock" % (prefix, pin["pin"], pin["start"]))
        for key in ("slack_ps", "hold_cell_delay_ps", "start_clock_ps", "macro_clock_ps", "requirement_ps", "distance_um"):
            pin[key] = float(pin[key])
        pin["hold_cells"] = int(pin["hold_cells"])
        pin["macro"] = pin["pin"].rsplit("/", 1)[0]
        pin["raw"] = pin["slack_ps"] - pin["hold_cell_delay_ps"]
        pin["lead"] = pin["start_clock_ps"] - pin["macro_clock_ps"]
    print("== %s" % label)
    print("%-38s %6s %5s %9s %8s %8s %8s %8s" % ("macro", "cells", "pins", "pins_held", "worst", "raw_min", "raw_med", "lead"))
    for row, start in ROWS:
        members = [pin for pin in pins if pin["pin"].startswith(start)]
        macros = sorted({pin["macro"] for pin in members})
        for macro in macros + [row]:
            group = [pin for pin in members if pin["macro"] == macro or macro == row]
            count = cells.get(macro, 0) if macro != row else sum(cells.get(name, 0) for name in macros)
            raws = [pin["raw"] for pin in group]
            print("%-38s %6d %5d %9d %8.1f %8.1f %8.1f %8.1f" % (
                macro if macro != row else "%s row total" % row, count, len(group),
                sum(1 for pin in group if pin["hold_cells"]), min(pin["slack_ps"] for pin in group), min(raws),
                statistics.median(raws), statistics.mean(pin["lead"] for pin in group)))
    print("total hold cells on SRAM inputs: %d" % sum(cells.values()))
    for row, start in ROWS:
        members = sorted((pin for pin in pins if pin["pin"].startswith(start)), key=lambda pin: pin["slack_ps"])
        print("-- %s row, five worst paths at FF" % row)
        print("%-42s %-42s %6s %7s %7s %6s %7s %6s" % ("pin", "launch register", "dist", "launch", "macro", "need", "slack", "cells"))
        for pin in members[:5]:
            print("%-42s %-42s %6.1f %7.1f %7.1f %6.1f %7.2f %6d" % (
                pin["pin"], pin["start"].rsplit("/", 1)[0], pin["distance_um"], pin["start_clock_ps"],
                pin["macro_clock_ps"], pin["requirement_ps"], pin["slack_ps"], pin["hold_cells"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", metavar="LABEL=PREFIX")
    args = parser.parse_args()
    for spec in args.tables:
        label, prefix = spec.split("=", 1)
        summarize(label, prefix)


if __name__ == "__main__":
    main()
