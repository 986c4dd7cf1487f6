import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb
import numpy as np

WINDOW_UM = 10.0
# Sign-off cuts each window out with every shape that touches it grown by this much (signoff help decks:
# drc on ASAP7 runs the deck on such cuts).
CUT_MARGIN_UM = 0.6
ALL_COVERED, ERROR, UNCOVERED = 0, 1, 2


class WindowError(Exception):
    pass


# WINDOW GRID
# The die's box is cut into columns and lines of equal size, as many as 10 um windows need.
class Grid:
    def __init__(self, box):
        self.box = box
        self.columns = math.ceil(box.width() / WINDOW_UM)
        self.lines = math.ceil(box.height() / WINDOW_UM)
        self.xs = np.linspace(box.left, box.right, self.columns + 1)
        self.ys = np.linspace(box.bottom, box.top, self.lines + 1)

    def total(self):
        return self.columns * self.lines

    def span(self, low, high, edges, margin):
        first = int(np.searchsorted(edges, low - margin, side="left")) - 1
        last = int(np.searchsorted(edges, high + margin, side="right")) - 1
        return range(max(first, 0), min(last, len(edges) - 2) + 1)

    def touched(self, x0, y0, x1, y1, margin=0.0):
        return [(i, j) for i in self.span(x0, x1, self.xs, margin) for j in self.span(y0, y1, self.ys, margin)]

    def window(self, square):
        i, j = square
        return "(%.2f %.2f %.2f %.2f)" % (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])


def die_box(gds):
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError("%s has %d top cells" % (gds, len(tops)))
    return tops[0].dbbox()


# CHANGED NETS' WIRING
def wiring_groups(words):
    """The word lists of a net statement's wiring, each from ROUTED (or FIXED, COVER) to the next '+'."""
    groups = []
    depth = 0
    current = None
    for word in words[2:]:
        if word in ("(", ")"):
            depth += 1 if word == "(" else -1
        if word in ("+", ";") and depth == 0:
            current = None
            continue
        if current is None and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and depth == 0:
            current = []
            groups.append(current)
        elif current is not None:
            current.append(word)
    return groups


def wiring_boxes(def_path, nets):
    """Boxes in um over the segments, via points and patches of each listed net's wiring."""
    text = open(def_path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise WindowError("%s has no UNITS or NETS section" % def_path)
    scale = 1.0 / int(units.group(1))
    boxes = {}
    for statement in re.split(r"\s;\s*\n", section.group(1)):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in nets:
            continue
        found = []
        for group in wiring_groups(words + [";"]):
            last = None
            index = 0
            while index < len(group):
                word = group[index]
                if word == "(":
                    values = group[index + 1:group.index(")", index)]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    start = last or (x, y)
                    found.append((min(x, start[0]), min(y, start[1]), max(x, start[0]), max(y, start[1])))
                    last = (x, y)
                    index += len(values) + 2
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in group[index + 2:index + 6])
                    found.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    index += 7
                elif word == "VIRTUAL":
                    last = (int(group[index + 2]), int(group[index + 3]))
                    index += 5
                elif word == "NEW":
                    last = None
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                else:
                    index += 1
        boxes[words[1].replace("\\", "")] = [tuple(value * scale for value in box) for box in found]
    return boxes


def changed_windows(grid, boxes, margin):
    windows = {}
    for name, found in boxes.items():
        for box in found:
            for square in grid.touched(*box, margin):
                windows.setdefault(square, set()).add(name)
    return windows


# CHECKED WINDOWS
# Sign-off names no window in its report or logs. Each window it checked is left in its folder as
# drc/windowN.gds, a cut of every shape that touches the window grown by the cut margin. The window of a
# cut is the grid square whose grown box the most of its shapes touch; shapes of the one tap added for
# the latch-up rule can lie outside. A cut whose best square is not alone is not counted.
def cut_window(grid, path):
    layout = kdb.Layout()
    layout.read(str(path))
    counts = np.zeros((grid.columns, grid.lines), dtype=int)
    shapes = 0
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                for square in grid.touched(box.left, box.bottom, box.right, box.top, CUT_MARGIN_UM):
                    counts[square] += 1
                shapes += 1
    if shapes == 0:
        return None, 0
    order = np.argsort(counts, axis=None)[::-1]
    best, second = counts.flat[order[0]], counts.flat[order[1]]
    if best == second:
        return "tie", shapes
    return tuple(int(value) for value in np.unravel_index(order[0], counts.shape)), shapes


def checked_windows(grid, folder, cache):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise WindowError("%s: %s" % (report_path, error))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise WindowError("%s has no drc check" % report_path)
    deck = [item for item in drc.get("items", []) if item["name"] == "deck"]
    if not deck or deck[0]["status"] != "pass":
        raise WindowError("the deck did not run in %s: %s" % (folder, drc.get("items", [])[:1]))
    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    ran = len(cuts)
    total = grid.total()
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            ran, total = int(match.group(1)), int(match.group(2))
    if total != grid.total():
        raise WindowError("sign-off counts %d windows in the die and the grid %d" % (total, grid.total()))
    if ran != len(cuts):
        raise WindowError("sign-off ran %d windows and left %d cuts in %s/drc" % (ran, len(cuts), folder))
    # Placing the cuts takes a second or two each, so a run's result is kept until its report changes.
    stamp = "%s %d %d" % (report_path.resolve(), report_path.stat().st_mtime_ns, grid.total())
    if cache.get(str(folder), {}).get("stamp") == stamp:
        squares = {tuple(square) for square in cache[str(folder)]["squares"]}
        unresolved = cache[str(folder)]["unresolved"]
    else:
        placed = {}
        unresolved = []
        for path in cuts:
            square, shapes = cut_window(grid, path)
            if isinstance(square, tuple):
                placed.setdefault(square, []).append(path.name)
            elif square == "tie":
                unresolved.append(path.name)
        # Two cuts that fall on one window are alike, as cuts of windows with few shapes of their own (such
        # as those of the notch) can be: neither is placed, and the window counts as unchecked by this run.
        squares = set()
        for square, names in placed.items():
            if len(names) == 1:
                squares.add(square)
            else:
                unresolved.extend(names)
        cache[str(folder)] = {"stamp": stamp, "squares": sorted(squares), "unresolved": unresolved}
    violations = report.get("figures", {}).get("drc_violations", drc.get("figures", {}).get("drc_violations"))
    result = "%s, %s violations" % (drc["status"], "?" if violations is None else violations)
    return squares, unresolved, result, len(cuts)


def main():
    parser = argparse.ArgumentParser(description="Which windows that changed nets cross have sign-off's drc runs checked.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS, whose box sets the window grid")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--run", action="append", default=[], metavar="SEED=FOLDER", help="a drc run's --seed and --out")
    parser.add_argument("--margin", type=float, default=0.1, help="um around each wire, via and patch")
    parser.add_argument("--table", help="table of seeds to write")
    parser.add_argument("--cache", help="file that keeps the windows placed for each run")
    args = parser.parse_args()

    try:
        nets = {line.split("#", 1)[0].strip().replace("\\", "") for line in open(args.nets)} - {""}
        grid = Grid(die_box(args.gds))
        boxes = wiring_boxes(args.def_file, nets)
        missing = sorted(nets - set(name for name, found in boxes.items() if found))
        # A net left with its driver alone, such as a tie whose load moved to its partner, has no wire.
        text = open(args.def_file).read()
        nets_section = text[text.index("\nNETS"):text.index("END NETS")]
        for name in list(missing):
            statement = re.search(r"-\s+%s\s[^;]*;" % re.escape(name), nets_section)
            if statement and statement.group(0).split("+")[0].count("(") <= 1:
                missing.remove(name)
        if missing:
            raise WindowError("%d changed nets have no wiring in %s: %s" % (len(missing), args.def_file, " ".join(missing[:5])))
        wanted = changed_windows(grid, boxes, args.margin)

        print("grid %d x %d windows of %.3f x %.3f um over %s" % (grid.columns, grid.lines, grid.xs[1] - grid.xs[0],
                                                                   grid.ys[1] - grid.ys[0], grid.box))
        print("windows that the changed nets cross: %d" % len(wanted))
        for square in sorted(wanted):
            print("  %-9s %s  %s" % ("%d,%d" % square, grid.window(square), " ".join(sorted(wanted[square]))))

        cache = json.loads(Path(args.cache).read_text()) if args.cache and Path(args.cache).exists() else {}
        covered = set()
        rows = [("seed", "windows_checked", "changed_windows_newly_covered", "result")]
        for entry in args.run:
            seed, _, folder = entry.partition("=")
            squares, unresolved, result, count = checked_windows(grid, Path(folder), cache)
            new = sorted((set(wanted) & squares) - covered)
            covered |= squares & set(wanted)
            note = " (%d cuts not placed: %s)" % (len(unresolved), " ".join(unresolved[:3])) if unresolved else ""
            print("seed %s: %d windows checked%s, %d changed-net windows newly covered (%s), drc %s"
                  % (seed, count, note, len(new), " ".join("%d,%d" % square for square in new), result))
            rows.append((seed, str(count), " ".join("%d,%d" % square for square in new) or "-", result))
        if args.cache:
            Path(args.cache).write_text(json.dumps(cache))
    except (OSError, RuntimeError, ValueError, IndexError, TypeError, WindowError) as error:
        print("ERROR: %s" % error)
        return ERROR

    left = sorted(set(wanted) - covered)
    if args.table:
        Path(args.table).write_text("".join("\t".join(row) + "\n" for row in rows))
    if not args.run:
        print("no drc run given")
    if left:
        print("UNCHECKED: %d of %d changed-net windows: %s" % (len(left), len(wanted), " ".join("%d,%d" % square for square in left)))
        return UNCOVERED
    print("COVERED: every changed-net window was checked by the runs given")
    return ALL_COVERED


if __name__ == "__main__":
    sys.exit(main())
