#!/usr/bin/env python3
# =============================================================================
# def2gds.py : stream a routed DEF to GDS with the cells' layouts
# =============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in args.lefs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"def2gds: cannot read {' '.join(missing)}")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The reader takes a relative LEF path from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Each cell that the DEF reads from LEF takes its drawn layout instead.
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)

    used = {layout.cell(index).name for index in layout.top_cell().called_cells()}
    abstract = sorted(used - replaced)
    print(f"def2gds: {len(replaced & used)} cells drawn, {len(abstract)} from LEF: {' '.join(abstract)}")

    # The DEF reader only warns of a macro that no LEF gives and puts in an
    # empty cell, which the GDS then carries in place of the abstract.
    dummies = [name for name in abstract if layout.cell(name).is_empty() and not layout.cell(name).is_ghost_cell()]
    if dummies:
        sys.exit(f"def2gds: no LEF macro for {' '.join(dummies)}")

    # No write time in the header, so that the same DEF gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
