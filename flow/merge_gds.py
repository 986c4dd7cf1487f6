import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--empty", default="fakeram_", help="prefix of macros that have no layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", dest="gds_file", required=True, help="GDS to write")
    args = parser.parse_args()

    # The LEF paths are given in full, because those of the technology file count from the DEF's folder.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    cell_library = kdb.Layout()
    for path in args.cells:
        cell_library.read(path)
    options.lefdef_config.macro_layouts = [cell_library]

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL CHECK
    # Every instantiated cell needs a layout, except the SRAM macros, which stay empty black boxes.
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if not cell.name.startswith(args.empty):
            missing.append(cell.name)
    if missing:
        print(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
