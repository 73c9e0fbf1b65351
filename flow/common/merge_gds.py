"""Stream a routed DEF to GDS with the kit's cell layouts, using KLayout.

Usage: python3 merge_gds.py TOP DEF OUT.gds PLATFORM_DIR LEF... -- GDS...

Macros without a layout in the GDS files are written as empty cells, so that
sign-off takes them as black boxes. LEF paths are given in full, because the
platform's technology file names them relative to the DEF's folder.
"""

import sys

import klayout.db as db


def main(arguments):
    top_name, def_file, out_file, platform = arguments[:4]
    split = arguments.index("--")
    lef_files, gds_files = arguments[4:split], arguments[split + 1:]

    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # Cell layouts replace the LEF views that the DEF reader drew.
    library_cells = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    # Via cells that the DEF reader made stay as they are
    macros = set()
    for path in lef_files:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = {layout.cell(index).name: index for index in top.called_cells() if layout.cell(index).name in macros}
    for name, index in used.items():
        layout.cell(index).clear()
    for path in gds_files:
        read = db.LoadLayoutOptions()
        read.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        layout.read(path, read)

    # Only the cells under the top stay
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

    missing = sorted(name for name in used if name not in library_cells)
    for name in missing:
        print(f"no layout for {name}: written as an empty cell")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(out_file, save)
    print(f"wrote {out_file}: {len(used)} cells under {top_name}, {len(missing)} without layout")


if __name__ == "__main__":
    main(sys.argv[1:])
