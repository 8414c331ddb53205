#!/usr/bin/env python3
# ==========================================================================
# check_notch_gds.py
# Fails when a shape of the GDS lies in the notch
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# The notch is the part of the abstract's box outside its OVERLAP shape.
def read_notch(lef_path, top):
    text = open(lef_path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{lef_path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    overlap = re.search(r"LAYER OVERLAP ;\n((?:\s*RECT [^;]*;\n)+)", body)
    if not size or not overlap:
        raise CheckError(f"{lef_path}: macro {top} has no SIZE or no OVERLAP shape")
    box = db.DPolygon(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
    shape = [db.DBox(*[float(value) for value in rect.split()[1:5]])
             for rect in re.findall(r"RECT [^;]*", overlap.group(1))]
    return box, shape


def main():
    parser = argparse.ArgumentParser(description="Check that the notch of the GDS is empty")
    parser.add_argument("gds_path")
    parser.add_argument("lef_path")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        box, shape = read_notch(arguments.lef_path, arguments.top)

        layout = db.Layout()
        layout.read(arguments.gds_path)
        top = layout.cell(arguments.top)
        if top is None or top.bbox().empty():
            raise CheckError(f"{arguments.gds_path}: no top cell {arguments.top} or an empty one")

        notch = db.Region(box.to_itype(layout.dbu))
        notch -= db.Region([part.to_itype(layout.dbu) for part in shape])
        if notch.is_empty():
            raise CheckError(f"{arguments.lef_path}: the OVERLAP shape leaves no notch")

        intruders = []
        for layer in layout.layer_indexes():
            shapes = db.Region(top.begin_shapes_rec_overlapping(layer, notch.bbox()))
            inside = shapes & notch
            if not inside.is_empty():
                intruders.append(f"{layout.get_info(layer)} at {inside.bbox().to_dtype(layout.dbu)}")
    except (CheckError, OSError, RuntimeError) as error:
        print(f"notch check: {error}", file=sys.stderr)
        return 1

    area = notch.bbox().to_dtype(layout.dbu)
    if intruders:
        print(f"notch check: shapes inside the notch {area}:", file=sys.stderr)
        for intruder in intruders:
            print(f"  {intruder}", file=sys.stderr)
        return 1
    print(f"notch check: {arguments.gds_path} has no shape in the notch {area}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
