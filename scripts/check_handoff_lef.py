#!/usr/bin/env python3
# ==========================================================================
# check_handoff_lef.py
# Abstract's pins and obstructions against the GDS and DEF
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# {layer name: (GDS layer, drawing, pin, label datatype)} from the kit's map
def read_layer_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
        elif purposes.startswith("NET,"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    return {name: value for name, value in layers.items() if len(value) == 3}


# size, pins {name: (use, [(layer, box)])} and obstructions {layer: Region}
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise CheckError(f"{path}: macro {top} has no SIZE")

    def shapes(section):
        found, layer = [], None
        for line in section.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise CheckError(f"{path}: a RECT before any LAYER")
                found.append((layer, db.DBox(*[float(value) for value in words[1:5]])))
        return found

    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(pin_body))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if not obstruction:
        raise CheckError(f"{path}: macro {top} has no OBS")
    obstructions = {}
    for layer, box in shapes(obstruction.group(1)):
        obstructions.setdefault(layer, []).append(box)
    return db.DBox(0, 0, float(size.group(1)), float(size.group(2))), pins, obstructions


# die box and notch from the final DEF, in um
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    notch = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die or not notch:
        raise CheckError(f"{path}: no units, die area or placement blockage for the notch")
    scale = float(units.group(1))
    return (db.DBox(*[int(value) / scale for value in die.groups()]),
            db.DBox(*[int(value) / scale for value in notch.groups()]))


def check_pins(layout, top_cell, pins, layers):
    faults = []
    dbu = layout.dbu
    labels = {}
    for name, layer in layers.items():
        index = layout.find_layer(*layer["label"])
        if index is None:
            continue
        for shape in top_cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos.to_dtype(dbu)))

    for name, (use, shapes) in sorted(pins.items()):
        found = labels.pop(name, [])
        if not found:
            faults.append(f"pin {name}: no label in the GDS")
            continue
        for label_layer, point in found:
            boxes = [box for layer, box in shapes if layer == label_layer]
            if not boxes:
                faults.append(f"pin {name}: label on {label_layer}, LEF shapes on "
                              f"{', '.join(sorted({layer for layer, _ in shapes}))}")
            elif not any(box.enlarged(dbu, dbu).contains(point) for box in boxes):
                faults.append(f"pin {name}: label at {point} on {label_layer} outside the LEF shape "
                              f"{boxes[0]}")
        if use == "SIGNAL":
            if len(found) != 1 or len(shapes) != 1:
                faults.append(f"pin {name}: {len(found)} labels and {len(shapes)} LEF shapes, not one each")
                continue
            # The drawn pin shape under the label is the LEF's shape.
            layer, box = shapes[0]
            index = layout.find_layer(*layers[layer]["pin"])
            drawn = db.Region(top_cell.shapes(index)) if index is not None else db.Region()
            expected = db.Region(box.to_itype(dbu))
            if not ((drawn & expected.sized(1)) ^ expected).is_empty():
                faults.append(f"pin {name}: the GDS pin shape on {layer} is not the LEF's {box}")
    for name in sorted(labels):
        faults.append(f"label {name} in the GDS names no pin of the LEF")
    return faults


def check_obstructions(layout, top_cell, obstructions, size, die, notch, layers):
    faults = []
    dbu = layout.dbu
    if size.to_itype(dbu) != die.to_itype(dbu):
        faults.append(f"LEF size {size} is not the die {die}")
    l_region = db.Region(die.to_itype(dbu)) - db.Region(notch.to_itype(dbu))

    for layer in sorted(obstructions):
        region = db.Region([box.to_itype(dbu) for box in obstructions[layer]]).merged()
        if not (l_region - region).is_empty():
            faults.append(f"OBS on {layer} leaves part of the L open at {(l_region - region).bbox().to_dtype(dbu)}")
        if not (region & db.Region(notch.to_itype(dbu))).is_empty():
            faults.append(f"OBS on {layer} reaches into the notch at "
                          f"{(region & db.Region(notch.to_itype(dbu))).bbox().to_dtype(dbu)}")
        if not (region - l_region).is_empty():
            faults.append(f"OBS on {layer} reaches outside the L")
    if "OVERLAP" not in obstructions:
        faults.append("no OVERLAP shape")

    # Every layer that the GDS draws on must be closed, and TopMetal2 left
    # to the top.
    for name, layer in layers.items():
        index = layout.find_layer(*layer["drawing"])
        if index is None or top_cell.bbox_per_layer(index).empty():
            continue
        if name == "TopMetal2":
            faults.append("the GDS draws on TopMetal2, which is the top's")
        elif name not in obstructions:
            faults.append(f"the GDS draws on {name}, which the LEF leaves without OBS")
    if "TopMetal2" in obstructions:
        faults.append("the LEF obstructs TopMetal2, which is the top's")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the abstract against the GDS and the DEF")
    parser.add_argument("lef_path")
    parser.add_argument("gds_path")
    parser.add_argument("def_path")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        layers = read_layer_map(arguments.layer_map)
        if not layers:
            raise CheckError(f"{arguments.layer_map}: no routing layers")
        size, pins, obstructions = read_lef(arguments.lef_path, arguments.top)
        die, notch = read_def(arguments.def_path)
        layout = db.Layout()
        layout.read(arguments.gds_path)
        top_cell = layout.cell(arguments.top)
        if top_cell is None:
            raise CheckError(f"{arguments.gds_path}: no top cell {arguments.top}")
        faults = check_pins(layout, top_cell, pins, layers)
        faults += check_obstructions(layout, top_cell, obstructions, size, die, notch, layers)
    except (CheckError, OSError, RuntimeError) as error:
        print(f"handoff lef: {error}", file=sys.stderr)
        return 1

    if faults:
        print(f"handoff lef: {len(faults)} faults in {arguments.lef_path}:", file=sys.stderr)
        for fault in faults[:20]:
            print(f"  {fault}", file=sys.stderr)
        return 1
    signal = sum(1 for use, _ in pins.values() if use == "SIGNAL")
    print(f"handoff lef: {signal} signal pins and {len(pins) - signal} supply pins match the GDS labels; "
          f"OBS on {len(obstructions) - 1} layers and OVERLAP cover the L and leave the notch {notch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
