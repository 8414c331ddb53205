# ==========================================================================
# stream_gds.py
# Stream the final DEF to GDS with the kit's layouts
# ==========================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    reference = os.path.join(kit, "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    return {
        "map": os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"),
        "lefs": [
            os.path.join(platform, "sg13g2_tech.lef"),
            os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(reference, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        ],
        "layouts": [
            os.path.join(reference, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
            os.path.join(reference, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
        ],
    }


# The notch is the placement blockage of the DEF, in database units.
def notch_box(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not match:
        raise SystemExit(f"{def_path}: no placement blockage for the notch")
    return units, [int(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    paths = kit_paths()
    for path in [paths["map"]] + paths["lefs"] + paths["layouts"] + [arguments.def_path]:
        if not os.path.isfile(path):
            raise SystemExit(f"missing input: {path}")

    # Cells and SRAMs take their drawn layouts in place of the LEF views.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = paths["map"]
    config.lef_files = paths["lefs"]
    config.read_lef_with_def = False
    config.macro_layout_files = paths["layouts"]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"no top cell {arguments.top} in {arguments.def_path}")

    # every placed master must come with its drawn layout
    masters = [layout.cell(index) for index in top.each_child_cell()]
    empty = [cell.name for cell in masters if cell.is_ghost_cell() or cell.is_empty()]
    if empty:
        raise SystemExit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

    # nothing of the block may lie inside the notch
    units, corners = notch_box(arguments.def_path)
    scale = layout.dbu * units
    notch = db.Box(*[round(value / scale) for value in corners])

    # The outline is the L of the block, without the notch.
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name == "OUTLINE":
            outline = db.Region(top.shapes(layer)) - db.Region(notch)
            top.shapes(layer).clear()
            top.shapes(layer).insert(outline)

    intruders = []
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_overlapping(layer, notch))
        inside = shapes & db.Region(notch)
        if not inside.is_empty():
            intruders.append(f"{layout.get_info(layer)} at {inside.bbox()}")
    if intruders:
        raise SystemExit(f"shapes inside the notch {notch}: {'; '.join(intruders)}")

    # cells of the kit's files that the block does not use
    unused = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
    while unused:
        for cell in unused:
            cell.delete()
        unused = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]

    # Zero time stamps, so that the same layout always streams to the same
    # bytes and the release can give the GDS's checksum.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.gds_path, save_options)
    print(f"stream: {arguments.gds_path}, {layout.cells()} cells, notch clear")


if __name__ == "__main__":
    sys.exit(main())
