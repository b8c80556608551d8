import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TECH_FILE = os.path.join(PLATFORM, "sg13g2.lyt")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
CELL_GDS = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
SRAM_DIR = os.path.join(KIT, "libs.ref", "sg13g2_sram")

# The SRAMs' bit-cell arrays hold cells that are empty by design. Each SRAM brings its own copy, which the reader
# renames with a suffix.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


def def_masters(path):
    masters = set()
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = def_masters(args.def_file)
    srams = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))

    # CELL LAYOUTS
    cell_layouts = []
    for path in [CELL_GDS] + [os.path.join(SRAM_DIR, "gds", f"{sram}.gds") for sram in srams]:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"read {path}")

    # Without a drawn cell the reader would quietly stream the LEF's pins and obstructions instead
    missing = sorted(master for master in masters if not any(layout.has_cell(master) for layout in cell_layouts))
    if missing:
        sys.exit(f"{len(missing)} masters have no GDS: {' '.join(missing[:20])}")

    # READER
    # The technology's LEF list and map file count from the DEF's folder, so both are given by full path here.
    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(PLATFORM, "sg13g2.map")
    lefdef.lef_files = [TECH_LEF, CELL_LEF] + [os.path.join(SRAM_DIR, "lef", f"{sram}.lef") for sram in srams]
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = cell_layouts
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"read {args.def_file}")

    # CHECKS
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in top_cells]}")
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top_cells[0].name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
