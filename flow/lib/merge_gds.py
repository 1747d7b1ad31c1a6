# GDS merge of a routed DEF

import re
import sys

import pya


def macro_names(lef_path):
    with open(lef_path) as handle:
        return {match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", handle.read(), re.M)}


def main():
    lef_files = lefs.split()
    gds_files = gds.split()
    empty_pattern = re.compile(allow_empty) if allow_empty else None

    # Read the DEF with the technology's layer map and every LEF given by absolute path
    # The technology file names its LEF relative to the DEF's folder, which loses the vias when the DEF lies elsewhere.
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(routed_def, options)
    design = layout.top_cell().name
    print("gds: read %s" % routed_def)

    # List the cells that the kit's GDS provides
    provided = set()
    for path in gds_files:
        library = pya.Layout()
        library.read(path)
        provided.update(cell.name for cell in library.each_cell())

    # Clear the LEF views of the library cells
    library_cells = set()
    for path in lef_files:
        library_cells |= macro_names(path)
    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.name not in library_cells:
            continue
        if cell.name in provided:
            cell.clear()
        elif empty_pattern and empty_pattern.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print("gds: no layout for %s" % " ".join(sorted(missing)))
        sys.exit(1)
    for name in sorted(empty):
        print("gds: %s left empty" % name)

    # Merge the cell layouts into the cleared cells
    for path in gds_files:
        layout.read(path)
        print("gds: merged %s" % path)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != design:
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        print("gds: %d top cells after the merge" % len(layout.top_cells()))
        sys.exit(1)

    # Write without timestamps, so that the same DEF gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(out, save_options)
    print("gds: wrote %s" % out)


main()
