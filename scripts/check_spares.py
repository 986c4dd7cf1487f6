#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

# CONTENTS
# Masters by function and drive, Vt aside. Every island has the first set, and a notch island has the
# second. Flops are counted by the clock port behind their CLK pin, because the tree builder may give
# them another size or Vt.
ISLAND = Counter({"TIELOx1": 1, "TIEHIx1": 1, "NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1, "OR2x2": 1, "INVx1": 1,
                  "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "BUFx4": 1, "HB1xp67": 1, "HB3xp67": 1})
NOTCH = ISLAND + Counter({"NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1, "OR2x2": 1, "INVx1": 1, "AOI22x1": 1,
                          "OAI22x1": 1, "XOR2x1": 1, "BUFx4": 1, "NAND3x1": 1, "NOR3x1": 1})
FLOPS = {"i": Counter({"clk": 2}), "n": Counter({"clk": 2, "pclk": 2})}

SPARE = re.compile(r"^spare_(i\d+|n\d+|rev\d+)_\w+$")
REVISION = re.compile(r"^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$")
FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(HI|LO)")
DELAY = re.compile(r"^HB\dxp67_")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
WEAK = re.compile(r"xp\d+_")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Standard cells that carry logic. Taps, fill and decap cells (WELLTAP, SPACER) and macros are left out.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


class CheckError(Exception):
    pass


# LEF
def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "width": 0.0, "height": 0.0, "outputs": set()}
        elif name is None:
            continue
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            masters[name]["outputs"].add(pin)
        elif words == ["END", name]:
            name = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            masters[name]["width"] = float(words[1])
            masters[name]["height"] = float(words[3])


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.die = []
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}


def read_def(path, masters):
    layout = Layout()
    section = None
    pending = []
    net = None
    collecting = False
    finished = set()
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout.die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            finished.add(section)
            section = None
            continue
        words = line.split()
        if section == "components":
            pending += words
            if not pending or pending[-1] != ";":
                continue
            found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$", " ".join(pending))
            if not found and pending[:1] == ["-"] and "UNPLACED" not in pending:
                raise CheckError("unparsed component %s" % " ".join(pending[:6]))
            if found:
                name, master, status, x, y, orient = found.groups()
                if master not in masters:
                    raise CheckError("no LEF view of %s" % master)
                layout.cells[name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
            pending = []
        elif section == "nets":
            index = 0
            if words and words[0] == "-":
                net = words[1]
                index = 2
                collecting = True
            elif not words or words[0] != "(":
                collecting = False
            while collecting and index < len(words):
                if words[index] != "(":
                    collecting = False
                    break
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise CheckError("unparsed connection on net %s" % net)
                owner, pin = words[index + 1], words[index + 2]
                if owner == "PIN":
                    layout.ports[pin] = net
                    layout.loads[net].append((None, pin))
                elif owner in layout.cells:
                    layout.pins[owner][pin] = net
                    if pin in masters[layout.cells[owner]["master"]]["outputs"]:
                        layout.driver[net] = (owner, pin)
                    else:
                        layout.loads[net].append((owner, pin))
                index += 4
    for needed in ("components", "nets"):
        if needed not in finished:
            raise CheckError("%s has no complete %s section" % (path, needed.upper()))
    if not layout.units or len(layout.die) < 4:
        raise CheckError("%s has no units or die area" % path)
    return layout


# The port behind a pin, through buffers and inverters (a clock tree or the scan enable tree).
def port_behind(layout, net):
    for _ in range(64):
        ports = [pin for owner, pin in layout.loads.get(net, []) if owner is None and layout.ports.get(pin) == net]
        if ports and net not in layout.driver:
            return ports[0]
        owner, _pin = layout.driver.get(net, (None, None))
        if owner is None or not BUFFER.match(layout.cells[owner]["master"]):
            return None
        net = layout.pins[owner].get("A")
    return None


def base(master):
    return VT.sub("", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="bound from a standard cell to an island, um")
    parser.add_argument("--min-islands", type=int, default=50)
    parser.add_argument("--max-share", type=float, default=2.0, help="bound on the spares' share of cells and area, %%")
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("--islands", help="island list of the placement stage, whose islands must all be present")
    parser.add_argument("--picture", help="also draw the islands, their reach and the cells into this PNG")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    try:
        layout = read_def(args.layout, masters)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        sys.exit("FAIL  %s" % error)
    unit = float(layout.units)
    results = []

    def verdict(name, ok, text):
        results.append(ok)
        print("%-5s %-12s %s" % ("PASS" if ok else "FAIL", name, text))

    def box(name):
        cell = layout.cells[name]
        view = masters[cell["master"]]
        return (cell["x"] / unit, cell["y"] / unit, cell["x"] / unit + view["width"], cell["y"] / unit + view["height"])

    # ISLANDS
    islands = defaultdict(list)
    partners = []
    for name in layout.cells:
        found = SPARE.match(name.replace("\\", ""))
        if found and found.group(1).startswith("rev"):
            partners.append(name)
        elif found:
            islands[found.group(1)].append(name)
    regular = sorted(label for label in islands if label.startswith("i"))
    notch = sorted(label for label in islands if label.startswith("n"))

    wrong = []
    loose = []
    weak = []
    moved = []
    used = []
    for label, names in sorted(islands.items()):
        expected = NOTCH if label.startswith("n") else ISLAND
        logic = Counter(base(layout.cells[name]["master"]) for name in names if not FLOP.match(layout.cells[name]["master"]))
        clocks = Counter(port_behind(layout, layout.pins[name].get("CLK")) for name in names
                         if FLOP.match(layout.cells[name]["master"]))
        vts = {VT.search(layout.cells[name]["master"]).group(1) for name in names
               if VT.search(layout.cells[name]["master"]) and not FLOP.match(layout.cells[name]["master"])}
        if logic != expected or clocks != FLOPS[label[0]] or len(vts) != 1:
            missing = (expected - logic) + (FLOPS[label[0]] - clocks)
            extra = (logic - expected) + (clocks - FLOPS[label[0]])
            wrong.append("%s lacks %s, has extra %s" % (label, dict(missing) or "none", dict(extra) or "none"))
        ties = {layout.pins[name].get(pin) for name in names for pin in ("L", "H") if TIE.match(layout.cells[name]["master"])}
        ties.discard(None)
        for name in names:
            cell = layout.cells[name]
            master = cell["master"]
            if cell["status"] != "FIXED":
                moved.append(name)
            if WEAK.search(master) and not DELAY.match(master):
                weak.append(name)
            if FLOP.match(master):
                tied = layout.pins[name].get("D") in ties and port_behind(layout, layout.pins[name].get("SE")) == "scan_en"
            elif TIE.match(master):
                tied = True
            else:
                inputs = [pin for pin in layout.pins[name] if pin not in masters[master]["outputs"]]
                tied = all(layout.pins[name][pin] in ties for pin in inputs) and len(inputs) > 0
                for pin in masters[master]["outputs"]:
                    if layout.loads.get(layout.pins[name].get(pin)):
                        used.append(name)
            if not tied:
                loose.append(name)
        for net in ties:
            if any(owner not in names for owner, _pin in layout.loads.get(net, [])):
                used.append("tie net %s" % net)
    verdict("islands", len(islands) >= args.min_islands and not wrong and len(notch) >= 1,
            "%d islands (%d regular, %d notch), at least %d, %d with wrong contents %s"
            % (len(islands), len(regular), len(notch), args.min_islands, len(wrong), "; ".join(wrong[:3])))
    if args.islands:
        try:
            listed = set(re.findall(r"^([in]\d+)\s", open(args.islands).read(), flags=re.M))
        except OSError as error:
            sys.exit("FAIL  island list: %s" % error)
        gone = sorted(listed - set(islands))
        added = sorted(set(islands) - listed)
        verdict("island-list", listed and not gone and not added,
                "%d islands in %s, missing from the layout %s, not in the list %s"
                % (len(listed), args.islands, gone[:5] or "none", added[:5] or "none"))
    verdict("fixed", not moved, "%d spare cells not FIXED %s" % (len(moved), moved[:3]))
    verdict("drive", not weak, "%d spare gates under x1 %s (HB*xp67 delay cells are the kit's only ones)" % (len(weak), weak[:3]))
    verdict("tied", not loose,
            "%d spare cells with an input not on the island's ties, or a flop not on scan_en %s" % (len(loose), loose[:3]))
    verdict("unused", not used, "%d spare outputs or island ties that reach other cells %s" % (len(used), used[:3]))

    # DISTANCE
    # From the centre of every standard cell to the nearest island's bounding box.
    boxes = []
    for label, names in islands.items():
        corners = [box(name) for name in names]
        boxes.append((label, min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[2] for c in corners), max(c[3] for c in corners)))
    spare_names = {name for names in islands.values() for name in names} | set(partners)
    distances = []
    far = []
    cell_count = 0
    cell_area = 0.0
    spare_area = 0.0
    for name, cell in layout.cells.items():
        view = masters[cell["master"]]
        if view["class"] not in COUNTED_CLASSES:
            continue
        area = view["width"] * view["height"]
        if name in spare_names:
            spare_area += area
            continue
        cell_count += 1
        cell_area += area
        x0, y0, x1, y1 = box(name)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        best = math.inf
        for _label, bx0, by0, bx1, by1 in boxes:
            dx = max(bx0 - x, 0.0, x - bx1)
            dy = max(by0 - y, 0.0, y - by1)
            best = min(best, math.hypot(dx, dy))
        distances.append(best)
        if best > args.reach:
            far.append((best, name))
    if not distances:
        sys.exit("FAIL  no standard cells in %s" % args.layout)
    distances.sort()
    far.sort(reverse=True)
    verdict("distance", not far, "worst %.2f um from an island, bound %.1f um; %d of %d cells beyond it %s"
            % (distances[-1], args.reach, len(far), len(distances), " ".join(name for _d, name in far[:3])))
    shares = [distances[min(len(distances) - 1, int(share * len(distances)))] for share in (0.5, 0.9, 0.99, 0.999)]
    print("      distance percentiles: 50%% %.1f, 90%% %.1f, 99%% %.1f, 99.9%% %.1f um" % tuple(shares))
    bins = Counter(min(int(value // 5), 5) for value in distances)
    print("      cells by distance: " + ", ".join("%s %d" % ("%d-%d um" % (5 * k, 5 * k + 5) if k < 5 else "25 um and more", bins[k])
                                               for k in range(6)))

    # REVISION TIES
    # Each tie of the revision byte abuts a fixed tie of the other polarity in the same row.
    revision = {}
    for name in layout.cells:
        found = REVISION.match(name)
        if found:
            revision[int(found.group(1))] = name
    unpaired = []
    used_partners = []
    for bit, name in sorted(revision.items()):
        cell = layout.cells[name]
        x0, y0, x1, _y1 = box(name)
        want = "TIELO" if cell["master"].startswith("TIEHI") else "TIEHI"
        mates = [other for other in partners
                 if layout.cells[other]["master"].startswith(want) and layout.cells[other]["y"] == cell["y"]
                 and layout.cells[other]["orient"] == cell["orient"] and layout.cells[other]["status"] == "FIXED"
                 and (abs(box(other)[0] - x1) < 1e-6 or abs(box(other)[2] - x0) < 1e-6)]
        if cell["status"] != "FIXED" or not mates:
            unpaired.append("bit %d" % bit)
        for mate in mates:
            if any(layout.loads.get(layout.pins[mate].get(pin)) for pin in ("H", "L")):
                used_partners.append(mate)
    verdict("revision", len(revision) == args.revision_bits and not unpaired,
            "%d revision ties, %d expected, %d without an abutting fixed tie of the other polarity %s"
            % (len(revision), args.revision_bits, len(unpaired), unpaired[:3]))
    verdict("partners", len(partners) == args.revision_bits and not used_partners,
            "%d spare revision ties, %d of them wired to a load %s" % (len(partners), len(used_partners), used_partners[:3]))

    # SHARE
    spare_count = len(spare_names)
    count_share = 100.0 * spare_count / cell_count
    area_share = 100.0 * spare_area / cell_area
    verdict("share", count_share <= args.max_share and area_share <= args.max_share,
            "%d spare cells, %.2f um2: %.2f%% of the %d other standard cells and %.2f%% of their %.1f um2, at most %.1f%%"
            % (spare_count, spare_area, count_share, cell_count, area_share, cell_area, args.max_share))

    # NEXT REVISION
    # Room for the planned patch: gates and a clk flop within reach of the APB registers, and a gate
    # within reach of the prefix unit's chal_unexpected register.
    def reached_from(prefix):
        points = []
        for name, cell in layout.cells.items():
            if name.startswith(prefix) and FLOP.match(cell["master"]):
                x0, y0, x1, y1 = box(name)
                points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        reached = []
        for label, bx0, by0, bx1, by1 in boxes:
            if any(math.hypot(max(bx0 - x, 0.0, x - bx1), max(by0 - y, 0.0, y - by1)) <= args.reach for x, y in points):
                reached.append(label)
        return points, sorted(reached)

    registers, reached = reached_from("u_apb_regs.")
    names = [name for label in reached for name in islands[label]]
    gates = sum(1 for name in names if not FLOP.match(layout.cells[name]["master"]) and not TIE.match(layout.cells[name]["master"]))
    flops = sum(1 for name in names
                if FLOP.match(layout.cells[name]["master"]) and port_behind(layout, layout.pins[name].get("CLK")) == "clk")
    verdict("apb-patch", registers and gates >= 8 and flops >= 1,
            "%d spare gates and %d clk flops in islands %s, within reach of the %d APB registers"
            % (gates, flops, " ".join(reached) or "none", len(registers)))
    registers, reached = reached_from("u_prefix.chal_unexpected")
    verdict("prefix-patch", len(registers) == 1 and reached,
            "islands %s within reach of u_prefix.chal_unexpected" % (" ".join(reached) or "none"))
    if args.picture:
        draw(args.picture, layout, masters, boxes, [box(name) for name in revision.values()], {name for _d, name in far})
    sys.exit(0 if all(results) else 1)


# PICTURE
# The core in grey, macros in green, standard cells as light dots and those beyond reach in red, regular
# islands in yellow, notch islands in orange and the revision ties with their partners in cyan.
def draw(path, layout, masters, boxes, revision_boxes, far, scale=3.0):
    import numpy as np

    unit = float(layout.units)
    outline = [(x / unit, y / unit) for x, y in layout.die]
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    image = np.zeros((int(height * scale) + 1, int(width * scale) + 1, 3), dtype=np.uint8)
    rows_y, cols_x = np.mgrid[0:image.shape[0], 0:image.shape[1]]
    ys = height - (rows_y + 0.5) / scale
    xs = (cols_x + 0.5) / scale

    def fill(x0, y0, x1, y1, colour):
        rows = slice(max(0, int((height - y1) * scale)), int((height - y0) * scale) + 1)
        cols = slice(max(0, int(x0 * scale)), int(x1 * scale) + 1)
        image[rows, cols] = colour

    inside = np.zeros(image.shape[:2], dtype=bool)
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ay != by:
            inside ^= ((ay > ys) != (by > ys)) & (xs < ax + (ys - ay) * (bx - ax) / (by - ay))
    image[inside] = (40, 40, 40)
    for name, cell in layout.cells.items():
        view = masters[cell["master"]]
        x, y = cell["x"] / unit, cell["y"] / unit
        if view["class"] == "BLOCK":
            fill(x, y, x + view["width"], y + view["height"], (70, 110, 70))
        elif view["class"] in COUNTED_CLASSES:
            row = min(image.shape[0] - 1, max(0, int((height - y - view["height"] / 2) * scale)))
            column = min(image.shape[1] - 1, max(0, int((x + view["width"] / 2) * scale)))
            image[row, column] = (230, 40, 40) if name in far else np.minimum(image[row, column] + 30, 160)
    for label, x0, y0, x1, y1 in boxes:
        fill(x0 - 0.7, y0 - 0.7, x1 + 0.7, y1 + 0.7, (255, 150, 0) if label.startswith("n") else (255, 235, 0))
    for x0, y0, x1, y1 in revision_boxes:
        fill(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, (0, 230, 255))
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]) + image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, path], check=True)
    print("      picture: %s" % path)


if __name__ == "__main__":
    main()
