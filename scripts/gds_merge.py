"""Streams a routed DEF with the kit's cell layouts into one GDS file.

Run with KLayout's Python module ($PYTHON_EXE) or as klayout -zz -r with
-rd name=value for each option.
"""

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Vias V1 to V7 in the platform's layer map.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)


def options_from_klayout():
    """The options of a klayout -zz -rd run, as command-line words."""
    words = []
    for name in ("def", "lyt", "out", "allow_empty"):
        if name in globals():
            words += [f"--{name.replace('_', '-')}", globals()[name]]
    for name in ("lef", "gds"):
        if name in globals():
            for path in globals()[name].split():
                words += [f"--{name}", path]
    return words


def parse(words):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args(words)


def reader_options(args):
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF read from anywhere else loses its vias with only a warning. The
    # LEFs are given here by absolute path instead.
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(os.path.abspath(path))
        libraries.append(library)
    # Cells whose LEF has a FOREIGN layout are taken from these libraries.
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries
    options.lefdef_config = config
    return options, libraries


def main(words):
    args = parse(words)
    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: no file {path}")
    options, libraries = reader_options(args)
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    top = tops[0]

    # Every placed cell has a layout, except the macros that may have none.
    # Those stay empty cells, so that sign-off takes them as black boxes.
    allowed = re.compile(args.allow_empty)
    empty, black_boxes = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed.search(cell.name):
            black_boxes.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

    vias = 0
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            vias += sum(1 for _ in top.begin_shapes_rec(index).each())
    if vias == 0:
        sys.exit("gds_merge: the layout has no vias; the LEF vias were not found")

    layout.write(args.out)
    print(f"gds_merge: {top.name} to {args.out}, {len(list(top.each_child_cell()))} cells, "
          f"{vias} via shapes, black boxes: {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:] if "def" not in globals() else options_from_klayout())
