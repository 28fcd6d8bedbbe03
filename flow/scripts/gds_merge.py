"""GDS of a routed level: its DEF, with the layouts of the kit's cells put in."""

import os
import re
import sys

import klayout.db as db


def library_cell_names(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    design = os.environ["DESIGN_NAME"]
    gds_files = os.environ["GDS_FILES"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # The technology names its LEF relative to the DEF's folder, and a DEF
    # read from elsewhere then loses its vias with only a warning. Every
    # LEF is given here by its full path instead.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefs = (os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split()
            + os.environ.get("ADDITIONAL_LEFS", "").split())
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"no cell {design} in {def_path}")

    # The reader draws each cell from its LEF. Cells with a layout in a GDS
    # file (the kit's cells, or a hardened block below the level) are
    # emptied and then filled from it, and cells that the kit ships without
    # one (the SRAMs) stay as empty instances. Via cells keep the reader's
    # geometry.
    from_gds = library_cell_names(gds_files)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = set()
    for name in used:
        if name in from_gds:
            layout.cell(name).clear()
        elif allow_empty.fullmatch(name):
            layout.cell(name).clear()
            empty.add(name)

    # A block's GDS holds its own copies of the kit's cells and of the via
    # cells, whose names give their geometry. Each later copy replaces the
    # earlier one, where the default would add their shapes together.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in gds_files:
        layout.read(path, gds_options)

    # cells of the libraries that the design doesn't place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(name for name in used
                     if layout.cell(name).is_empty() and name not in empty)
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing[:20])}")

    layout.write(gds_path)
    print(f"{gds_path}: {len(used)} cells placed, "
          f"{len(empty)} without a layout ({' '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
