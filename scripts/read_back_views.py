# ==========================================================================
# read_back_views.py
# Reads the abstract and both models back in OpenROAD
# ==========================================================================

# Run by openroad -python. VIEWS_DIR and TOP name the views, and any
# failure ends the session with exit 1.

import os
import sys

from openroad import Design, Tech


class ReadBackError(Exception):
    pass


def read_table(path):
    table = {}
    for line in open(path):
        name, gate, diffusion = line.split()
        table[name] = (float(gate), float(diffusion))
    if not table:
        raise ReadBackError(f"{path} is empty")
    return table


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def check_antenna(master, table):
    signal = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
        gate = largest(model.getGateArea()) if model else 0.0
        signal[mterm.getName()] = (gate, largest(mterm.getDiffArea()))
    if set(signal) != set(table):
        odd = sorted(set(signal) ^ set(table))
        raise ReadBackError(f"signal pins of the LEF and the antenna table differ: {', '.join(odd[:5])}")
    wrong = [name for name in signal
             if any(abs(read - written) > 1e-6 for read, written in zip(signal[name], table[name]))]
    if wrong:
        raise ReadBackError(f"antenna areas read back differ from those written on {', '.join(wrong[:5])}")
    return sorted(signal)


# Bits of a bus stand for it, and the bus's own name is left out.
def liberty_pins(design, library, top):
    names = design.evalTclString(
        f"join [lmap pin [get_lib_pins -of_objects [get_lib_cells {library}/{top}]] {{get_name $pin}}]").split()
    if not names:
        raise ReadBackError(f"{library} has no cell {top} with pins")
    return sorted(name for name in names if not any(other.startswith(name + "[") for other in names))


def main():
    views_dir = os.environ["VIEWS_DIR"]
    top = os.environ["TOP"]
    lef = os.path.join(views_dir, f"{top}.lef")
    tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")

    tech = Tech()
    tech.readLef(tech_lef)
    tech.readLef(lef)
    master = tech.getDB().findMaster(top)
    if master is None:
        raise ReadBackError(f"{lef} gives no macro {top}")
    signal = check_antenna(master, read_table(os.path.join(views_dir, f"{top}.antenna.txt")))
    print(f"read back: {lef}, {len(signal)} signal pins with the antenna areas written")

    design = Design(tech)
    for corner in ("slow", "fast"):
        model = os.path.join(views_dir, f"{top}_{corner}.lib")
        tech.readLiberty(model)
        pins = [name for name in liberty_pins(design, f"{top}_{corner}", top) if name not in ("VDD", "VSS")]
        if pins != signal:
            odd = sorted(set(pins) ^ set(signal))
            raise ReadBackError(f"{model} and {lef} differ in pins: {', '.join(odd[:5])}")
        print(f"read back: {model}, {len(pins)} pins as in the LEF")


try:
    main()
except (ReadBackError, OSError, KeyError, ValueError, RuntimeError) as error:
    print(f"read back: {error}", file=sys.stderr)
    sys.exit(1)
