"""Stream a routed DEF to GDS with the kit's cell layouts kept as instances."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The LEF paths in the technology file are relative to wherever the DEF lies, so they are replaced here by
    # absolute ones; otherwise the vias would be lost with only a warning.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.top} is not in {arguments.def_file}")

    # CELL LAYOUTS
    # The DEF reader drew each cell from its LEF. Those cells are emptied and filled from the kit's GDS, which
    # merges by cell name; vias stay as the DEF made them.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        placed.add(cell.name)
        cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

    # Cells of the kit's GDS that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Without the writer's clock in the headers, the same layout always gives the same bytes, which the release
    # records' digests rely on.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"wrote {arguments.out}: {len(placed)} cell masters under {arguments.top}")


if __name__ == "__main__":
    main()
