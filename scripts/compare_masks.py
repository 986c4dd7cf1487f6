import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

# Stream layers of the routing metals and the vias between them. Every other layer (wells, fins, gates,
# diffusion, local interconnect, V0, threshold and boundary layers) is drawn by the cells alone and must
# not change in a metal-only revision.
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
DEFAULT_MAP = "$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"


def read_layer_map(path):
    names = {}
    for line in open(os.path.expandvars(path)):
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[2].isdigit() and words[3].isdigit():
            names.setdefault((int(words[2]), int(words[3])), "%s %s" % (words[0], words[1]))
    if not names:
        raise ValueError("no layer in %s" % path)
    return names


def read_top(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


# DIFFERENCES
# KLayout's layout diff finds, cell by cell and layer by layer, the shapes and instances that only one
# file holds. Outside their boxes both files hold the same shapes, so each layer's XOR is taken within
# those boxes alone. A cell below the top whose own shapes differ makes its layer compared whole.
# Without Verbose the diff stops at the first difference and reports none.
class Differences:
    def __init__(self, before, before_top, after, after_top):
        self.boxes = {}
        self.whole = set()
        self.instance_boxes = []
        self.top_names = (before_top.name, after_top.name)
        self.cell = None
        self.layer = None
        diff = kdb.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_in_a_only = lambda info: self.whole.add((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.whole.add((info.layer, info.datatype))
        for side in ("a", "b"):
            for kind in ("polygon", "box", "path", "edge", "text"):
                setattr(diff, "on_%s_in_%s_only" % (kind, side), self.shape)
            setattr(diff, "on_instance_in_%s_only" % side, self.instance(before if side == "a" else after))
        diff.compare(before, after, kdb.LayoutDiff.Verbose | kdb.LayoutDiff.FlattenArrayInsts
                     | kdb.LayoutDiff.DontSummarizeMissingLayers)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name
        self.in_top = self.cell in self.top_names

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, property_id):
        if not self.in_top:
            self.whole.add(self.layer)
            return
        self.boxes.setdefault(self.layer, []).append(shape.bbox())

    def instance(self, layout):
        def record(array, property_id):
            if self.in_top:
                self.instance_boxes.append(array.bbox(layout))
            else:
                self.whole.add(None)
        return record

    def region(self, key):
        boxes = self.boxes.get(key, []) + self.instance_boxes
        return kdb.Region([box for box in boxes if not box.empty()]).merged()


def layer_region(layout, top, index, clip):
    if index is None:
        return kdb.Region()
    if clip is None:
        return kdb.Region(top.begin_shapes_rec(index))
    return kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, clip, True)) & clip


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("before", help="GDS of the earlier revision")
    parser.add_argument("after", help="GDS of the later revision")
    parser.add_argument("--layer-map", default=DEFAULT_MAP, help="the kit's layer map (name, purpose, layer, datatype)")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um that every change must lie within")
    parser.add_argument("--out", help="table to write as well")
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
        before, before_top = read_top(args.before)
        after, after_top = read_top(args.after)
    except (OSError, RuntimeError, ValueError) as error:
        print("ERROR: %s" % error)
        return 1
    if before_top.name != after_top.name or abs(before.dbu - after.dbu) > 1e-12:
        print("ERROR: top cells %s and %s, or units %g and %g, differ" % (before_top.name, after_top.name, before.dbu, after.dbu))
        return 1
    differences = Differences(before, before_top, after, after_top)

    # LAYERS
    layers = {}
    for side, layout in enumerate((before, after)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    rows = []
    faults = []
    changed_box = kdb.Box()
    for key in sorted(layers):
        whole = key in differences.whole or None in differences.whole
        clip = None if whole else differences.region(key)
        if clip is not None and clip.is_empty():
            only_before = only_after = kdb.Region()
        else:
            regions = [layer_region(layout, top, index, clip)
                       for layout, top, index in ((before, before_top, layers[key][0]), (after, after_top, layers[key][1]))]
            only_before = regions[0] - regions[1]
            only_after = regions[1] - regions[0]
        changed = not (only_before.is_empty() and only_after.is_empty())
        base = key[0] not in METAL_LAYERS
        name = names.get(key, "(not in the map)")
        rows.append((key, name, "base" if base else "metal", only_before.count(), only_before.area() * before.dbu ** 2,
                     only_after.count(), only_after.area() * after.dbu ** 2, changed, "whole" if whole else "diff"))
        if changed:
            box = (only_before + only_after).bbox()
            changed_box += box
            if base:
                faults.append("base layer %d/%d (%s) changed" % (key[0], key[1], name))
            if args.region:
                limit = kdb.DBox(*args.region).to_itype(before.dbu)
                if not (limit.contains(box.p1) and limit.contains(box.p2)):
                    faults.append("layer %d/%d changed outside the region, within %s um" % (key[0], key[1], box.to_dtype(before.dbu)))

    lines = ["%-8s %-22s %-5s %10s %12s %10s %12s %-7s %s" % ("layer", "name", "kind", "shapes_old", "area_old_um2",
                                                             "shapes_new", "area_new_um2", "mask", "compared")]
    for key, name, kind, count_before, area_before, count_after, area_after, changed, scope in rows:
        lines.append("%-8s %-22s %-5s %10d %12.4f %10d %12.4f %-7s %s" % ("%d/%d" % key, name, kind, count_before, area_before,
                                                                         count_after, area_after, "changed" if changed else "same", scope))
    lines.append("")
    lines.append("shapes_old and area_old: the XOR's part only in %s; shapes_new and area_new: only in %s" % (args.before, args.after))
    lines.append("compared: diff, within the boxes of the shapes and instances that only one file holds; whole, all of the layer")
    if changed_box.empty():
        lines.append("no layer changed")
    else:
        lines.append("changes lie within %s um" % changed_box.to_dtype(before.dbu))
    lines += ["  %s" % fault for fault in faults]
    lines.append("FAIL: %d faults" % len(faults) if faults else "PASS: no base layer changed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
