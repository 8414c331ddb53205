#!/usr/bin/env python3
# ==========================================================================
# layout_pictures.py
# Floorplan pictures by unit, routing congestion and ECO
# ==========================================================================

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_lef, read_settings, setting

SCRIPT = "scripts/layout_pictures.py"

# unit, top-level instances, colour
UNITS = [
    ("input stage",         ["u_input"],                      0x9c755f),
    ("delay lines",         ["u_delay_main", "u_delay_div"],  0x76b7b2),
    ("Farrow interpolator", ["u_farrow"],                     0xf28e2b),
    ("combiner",            ["u_combiner"],                   0x59a14f),
    ("subband detectors",   ["u_detector"],                   0xedc948),
    ("steering controller", ["u_steering"],                   0xb07aa1),
    ("equalizer",           ["u_equalizer"],                  0x4e79a7),
    ("AXI4-Lite slave",     ["u_axi"],                        0xe15759),
]
SMALL_LOGIC = ("settings delays, resets, clock mux",
               ["u_frac_delay", "u_combiner_delay", "u_equalizer_delay",
                "u_core_reset", "u_axi_reset", "u_axi_clock"], 0x9a9a9a)
CLOCK_TREE = ("clock tree", 0x2b2b2b)
NO_UNIT = ("no unit on its nets", 0xffffff)
CLOCK_NAMES = ("clkbuf", "clkload")

# port group, name prefixes, colour
PIN_GROUPS = [
    ("br_ branch inputs",       ["br_"],    0x1f4fa0),
    ("eq_ equalized outputs",   ["eq_"],    0xc01f2a),
    ("s_axi_ AXI4-Lite",        ["s_axi_"], 0x6a2c91),
    ("clock, reset, test, scan", [""],      0x000000),
]

WIDTH_PX = 1700
LEGEND_PX = 500
FONT_SIZE = 2
CHAR_PX = 11
LINE_PX = 20


class PictureError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_sections(path, wanted):
    """Statements of the wanted sections, each a list of its lines."""
    if not os.path.exists(path):
        raise PictureError(f"DEF {path} not found")
    sections = {}
    header = []
    current = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    sections[current] = []
                elif words[0] in ("UNITS", "DIEAREA"):
                    header.append(line.strip())
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current and not statement:
                current = None
                continue
            statement.append((number, line))
            if line.rstrip().endswith(";"):
                sections[current].append(statement)
                statement = []
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise PictureError(f"DEF {path} has no section {', '.join(missing)}")
    return header, sections


def read_def(path, with_nets):
    wanted = ["COMPONENTS", "PINS", "BLOCKAGES"] + (["NETS"] if with_nets else [])
    header, sections = def_sections(path, wanted)
    layout = {"path": path}

    for line in header:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            layout["dbu"] = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
        if match:
            layout["die"] = tuple(int(value) for value in match.groups())
    if "dbu" not in layout or "die" not in layout:
        raise PictureError(f"DEF {path} has no UNITS or no rectangular DIEAREA")

    components = {}
    for statement in sections["COMPONENTS"]:
        text = " ".join(line.strip() for _, line in statement)
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            raise PictureError(f"DEF line {statement[0][0]}: unparsed or unplaced component: {text[:90]}")
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x), int(y), orient)
    layout["components"] = components

    pins = {}
    for statement in sections["PINS"]:
        text = " ".join(line.strip() for _, line in statement)
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            raise PictureError(f"DEF line {statement[0][0]}: unparsed pin: {text[:90]}")
        if "+ SPECIAL" in text:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not shape or not where:
            raise PictureError(f"DEF line {statement[0][0]}: pin {match.group(1)} has no placed shape")
        x, y = int(where.group(1)), int(where.group(2))
        x1, y1, x2, y2 = (int(shape.group(index)) for index in range(2, 6))
        pins[unescape(match.group(1))] = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
    layout["pins"] = pins

    blockages = []
    for statement in sections["BLOCKAGES"]:
        text = " ".join(line.strip() for _, line in statement)
        match = re.match(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if match and "SOFT" not in text and "PARTIAL" not in text:
            blockages.append(tuple(int(value) for value in match.groups()))
    layout["placement_blockages"] = blockages

    if with_nets:
        nets = {}
        for statement in sections["NETS"]:
            number, first = statement[0]
            match = re.match(r"\s*- (\S+)(.*)$", first)
            if not match:
                raise PictureError(f"DEF line {number}: unparsed net: {first.strip()[:90]}")
            name = unescape(match.group(1))
            head = []
            for index, (_, line) in enumerate(statement):
                part = match.group(2) if index == 0 else line
                cut = re.search(r"(^|\s)[+;]", part)
                head.append(part[:cut.start()] if cut else part)
                if cut:
                    break
            head = " ".join(head)
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                raise PictureError(f"DEF line {number}: unparsed connections of net {name}")
            use = None
            for _, line in statement:
                found = re.search(r"\+ USE (\w+)", line)
                if found:
                    use = found.group(1)
                    break
            nets[name] = (use, [(unescape(inst), pin) for inst, pin in members])
        layout["nets"] = nets
    return layout


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def floorplan(layout, settings, macros):
    dbu = layout["dbu"]
    _, _, width, height = layout["die"]
    plan = {"die": tuple(value / dbu for value in layout["die"])}

    corner = [box for box in layout["placement_blockages"] if box[2] == width and box[3] == height]
    if len(corner) != 1:
        raise PictureError(f"{len(corner)} hard placement blockages in the north-east corner, expected one")
    plan["notch"] = tuple(value / dbu for value in corner[0])

    pattern = setting(settings, "sram_pattern")
    srams = []
    for name, (master, x, y, _) in layout["components"].items():
        if fnmatch.fnmatch(master, pattern):
            size_x, size_y = macro_size(macros, master)
            srams.append((y, name, (x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)))
    if len(srams) != 4:
        raise PictureError(f"{len(srams)} SRAMs of {pattern}, expected 4")
    srams.sort()
    plan["srams"] = [(name, box) for _, name, box in srams]

    # The channels are the gaps inside each pair, where the SRAM pins face
    # each other.
    plan["channels"] = []
    for lower, upper in ((0, 1), (2, 3)):
        low_box, high_box = plan["srams"][lower][1], plan["srams"][upper][1]
        if high_box[1] <= low_box[3]:
            raise PictureError(f"SRAMs {plan['srams'][lower][0]} and {plan['srams'][upper][0]} leave no channel")
        owner = plan["srams"][lower][0].split(".")[0]
        plan["channels"].append((owner, (min(low_box[0], high_box[0]), low_box[3],
                                         max(low_box[2], high_box[2]), high_box[1])))
    return plan


def macro_size(macros, master):
    if master not in macros or macros[master]["size"] is None:
        raise PictureError(f"master {master} not in the LEF files")
    return macros[master]["size"]


# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

def classify(layout, settings, macros):
    """Class of every standard cell other than fill, and the count of each."""
    fill = setting(settings, "fill_cells", list)
    sram_pattern = setting(settings, "sram_pattern")
    unit_of_instance = {}
    for label, instances, _ in UNITS + [SMALL_LOGIC]:
        for instance in instances:
            unit_of_instance[instance] = label

    cells = {}
    for name, (master, _, _, _) in layout["components"].items():
        if master in fill or fnmatch.fnmatch(master, sram_pattern):
            continue
        macro_size(macros, master)
        cells[name] = None
        if "." in name:
            top = name.split(".")[0]
            if top not in unit_of_instance:
                raise PictureError(f"cell {name} belongs to the instance {top}, which is in no unit")
            cells[name] = unit_of_instance[top]

    for _, instances, _ in UNITS:
        for instance in instances:
            if not any(name.startswith(instance + ".") for name in cells):
                raise PictureError(f"no cell of {instance} in {layout['path']}")

    nets_of = defaultdict(list)
    clock_cells = set()
    for net, (use, members) in layout["nets"].items():
        if use in ("POWER", "GROUND"):
            continue
        for inst, _ in members:
            if inst in cells:
                nets_of[inst].append(net)
                if use == "CLOCK" and cells[inst] is None:
                    clock_cells.add(inst)
    for name in cells:
        if cells[name] is None and name.startswith(CLOCK_NAMES):
            clock_cells.add(name)
    for name in clock_cells:
        cells[name] = CLOCK_TREE[0]

    # Buffers and plain-named cells of the layout take the unit that most of
    # the cells on their nets belong to, in rounds, so that a chain of
    # buffers takes the unit of the logic at either end.
    order = {entry[0]: index for index, entry in enumerate(UNITS + [SMALL_LOGIC])}
    pending = sorted(name for name, unit in cells.items() if unit is None)
    while pending:
        found = {}
        for name in pending:
            votes = Counter()
            for net in nets_of[name]:
                for inst, _ in layout["nets"][net][1]:
                    unit = cells.get(inst)
                    if inst not in cells and "." in inst:
                        # an SRAM, whose constant pins take many ties
                        unit = unit_of_instance.get(inst.split(".")[0])
                    if inst != name and unit in order:
                        votes[unit] += 1
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        if not found:
            break
        cells.update(found)
        pending = [name for name in pending if name not in found]
    for name in pending:
        cells[name] = NO_UNIT[0]

    counts = Counter(cells.values())
    for label, instances, _ in UNITS:
        if counts[label] == 0:
            raise PictureError(f"no cell of the unit {label} ({', '.join(instances)})")
    return cells, counts


def cell_box(layout, macros, name):
    master, x, y, orient = layout["components"][name]
    dbu = layout["dbu"]
    size_x, size_y = macro_size(macros, master)
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return (x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)


# --------------------------------------------------------------------------
# ECO cells
# --------------------------------------------------------------------------

START_RELEASE = "1.0"
ECO_RELEASE = "1.1"

# class, colour, in drawing order
KEPT = (f"{START_RELEASE} cells in place", 0xd9d9d9)
DECAPS = ("decaps", 0xa1d99b)
REPAIR = ("repair buffers", 0x9467bd)
NEW_LOGIC = ("new logic of the patch", 0xe8590c)
SPARES = ("spare cells", 0x1f4fa0)
ECO_CLASSES = [KEPT, DECAPS, REPAIR, NEW_LOGIC, SPARES]

# The repair commands name the buffers they insert after the kind of fix.
REPAIR_NAME = re.compile(r"(hold|rebuffer|load_slew|fanout|split|clone|wire|max_length)\d+$")
SPARE_CLUSTER = re.compile(r"spare_(\d+)_")


def eco_classes(before, after, settings, macros):
    """Class of every standard cell of the ECO other than fill, and the counts."""
    fill = setting(settings, "fill_cells", list)
    sram_pattern = setting(settings, "sram_pattern")
    start = {name: entry for name, entry in before["components"].items() if entry[0] not in fill}

    # The patch's new cells have the prefix eco_, except its registers, which
    # keep the names that synthesis gives them. A register that synthesis
    # named anew keeps the master and place of its 1.0 cell, so it is no new
    # cell.
    removed = {entry: name for name, entry in start.items() if name not in after["components"]}
    renamed = 0

    cells = {}
    counts = Counter()
    for name, entry in after["components"].items():
        master = entry[0]
        if master in fill or fnmatch.fnmatch(master, sram_pattern):
            continue
        macro_size(macros, master)
        if name in start:
            label = KEPT[0]
        elif master.startswith("sg13g2_decap_"):
            label = DECAPS[0]
        elif name.startswith("spare_"):
            label = SPARES[0]
        elif name.startswith("eco_"):
            label = NEW_LOGIC[0]
            if name.startswith("eco_tree_"):
                counts["tree buffers"] += 1
        elif REPAIR_NAME.match(name):
            label = REPAIR[0]
        elif "." in name and entry in removed:
            label = KEPT[0]
            del removed[entry]
            renamed += 1
        elif "." in name:
            label = NEW_LOGIC[0]
            counts["registers"] += 1
        else:
            raise PictureError(f"new cell {name} ({master}) of {after['path']} is of no ECO class")
        cells[name] = label
        counts[label] += 1

    for label, _ in ECO_CLASSES:
        if counts[label] == 0:
            raise PictureError(f"no {label} in {after['path']} against {before['path']}")
    counts["renamed"] = renamed
    counts["removed"] = len(removed)
    return cells, counts


def spare_clusters(layout, macros, cells):
    boxes = {}
    for name, label in cells.items():
        match = SPARE_CLUSTER.match(name)
        if label != SPARES[0] or not match:
            continue
        x1, y1, x2, y2 = cell_box(layout, macros, name)
        box = boxes.get(match.group(1), (x1, y1, x2, y2))
        boxes[match.group(1)] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
    return [boxes[key] for key in sorted(boxes, key=int)]


# --------------------------------------------------------------------------
# Timing report
# --------------------------------------------------------------------------

def worst_setup_path(path):
    """Worst path of a max-delay report, recovery checks left out."""
    return min(setup_paths(path), key=lambda candidate: candidate["slack"])


def worst_endpoints(path, count):
    """Worst path to each of the count worst endpoints of a max-delay report."""
    chosen = []
    for candidate in sorted(setup_paths(path), key=lambda candidate: candidate["slack"]):
        if candidate["end"] not in [found["end"] for found in chosen]:
            chosen.append(candidate)
    return chosen[:count]


def setup_paths(path):
    """Paths of a max-delay report in their order, recovery checks left out."""
    if not os.path.exists(path):
        raise PictureError(f"timing report {path} not found")
    blocks = re.split(r"^Startpoint: ", open(path).read(), flags=re.M)[1:]
    if not blocks:
        raise PictureError(f"no path in the timing report {path}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        endpoint = re.search(r"^Endpoint: (\S+)[ \t]*\n?\s*\((.*)\)", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        arrival = block.find("data arrival time")
        if not (endpoint and kind and slack and group) or arrival < 0:
            raise PictureError(f"unparsed path from {start} in {path}")
        if kind.group(1) != "max":
            raise PictureError(f"{path} is not a setup report: path from {start} is of type {kind.group(1)}")
        if "recovery" in endpoint.group(2) or "removal" in endpoint.group(2):
            continue
        points = []
        for line in block[:arrival].split("\n"):
            match = re.search(r"[\^v] (\S+) \((\S+)\)\s*$", line)
            if not match:
                continue
            name, kind_or_master = match.groups()
            if kind_or_master in ("in", "out"):
                points.append(("port", name))
            else:
                points.append(("cell", name.rsplit("/", 1)[0]))
        names = [name for _, name in points]
        if start not in names:
            raise PictureError(f"path from {start} in {path} never reaches its startpoint")
        points = points[names.index(start):]
        unique = []
        for point in points:
            if not unique or unique[-1] != point:
                unique.append(point)
        paths.append({"start": start, "end": endpoint.group(1), "slack": float(slack.group(1)),
                      "state": slack.group(2), "group": group.group(1).strip(), "points": unique})
    if not paths:
        raise PictureError(f"no setup path in the timing report {path}")
    return paths


def path_locations(layout, macros, path):
    dbu = layout["dbu"]
    locations = []
    for kind, name in path["points"]:
        if kind == "port":
            if name not in layout["pins"]:
                raise PictureError(f"port {name} of the worst path not in {layout['path']}")
            x1, y1, x2, y2 = layout["pins"][name]
            locations.append(((x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu))
        else:
            if name not in layout["components"]:
                raise PictureError(f"cell {name} of the worst path not in {layout['path']}")
            x1, y1, x2, y2 = cell_box(layout, macros, name)
            locations.append(((x1 + x2) / 2, (y1 + y2) / 2))
    return locations


# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

class Canvas:
    """Shapes in microns on layers of one colour each, saved as a PNG."""

    def __init__(self, plan, bottom_margin, left_margin):
        x1, y1, x2, y2 = plan["die"]
        self.scale = (WIDTH_PX - LEGEND_PX) / (x2 - x1 + left_margin + 40)
        self.char = CHAR_PX / self.scale
        self.line = LINE_PX / self.scale
        title = 4 * self.line
        self.box = db.DBox(x1 - left_margin, y1 - bottom_margin,
                           x2 + 40 + LEGEND_PX / self.scale, y2 + title)
        self.legend_x = x2 + 40
        self.title_y = y2 + title - 1.6 * self.line
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_layer = None

    def style(self, fill, frame=None, width=1):
        index = len(self.styles) + 1
        layer = self.layout.layer(index, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return layer

    def rectangle(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def frame(self, layer, points, width):
        closed = points + points[:2]
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in closed], width))

    def circle(self, layer, x, y, radius):
        self.top.shapes(layer).insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 32))

    def wire(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width, 0, 0, True))

    def text(self, x, y, string, backing=False):
        if self.text_layer is None:
            self.backing_layer = self.style(0xffffff)
            self.text_layer = self.style(0xffffff)
        if backing:
            pad = 3 / self.scale
            self.rectangle(self.backing_layer, (x - pad, y - pad, x + len(string) * self.char + pad,
                                                y + 14 / self.scale + pad))
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(self.text_layer).insert(text)

    def text_centered(self, x, y, string, backing=False):
        self.text(x - len(string) * self.char / 2, y - 7 / self.scale, string, backing)

    def save(self, path, comment):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.show_layout(self.layout, False)
        for index, fill, frame, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(WIDTH_PX * self.box.height() / self.box.width())
        temporary = path + ".tmp.png"
        view.save_image_with_options(temporary, WIDTH_PX, height, 0, 1, 1, self.box, False)
        add_png_comment(temporary, comment)
        os.replace(temporary, path)


def add_png_comment(path, comment):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise PictureError(f"{path} is not a PNG")
    body = b"Comment\x00" + comment.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # after the IHDR chunk, which is 8 + 4 + 4 + 13 + 4 bytes from the start
    open(path, "wb").write(data[:33] + chunk + data[33:])


def draw_floorplan(canvas, plan, solid_srams=True):
    x1, y1, x2, y2 = plan["die"]
    notch = canvas.style(0xe8e8e8, frame=0x404040)
    canvas.rectangle(notch, plan["notch"])
    if solid_srams:
        sram = canvas.style(0xd0d0d0, frame=0x303030, width=2)
        for _, box in plan["srams"]:
            canvas.rectangle(sram, box)
    else:
        sram = canvas.style(0x000000)
        for _, box in plan["srams"]:
            canvas.frame(sram, corners(box), 3 / canvas.scale)
    outline = canvas.style(0x000000)
    notch_x1, notch_y1, _, _ = plan["notch"]
    canvas.frame(outline, [(x1, y1), (x2, y1), (x2, notch_y1), (notch_x1, notch_y1), (notch_x1, y2), (x1, y2)],
                 1.5 / canvas.scale)
    return {"sram": sram, "notch": notch}


def corners(box):
    x1, y1, x2, y2 = box
    return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


def label_floorplan(canvas, plan, notch_state, backing):
    for name, box in plan["srams"]:
        canvas.text_centered((box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                             f"SRAM {name.rsplit('.', 1)[0]}", backing)
    notch = plan["notch"]
    centre_x, centre_y = (notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2
    canvas.text_centered(centre_x, centre_y + canvas.line / 2, f"notch, {notch_state}")
    canvas.text_centered(centre_x, centre_y - canvas.line / 2, "(demapper of the modem top)")


def draw_title(canvas, lines):
    for index, line in enumerate(lines):
        canvas.text(canvas.box.left + 10 / canvas.scale, canvas.title_y - index * canvas.line, line)


class Legend:
    def __init__(self, canvas):
        self.canvas = canvas
        self.x = canvas.legend_x
        self.y = canvas.title_y - 2.5 * canvas.line

    def heading(self, string):
        self.y -= 0.4 * self.canvas.line
        self.canvas.text(self.x, self.y, string)
        self.y -= self.canvas.line

    def entry(self, layer, string, shape="box"):
        canvas = self.canvas
        size = 12 / canvas.scale
        x, y = self.x + 4 / canvas.scale, self.y
        if shape == "box":
            canvas.rectangle(layer, (x, y, x + 2 * size, y + size))
        elif shape == "frame":
            canvas.frame(layer, corners((x, y, x + 2 * size, y + size)), 2 / canvas.scale)
        elif shape == "tick":
            canvas.rectangle(layer, (x, y + size / 2 - 2 / canvas.scale, x + 2 * size, y + size / 2 + 2 / canvas.scale))
        elif shape == "line":
            canvas.wire(layer[0], [(x, y + size / 2), (x + 2 * size, y + size / 2)], 8 / canvas.scale)
            canvas.wire(layer[1], [(x, y + size / 2), (x + 2 * size, y + size / 2)], 3 / canvas.scale)
        elif shape == "start":
            canvas.circle(layer[0], x + size, y + size / 2, 8 / canvas.scale)
            canvas.circle(layer[1], x + size, y + size / 2, 6 / canvas.scale)
        elif shape == "end":
            half = 7 / canvas.scale
            canvas.rectangle(layer[0], (x + size - half - 2 / canvas.scale, y + size / 2 - half - 2 / canvas.scale,
                                        x + size + half + 2 / canvas.scale, y + size / 2 + half + 2 / canvas.scale))
            canvas.rectangle(layer[1], (x + size - half, y + size / 2 - half, x + size + half, y + size / 2 + half))
        self.canvas.text(x + 2 * size + 8 / canvas.scale, y, string)
        self.y -= self.canvas.line

    def note(self, string):
        self.canvas.text(self.x + 4 / self.canvas.scale, self.y, string)
        self.y -= self.canvas.line


def path_styles(canvas):
    """Layers of a timing path: halo, wire, start and end."""
    halo = canvas.style(0xffffff)
    wire = canvas.style(0x000000)
    start_fill = canvas.style(0x00c000, frame=0x000000)
    end_fill = canvas.style(0xff2020, frame=0x000000)
    return halo, wire, start_fill, end_fill


def draw_path(canvas, styles, locations):
    halo, wire, start_fill, end_fill = styles
    canvas.wire(halo, locations, 8 / canvas.scale)
    canvas.wire(wire, locations, 3 / canvas.scale)
    for x, y in locations[1:-1]:
        canvas.circle(wire, x, y, 3 / canvas.scale)
    canvas.circle(wire, *locations[0], 9 / canvas.scale)
    canvas.circle(start_fill, *locations[0], 7 / canvas.scale)
    half = 8 / canvas.scale
    x, y = locations[-1]
    canvas.rectangle(wire, (x - half - 2 / canvas.scale, y - half - 2 / canvas.scale,
                            x + half + 2 / canvas.scale, y + half + 2 / canvas.scale))
    canvas.rectangle(end_fill, (x - half, y - half, x + half, y + half))


def source_line(label, path, run):
    return f"{label} {path}" + (f" (run {run})" if run else "")


# --------------------------------------------------------------------------
# Units picture
# --------------------------------------------------------------------------

def draw_units(arguments, settings, macros):
    layout = read_def(arguments.def_file, with_nets=True)
    plan = floorplan(layout, settings, macros)
    cells, counts = classify(layout, settings, macros)
    path = worst_setup_path(arguments.timing)
    locations = path_locations(layout, macros, path)

    canvas = Canvas(plan, bottom_margin=60, left_margin=60)
    channel = canvas.style(0xd6e6f5, frame=0x1f4fa0, width=2)
    for _, box in plan["channels"]:
        canvas.rectangle(channel, box)

    classes = [(label, colour) for label, _, colour in UNITS + [SMALL_LOGIC]] + [CLOCK_TREE, NO_UNIT]
    layers = {}
    for label, colour in classes:
        frame = 0x808080 if label == NO_UNIT[0] else None
        layers[label] = canvas.style(colour, frame=frame)
    for name, label in cells.items():
        canvas.rectangle(layers[label], cell_box(layout, macros, name))

    floorplan_layers = draw_floorplan(canvas, plan)
    pin_layers = draw_pins(canvas, layout, plan)

    halo, wire, start_fill, end_fill = styles = path_styles(canvas)
    draw_path(canvas, styles, locations)

    label_floorplan(canvas, plan, "kept empty", backing=False)

    draw_title(canvas, [
        f"{arguments.top}: standard cells by unit and the worst setup path",
        source_line("cells from", arguments.def_file, arguments.run),
        f"path from {arguments.timing}",
    ])

    legend = Legend(canvas)
    legend.heading("Standard cells by unit (count)")
    for label, _ in classes:
        if counts[label] or label != NO_UNIT[0]:
            legend.entry(layers[label], f"{label:<34}{counts[label]:>6}")
    legend.note("Buffers take the unit of their neighbours.")
    legend.heading("Floorplan")
    legend.entry(floorplan_layers["sram"], "SRAM")
    legend.entry(channel, "channel between an SRAM pair")
    legend.entry(floorplan_layers["notch"], "notch, kept empty")
    legend.heading("Pins")
    for (label, _, _), layer in zip(PIN_GROUPS, pin_layers):
        legend.entry(layer, label, shape="tick")
    legend.heading(f"Worst setup path, slack {path['slack']:+.3f} ns")
    cells_on_path = sum(1 for kind, _ in path["points"] if kind == "cell")
    legend.entry((halo, wire), f"through {cells_on_path} cells, group {path['group']}", shape="line")
    legend.entry((wire, start_fill), f"start {path['start']}", shape="start")
    legend.entry((wire, end_fill), f"end   {path['end']}", shape="end")

    canvas.save(arguments.png, f"Generated by {SCRIPT} from {arguments.def_file} and {arguments.timing}")
    print(f"units: {len(cells)} cells, " + ", ".join(f"{label} {counts[label]}" for label, _ in classes if counts[label]))
    print(f"worst setup path: {path['start']} to {path['end']}, slack {path['slack']:+.4f} ns ({path['state']}), "
          f"{len(locations)} points")
    print(f"wrote {arguments.png}")


# --------------------------------------------------------------------------
# ECO picture
# --------------------------------------------------------------------------

def draw_eco(arguments, settings, macros):
    before = read_def(arguments.start_def, with_nets=False)
    layout = read_def(arguments.def_file, with_nets=False)
    plan = floorplan(layout, settings, macros)
    cells, counts = eco_classes(before, layout, settings, macros)
    clusters = spare_clusters(layout, macros, cells)
    if arguments.paths < 1:
        raise PictureError(f"--paths {arguments.paths} draws no path")
    paths = worst_endpoints(arguments.timing, arguments.paths)
    locations = [path_locations(layout, macros, path) for path in paths]

    canvas = Canvas(plan, bottom_margin=30, left_margin=30)
    layers = {label: canvas.style(colour) for label, colour in ECO_CLASSES}
    for name, label in cells.items():
        canvas.rectangle(layers[label], cell_box(layout, macros, name))

    # Each cluster is framed, because its few cells are hard to see alone.
    cluster_frame = canvas.style(SPARES[1])
    margin = 5 / canvas.scale
    for x1, y1, x2, y2 in clusters:
        canvas.frame(cluster_frame, corners((x1 - margin, y1 - margin, x2 + margin, y2 + margin)), 2 / canvas.scale)

    floorplan_layers = draw_floorplan(canvas, plan)

    styles = path_styles(canvas)
    for points in locations:
        draw_path(canvas, styles, points)

    label_floorplan(canvas, plan, "kept empty", backing=False)

    # Endpoints often sit close together, so a number that would cover
    # another moves up by a line.
    half = 10 / canvas.scale
    taken = []
    for number, points in enumerate(locations, 1):
        x, y = points[-1][0] + half + 3 / canvas.scale, points[-1][1] - half
        while any(abs(x - other_x) < 2 * canvas.char and abs(y - other_y) < canvas.line
                  for other_x, other_y in taken):
            y += canvas.line
        taken.append((x, y))
        canvas.text(x, y, str(number), backing=True)

    draw_title(canvas, [
        f"{arguments.top} {ECO_RELEASE}: cells of the ECO over the {START_RELEASE} layout and the worst setup paths",
        source_line("cells from", arguments.def_file, arguments.run)
        + f", {START_RELEASE} cells from {arguments.start_def}",
        f"paths from {arguments.timing}",
    ])

    legend = Legend(canvas)
    legend.heading(f"Standard cells of {ECO_RELEASE} (count)")
    for label, _ in ECO_CLASSES:
        legend.entry(layers[label], f"{label:<34}{counts[label]:>6}")
    legend.entry(cluster_frame, f"{'spare cluster':<34}{len(clusters):>6}", shape="frame")
    legend.note(f"The new logic holds {counts['registers']} registers and")
    legend.note(f"{counts['tree buffers']} clock and scan enable buffers.")
    legend.note(f"{counts['renamed']} renamed registers stay in place.")
    legend.note(f"The patch removed {counts['removed']} cells of {START_RELEASE}.")
    legend.heading("Floorplan")
    legend.entry(floorplan_layers["sram"], "SRAM")
    legend.entry(floorplan_layers["notch"], "notch, kept empty")

    halo, wire, start_fill, end_fill = styles
    legend.heading(f"Worst setup paths to {len(paths)} endpoints")
    for number, path in enumerate(paths, 1):
        on_path = [name for kind, name in path["points"] if kind == "cell"]
        new = sum(1 for name in on_path if cells.get(name, KEPT[0]) != KEPT[0])
        legend.entry((halo, wire), f"{number}  slack {path['slack']:+.3f} ns, group {path['group']}", shape="line")
        legend.note(f"   {len(on_path)} cells, {new} of them new")
        legend.entry((wire, start_fill), f"start {path['start']}", shape="start")
        legend.entry((wire, end_fill), f"end   {path['end']}", shape="end")

    canvas.save(arguments.png, f"Generated by {SCRIPT} from {arguments.start_def}, {arguments.def_file} "
                               f"and {arguments.timing}")
    print(f"eco: {len(cells)} cells, " + ", ".join(f"{label} {counts[label]}" for label, _ in ECO_CLASSES)
          + f", {len(clusters)} spare clusters, {counts['registers']} new registers, "
          f"{counts['tree buffers']} clock and scan enable buffers, {counts['renamed']} renamed, "
          f"{counts['removed']} removed")
    for number, (path, points) in enumerate(zip(paths, locations), 1):
        print(f"setup path {number}: {path['start']} to {path['end']}, slack {path['slack']:+.4f} ns "
              f"({path['state']}), {len(points)} points")
    print(f"wrote {arguments.png}")


def draw_pins(canvas, layout, plan):
    dbu = layout["dbu"]
    die_x1, die_y1, _, _ = plan["die"]
    notch_x1 = plan["notch"][0]
    length = 14 / canvas.scale
    layers = [canvas.style(colour) for _, _, colour in PIN_GROUPS]
    for name, box in layout["pins"].items():
        group = next(index for index, (_, prefixes, _) in enumerate(PIN_GROUPS)
                     if any(name.startswith(prefix) for prefix in prefixes))
        x1, y1, x2, y2 = (value / dbu for value in box)
        across = 1.2 / canvas.scale
        if x1 <= die_x1:
            tick = (x1 - length, (y1 + y2) / 2 - across, x2, (y1 + y2) / 2 + across)
        elif y1 <= die_y1:
            tick = ((x1 + x2) / 2 - across, y1 - length, (x1 + x2) / 2 + across, y2)
        elif abs(x2 - notch_x1) < 1.0:
            tick = (x1, (y1 + y2) / 2 - across, x2 + length, (y1 + y2) / 2 + across)
        else:
            tick = (x1 - across, y1 - across, x2 + across, y2 + across)
        canvas.rectangle(layers[group], tick)
    return layers


# --------------------------------------------------------------------------
# Congestion picture
# --------------------------------------------------------------------------

# lower bound of each band of usage against capacity, and its colour
BANDS = [
    (0.00, 0xffffd4), (0.50, 0xfee391), (0.60, 0xfec44f), (0.70, 0xfe9929),
    (0.80, 0xec7014), (0.90, 0xcc4c02), (1.00, 0x662506),
]


def read_gcells(path):
    if not os.path.exists(path):
        raise PictureError(f"gcell file {path} not found")
    lines = open(path).read().split("\n")
    header = lines[0].split("\t")
    if header[:4] != ["x1", "y1", "x2", "y2"] or len(header) < 6 or len(header) % 2:
        raise PictureError(f"{path}: unparsed header {lines[0][:80]}")
    layers = []
    for usage, capacity in zip(header[4::2], header[5::2]):
        if not usage.endswith("_usage") or capacity != usage[:-6] + "_capacity":
            raise PictureError(f"{path}: unparsed header {lines[0][:80]}")
        layers.append(usage[:-6])
    gcells = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        try:
            values = [float(value) for value in line.split("\t")]
        except ValueError:
            raise PictureError(f"{path} line {number}: unparsed: {line[:80]}")
        if len(values) != len(header):
            raise PictureError(f"{path} line {number}: {len(values)} fields, expected {len(header)}")
        gcells.append((tuple(values[:4]), values[4::2], values[5::2]))
    if not gcells:
        raise PictureError(f"{path} holds no gcell")
    if sum(sum(capacity) for _, _, capacity in gcells) <= 0:
        raise PictureError(f"{path} holds no capacity")
    return layers, gcells


def band_of(ratio):
    if ratio > BANDS[-1][0]:
        return len(BANDS) - 1
    return max(index for index, (low, _) in enumerate(BANDS[:-1]) if ratio >= low)


def draw_congestion(arguments, settings, macros):
    layout = read_def(arguments.def_file, with_nets=False)
    plan = floorplan(layout, settings, macros)
    layers, gcells = read_gcells(arguments.gcells)

    die = plan["die"]
    inside = [gcell for gcell in gcells if gcell[0][0] >= die[0] - 0.01 and gcell[0][2] <= die[2] + 0.01
              and gcell[0][1] >= die[1] - 0.01 and gcell[0][3] <= die[3] + 0.01]
    if len(inside) != len(gcells):
        raise PictureError(f"{len(gcells) - len(inside)} gcells of {arguments.gcells} lie outside the die")

    # Gcells in the notch are blocked on every layer and are left out of
    # the counts.
    notch = plan["notch"]
    canvas = Canvas(plan, bottom_margin=30, left_margin=30)
    band_layers = [canvas.style(colour) for _, colour in BANDS]
    over = canvas.style(0x000000)
    band_counts = Counter()
    over_layers = Counter()
    over_cells = 0
    notch_cells = 0
    usage_total = [0.0] * len(layers)
    capacity_total = [0.0] * len(layers)
    for box, usage, capacity in gcells:
        ratio = sum(usage) / sum(capacity) if sum(capacity) > 0 else 1.0
        band = band_of(ratio)
        canvas.rectangle(band_layers[band], box)
        if box[0] >= notch[0] - 0.01 and box[1] >= notch[1] - 0.01:
            notch_cells += 1
            continue
        band_counts[band] += 1
        full = [name for name, used, available in zip(layers, usage, capacity) if used > available]
        for name in full:
            over_layers[name] += 1
        for index in range(len(layers)):
            usage_total[index] += usage[index]
            capacity_total[index] += capacity[index]
        if full:
            over_cells += 1
            canvas.frame(over, corners(box), 2 / canvas.scale)

    floorplan_layers = draw_floorplan(canvas, plan, solid_srams=False)
    label_floorplan(canvas, plan, "blocked", backing=True)

    size_x = gcells[0][0][2] - gcells[0][0][0]
    size_y = gcells[0][0][3] - gcells[0][0][1]
    draw_title(canvas, [
        f"{arguments.top}: global-route usage against capacity per gcell, sum of {layers[0]} to {layers[-1]}",
        source_line("global route of", arguments.database, arguments.run),
        f"gcells from {arguments.gcells}",
    ])

    adjustments = setting(settings, "layer_adjustments", list)
    adjustments = [f"{name} {float(share):.0%}" for name, share in zip(adjustments[0::2], adjustments[1::2])]
    legend = Legend(canvas)
    legend.heading(f"Usage / capacity, gcells of {size_x:g} x {size_y:g} um")
    for index, (low, _) in enumerate(BANDS):
        if index == len(BANDS) - 1:
            label = f"over {low:.0%}"
        elif index == 0:
            label = f"below {BANDS[1][0]:.0%}"
        else:
            label = f"{low:.0%} to {BANDS[index + 1][0]:.0%}"
        legend.entry(band_layers[index], f"{label:<14}{band_counts[index]:>7} gcells")
    legend.entry(over, f"{'layer overflow':<14}{over_cells:>7} gcells", shape="frame")
    for name in layers:
        if over_layers[name]:
            legend.note(f"  {name} over capacity in {over_layers[name]} gcells")
    legend.note(f"{notch_cells} gcells in the notch not counted")
    legend.heading("Usage per layer outside the notch")
    for name, used, available in zip(layers, usage_total, capacity_total):
        legend.note(f"{name:<8}{used / available:7.1%}")
    legend.heading("Floorplan")
    legend.entry(floorplan_layers["sram"], "SRAM", shape="frame")
    legend.entry(floorplan_layers["notch"], "notch, blocked on every layer")
    legend.heading("Usage counts wires, blockages and the")
    legend.note("tracks held back by the adjustments:")
    legend.note(", ".join(adjustments[:2]))
    legend.note(", ".join(adjustments[2:]))

    canvas.save(arguments.png, f"Generated by {SCRIPT} from {arguments.gcells} and {arguments.def_file}")
    print(f"congestion: {len(gcells)} gcells, {notch_cells} in the notch, {over_cells} with a layer over capacity, "
          + ", ".join(f"{name} {used / available:.1%}" for name, used, available in
                      zip(layers, usage_total, capacity_total)))
    print(f"wrote {arguments.png}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan by unit, by congestion or by ECO cell class.")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--top", default="combiner_equalizer")
    parser.add_argument("--run", default="", help="run name for the title line")
    commands = parser.add_subparsers(dest="picture", required=True)
    units = commands.add_parser("units", help="standard cells by unit and the worst setup path")
    units.add_argument("def_file")
    units.add_argument("timing", help="setup timing report")
    units.add_argument("png")
    congestion = commands.add_parser("congestion", help="global-route usage against capacity")
    congestion.add_argument("def_file")
    congestion.add_argument("gcells", help="gcell usage file of flow/congestion.tcl")
    congestion.add_argument("png")
    congestion.add_argument("--database", required=True, help="database that was routed, for the title")
    eco = commands.add_parser("eco", help="cells of an ECO over its start layout and the worst setup paths")
    eco.add_argument("start_def", help="layout that the ECO starts from")
    eco.add_argument("def_file")
    eco.add_argument("timing", help="setup timing report")
    eco.add_argument("png")
    eco.add_argument("--paths", type=int, default=3, help="number of endpoints whose worst path is drawn")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        macros, _, _ = read_lef([setting(settings, name) for name in ("tech_lef", "cell_lef", "sram_lef")])
        if arguments.picture == "units":
            draw_units(arguments, settings, macros)
        elif arguments.picture == "eco":
            draw_eco(arguments, settings, macros)
        else:
            draw_congestion(arguments, settings, macros)
    except (PictureError, CheckError, OSError) as error:
        print(f"layout picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
