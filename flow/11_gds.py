"""GDS stream of the routed block."""

import glob
import os
import sys

import klayout.db as db

DESIGN = "yumberry_ks"
# SRAM views without a layout, kept as empty cells
BLACK_BOXES = ("fakeram_256x128", "fakeregfile_128x64")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: 11_gds.py FINAL.def FINAL.gds")
    def_file, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the platform's layer map. The technology file names
    # its LEF relative to the DEF's folder, so every LEF is given here by
    # its full path, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(platform, "lef", name + ".lef") for name in BLACK_BOXES]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    print(f"gds: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: FAIL, no cell {DESIGN} in {def_file}")

    # Empty every cell but the top and the vias, then read the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavor in ("L", "R", "SL"):
        gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
        print(f"gds: reading {gds}")
        layout.read(gds)

    # Keep the top's own tree only
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(DESIGN).copy_tree(top)

    # Every cell needs a layout, apart from the SRAM black boxes
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if cell.name in BLACK_BOXES:
                print(f"gds: {cell.name} is a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        elif cell.name != DESIGN and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed in {DESIGN}")
            errors += 1

    # Count the labelled pins
    labels = 0
    for layer_index in output.layer_indexes():
        if output.get_info(layer_index).datatype == 2:
            labels += output.cell(DESIGN).shapes(layer_index).size()
    print(f"gds: {labels} pin labels")
    if errors or labels == 0:
        sys.exit("gds: FAIL")

    output.write(gds_file)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
