#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py
# Functional patch between two synthesized netlists
# ==========================================================================

import argparse
import os
import random
import re
import subprocess
import tempfile
from collections import defaultdict

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.!\-+*\[\]\']+|[{}():;,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def read_liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # Some views leave out the semicolon, so the value ends where the
            # next statement begins.
            end = position + 3
            while (end < len(tokens) and tokens[end] not in (";", "}")
                   and (end + 1 >= len(tokens) or tokens[end + 1] not in (":", "("))):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + (end < len(tokens) and tokens[end] == ";")
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
            continue
        position += 1
    return root


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.macro = False
        self.buffer = False
        self.tie = None


def read_masters(paths):
    masters = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root.groups:
            for cell in library.groups:
                if cell.kind != "cell":
                    continue
                master = Master(cell.args[0])
                macro = cell.attributes.get("is_macro_cell") == "true" or cell.args[0].startswith("RM_")
                for group in cell.groups:
                    if group.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        master.sequential = True
                    if group.kind in ("pin", "bus"):
                        direction = group.attributes.get("direction")
                        if direction == "input":
                            master.inputs.append(group.args[0])
                        elif direction in ("output", "inout"):
                            master.outputs.append(group.args[0])
                            if "function" in group.attributes:
                                master.functions[group.args[0]] = group.attributes["function"]
                master.gate = "clock_gating_integrated_cell" in cell.attributes
                master.macro = macro
                if master.gate or macro:
                    master.sequential = True
                if not master.sequential and len(master.outputs) == 1 and len(master.inputs) == 1:
                    function = master.functions.get(master.outputs[0], "")
                    master.buffer = function.replace("(", "").replace(")", "") == master.inputs[0]
                if not master.inputs and len(master.outputs) == 1:
                    function = master.functions.get(master.outputs[0], "")
                    if function in ("0", "1"):
                        master.tie = int(function)
                masters[master.name] = master
    return masters


def family(name):
    return re.sub(r"_\d+$", "", name)


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = {}
        self.read(path)
        self.connect()
        self.keys()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def expression(start):
            # Returns the bits of a port expression, most significant first.
            token = tokens[start]
            if token == ")":
                return [], start
            if token == "{":
                bits = []
                start += 1
                while tokens[start] != "}":
                    part, start = expression(start)
                    bits.extend(part)
                    if tokens[start] == ",":
                        start += 1
                return bits, start + 1
            constant = re.match(r"(\d+)'([bBhH])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                width = int(constant.group(1))
                digits = constant.group(3).replace("_", "")
                value = int(digits, 2 if constant.group(2) in "bB" else 16)
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], start + 1
            base = name(token)
            if tokens[start + 1] == "[" and not token.startswith("\\"):
                high = int(tokens[start + 2])
                if tokens[start + 3] == ":":
                    low = int(tokens[start + 4])
                    step = -1 if high >= low else 1
                    return [f"{base}[{bit}]" for bit in range(high, low + step, step)], start + 6
                return [f"{base}[{high}]"], start + 4
            if base in self.buses:
                high, low = self.buses[base]
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)], start + 1
            return [base], start + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    position = tokens.index(";", position)
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                bounds = None
                if declaration and declaration[0] == "[":
                    bounds = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for item in declaration:
                    if item == ",":
                        continue
                    item = name(item)
                    if bounds:
                        self.buses[item] = bounds
                    if token != "wire":
                        self.ports[item] = token
                        if bounds:
                            high, low = bounds
                            step = -1 if high >= low else 1
                            self.port_bits[item] = [f"{item}[{bit}]" for bit in range(high, low + step, step)]
                        else:
                            self.port_bits[item] = [item]
                position = end + 1
                continue
            if token == "assign":
                raise SystemExit(f"{path}: assign statements are not supported")
            master = token
            instance = name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise SystemExit(f"{path}: cannot read the instance near {master} {instance}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"{path}: {instance} has a connection by position")
                pin = tokens[position + 1]
                bits, position = expression(position + 3)
                if tokens[position] != ")":
                    raise SystemExit(f"{path}: cannot read pin {pin} of {instance}")
                position += 1
                pins[pin] = bits
            position += 2
            if master not in self.masters:
                raise SystemExit(f"{path}: {instance} is a {master}, which no Liberty file gives")
            self.instances[instance] = (master, pins)

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for bit in self.port_bits[port]:
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads[bit].append(("port", bit, None))
        for instance, (master_name, pins) in self.instances.items():
            master = self.masters[master_name]
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin in master.outputs:
                        if bit in self.driver:
                            raise SystemExit(f"{self.path}: net {bit} has two drivers")
                        self.driver[bit] = ("cell", instance, pin_bit)
                    else:
                        self.loads[bit].append(("cell", instance, pin_bit))

    def keys(self):
        # Synthesis names a register after its RTL name and then its kind
        # ($_DFFE_PN0P_ and so on), which changes with its reset or enable.
        # A register is known by the RTL name where that is unique.
        bases = defaultdict(list)
        for instance, (master_name, _) in self.instances.items():
            if self.masters[master_name].sequential:
                bases[instance.split("$")[0]].append(instance)
        self.key = {}
        self.by_key = {}
        for base, instances in bases.items():
            for instance in instances:
                key = base if len(instances) == 1 else instance
                self.key[instance] = key
                self.by_key[key] = instance

    def input_pins(self, instance):
        master_name, pins = self.instances[instance]
        master = self.masters[master_name]
        result = []
        for pin, bits in pins.items():
            if pin in master.inputs:
                for index, bit in enumerate(bits):
                    result.append((pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", bit))
        return result

    def is_sequential(self, instance):
        return self.masters[self.instances[instance][0]].sequential


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

class Simulator:
    """Random values on every leaf, shared by the netlists that are compared.

    Leaves are register, clock gate and SRAM outputs by instance and pin,
    input ports by name and constants. Each net gets one bit for each
    pattern. Half of the patterns draw every leaf at even odds, the other
    half lean each leaf towards 0 or 1 at 7 to 1, so that conditions on many
    bits at once are met too.
    """

    BLOCK = 1024

    def __init__(self, blocks, seed):
        self.random = random.Random(seed)
        self.blocks = blocks
        self.width = blocks * self.BLOCK
        self.mask = (1 << self.width) - 1
        self.leaves = {}
        self.trees = {}

    def leaf(self, key):
        if key not in self.leaves:
            value = 0
            for block in range(self.blocks):
                bits = self.random.getrandbits(self.BLOCK)
                if block % 2:
                    other = self.random.getrandbits(self.BLOCK) & self.random.getrandbits(self.BLOCK)
                    bits = bits & other if self.random.getrandbits(1) else bits | ~other & (1 << self.BLOCK) - 1
                value |= bits << (block * self.BLOCK)
            self.leaves[key] = value
        return self.leaves[key]

    def nets(self, netlist):
        masters = netlist.masters
        values = {}
        for net in list(netlist.driver) + list(netlist.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    values[current] = self.mask if current[3] == "1" else 0
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                kind, instance, pin = driver
                if kind == "port":
                    values[current] = self.leaf(("port", instance))
                    stack.pop()
                    continue
                master = masters[netlist.instances[instance][0]]
                if master.tie is not None:
                    values[current] = self.mask if master.tie else 0
                    stack.pop()
                    continue
                if master.sequential:
                    values[current] = self.leaf(("cell", netlist.key.get(instance, instance), pin))
                    stack.pop()
                    continue
                inputs = netlist.input_pins(instance)
                waiting = [bit for _, bit in inputs if bit not in values]
                if waiting:
                    if len(stack) > 2 * len(netlist.driver) + 16:
                        raise SystemExit(f"{netlist.path}: combinational loop through {instance}")
                    stack.extend(waiting)
                    continue
                stack.pop()
                if master.name not in self.trees:
                    self.trees[master.name] = {output: parse_function(text) for output, text in master.functions.items()}
                if pin not in self.trees[master.name]:
                    raise SystemExit(f"{master.name} has no function for {pin}")
                pin_values = {input_pin: values[bit] for input_pin, bit in inputs}
                values[current] = evaluate(self.trees[master.name][pin], pin_values, self.mask)
        return values


# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------

class Prover:
    """Proves nets of two netlists equal where the patterns agree on them.

    The cones of both go into one BLIF miter with shared leaves, which ABC
    sweeps with fraig. An output that the sweep leaves open is tried alone
    with iprove. What stays undecided counts as unequal.
    """

    def __init__(self, old, new, command, folder):
        self.old = old
        self.new = new
        self.command = command
        self.folder = folder
        self.leaves = {}
        self.rows = {}

    def cell_rows(self, master, pin):
        if (master.name, pin) not in self.rows:
            tree = parse_function(master.functions[pin])
            rows = []
            for row in range(1 << len(master.inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(master.inputs)}
                if evaluate(tree, values, 1):
                    rows.append("".join(str((row >> index) & 1) for index in range(len(master.inputs))))
            self.rows[(master.name, pin)] = rows
        return self.rows[(master.name, pin)]

    def leaf(self, key):
        return self.leaves.setdefault(key, f"l{len(self.leaves)}")

    def cones(self, netlist, nets, tag):
        """BLIF lines of the cones of nets, and the BLIF name of each net."""
        names = {}

        def name(net):
            if net not in names:
                names[net] = f"{tag}{len(names)}"
            return names[net]

        lines = []
        done = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            if net.startswith("1'b"):
                lines.append(f".names {name(net)}" + ("\n1" if net[3] == "1" else ""))
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                lines.append(f".names {name(net)}")
                continue
            kind, instance, pin = driver
            if kind == "port":
                lines.append(f".names {self.leaf(('port', instance))} {name(net)}\n1 1")
                continue
            master = netlist.masters[netlist.instances[instance][0]]
            if master.tie is not None:
                lines.append(f".names {name(net)}" + ("\n1" if master.tie else ""))
                continue
            if master.sequential:
                key = ("cell", netlist.key.get(instance, instance), pin)
                lines.append(f".names {self.leaf(key)} {name(net)}\n1 1")
                continue
            inputs = dict(netlist.input_pins(instance))
            order = [inputs[input_pin] for input_pin in master.inputs]
            rows = self.cell_rows(master, pin)
            lines.append(f".names {' '.join(name(bit) for bit in order)} {name(net)}"
                         + "".join(f"\n{row} 1" for row in rows))
            stack.extend(order)
        return lines, [name(net) for net in nets]

    def write(self, path, pairs):
        self.leaves = {}
        old_lines, old_names = self.cones(self.old, [pair[0] for pair in pairs], "a")
        new_lines, new_names = self.cones(self.new, [pair[1] for pair in pairs], "b")
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(sorted(self.leaves.values())) + "\n")
            handle.write(".outputs " + " ".join(f"d{index}" for index in range(len(pairs))) + "\n")
            handle.write("\n".join(old_lines + new_lines) + "\n")
            for index, (old_name, new_name) in enumerate(zip(old_names, new_names)):
                handle.write(f".names {old_name} {new_name} d{index}\n10 1\n01 1\n")
            handle.write(".end\n")

    def abc(self, script):
        try:
            result = subprocess.run([self.command, "-c", script], capture_output=True, text=True)
        except FileNotFoundError:
            raise SystemExit(f"{self.command} is not installed, and the endpoints cannot be proved")
        if result.returncode != 0:
            raise SystemExit(f"{self.command} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
        return result.stdout

    def equal(self, pairs):
        """One flag for each pair of nets: True where proved equal."""
        if not pairs:
            return []
        miter = os.path.join(self.folder, "miter.blif")
        swept = os.path.join(self.folder, "swept.blif")
        self.write(miter, pairs)
        self.abc(f"read {miter}; strash; fraig; write_blif {swept}")
        text = open(swept).read().replace("\\\n", " ")
        zero = set()
        for match in re.finditer(r"^\.names (\S+)\n((?:[^.\n].*\n)*)", text, flags=re.M):
            if match.group(2).strip() in ("", "0"):
                zero.add(match.group(1))
        if not re.search(r"^\.outputs ", text, flags=re.M):
            raise SystemExit(f"{swept}: no outputs")
        proved = [f"d{index}" in zero for index in range(len(pairs))]
        single = os.path.join(self.folder, "single.blif")
        for index, pair in enumerate(pairs):
            if proved[index]:
                continue
            self.write(single, [pair])
            answer = self.abc(f"read {single}; strash; iprove")
            proved[index] = "UNSATISFIABLE" in answer
        return proved


def endpoints(netlist):
    """Every sequential input pin and output port, with its instance and net."""
    result = {}
    for instance, (master_name, _) in netlist.instances.items():
        if not netlist.masters[master_name].sequential:
            continue
        for pin_bit, bit in netlist.input_pins(instance):
            result[("cell", netlist.key[instance], pin_bit)] = (instance, bit)
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.port_bits[port]:
                result[("port", bit, None)] = (bit, bit)
    return result


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

def tcl(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"the name {text!r} cannot be written into the Tcl patch")
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, layout, prefix, scan_twins, simulator, prover):
        self.old = old
        self.prover = prover
        self.new = new
        self.prefix = prefix
        self.scan_twins = scan_twins
        self.width = simulator.width
        self.old_values = simulator.nets(old)
        self.new_values = simulator.nets(new)
        self.layout_nets = {}
        if layout is not None:
            self.index_layout(layout, simulator.nets(layout))

    def matchable(self, value):
        # A net that is almost always 0 or 1 in the patterns is never taken
        # for another, because the patterns say little about it.
        ones = value.bit_count()
        return min(ones, self.width - ones) >= self.width // 256

    def index_layout(self, layout, values):
        # Nets of the layout that new cells may load: driven by logic or a
        # register, not by a buffer, a delay cell or a tie, and off the
        # clock tree.
        clock_nets = set()
        for instance, (master_name, _) in layout.instances.items():
            master = layout.masters[master_name]
            if master.sequential:
                for pin_bit, bit in layout.input_pins(instance):
                    if self.clock_pin(instance, pin_bit, layout):
                        clock_nets.add(bit)
        for net, value in values.items():
            driver = layout.driver.get(net)
            if driver is None or driver[0] != "cell" or net in clock_nets or not self.matchable(value):
                continue
            master = layout.masters[layout.instances[driver[1]][0]]
            if master.buffer or master.tie is not None or not master.outputs:
                continue
            if value not in self.layout_nets or net < self.layout_nets[value]:
                self.layout_nets[value] = net

    def layout_net(self, net):
        value = self.new_values[net]
        if self.matchable(value):
            return self.layout_nets.get(value)
        return None

    def source(self, net):
        """What a net of the new netlist becomes in the layout."""
        if net.startswith("1'b"):
            return ("constant", net[3])
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"{self.new.path}: net {net} has no driver")
        kind, instance, pin = driver
        if kind == "port":
            return ("port", instance)
        master = self.new.masters[self.new.instances[instance][0]]
        if master.tie is not None:
            return ("constant", str(master.tie))
        if master.sequential:
            return ("cell", instance, pin)
        reused = self.layout_net(net)
        if reused is not None:
            self.reused.add(reused)
            self.reused_pairs.add((reused, net))
            return ("old", reused)
        self.copy(instance)
        return ("net", self.prefix + net)

    def copy(self, instance):
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in self.cells:
                continue
            master_name, pins = self.new.instances[current]
            master = self.new.masters[master_name]
            name = self.prefix + current
            self.cells[current] = (name, master_name)
            for pin, bits in pins.items():
                bit = bits[0] if bits else None
                if bit is None:
                    continue
                if pin in master.outputs:
                    if self.new.loads.get(bit):
                        self.nets.add(self.prefix + bit)
                        self.pins.append((name, pin, ("net", self.prefix + bit)))
                    continue
                driver = None if bit.startswith("1'b") else self.new.driver.get(bit)
                if driver and driver[0] == "cell":
                    driver_master = self.new.masters[self.new.instances[driver[1]][0]]
                    if (not driver_master.sequential and driver_master.tie is None
                            and self.layout_net(bit) is None):
                        stack.append(driver[1])
                        self.pins.append((name, pin, ("net", self.prefix + bit)))
                        continue
                self.pins.append((name, pin, self.source(bit)))

    def build(self, forced, layout_prover):
        self.classify(forced)
        # Layout nets are taken for new ones on the patterns' word, and each
        # is then proved. Where a proof fails, that net is struck off and the
        # patch is built again, until every net taken is proved.
        self.struck = 0
        while True:
            self.assemble()
            pairs = sorted(self.reused_pairs)
            if not pairs:
                return
            proved = layout_prover.equal(pairs)
            failed = [pair for pair, equal in zip(pairs, proved) if not equal]
            if not failed:
                return
            for layout_net, net in failed:
                self.layout_nets.pop(self.new_values[net], None)
            self.struck += len(failed)

    def classify(self, forced):
        old_points = endpoints(self.old)
        new_points = endpoints(self.new)
        self.renamed = []
        for key, instance in sorted(self.new.by_key.items()):
            old_instance = self.old.by_key.get(key)
            if old_instance is None:
                continue
            old_master = self.old.instances[old_instance][0]
            new_master = self.new.instances[instance][0]
            if family(old_master) != family(new_master):
                raise SystemExit(f"{instance} is a {old_master} in the old netlist and a {new_master} in the new one")
            if old_instance != instance:
                self.renamed.append((old_instance, instance))

        unknown = forced - {(instance, point[2]) for point, (instance, _) in new_points.items()}
        if unknown:
            raise SystemExit(f"forced endpoints that the new netlist lacks: {sorted(unknown)[:5]}")

        # An endpoint whose values differ in the patterns has changed. One
        # whose values agree has not, if the prover shows it for all values.
        differ = []
        agree = []
        for point, (instance, net) in sorted(new_points.items()):
            kind, _, pin = point
            if kind == "cell" and point[1] not in self.old.by_key:
                continue
            if point not in old_points or (instance, pin) in forced:
                differ.append((point, instance, net))
            elif self.old_values[old_points[point][1]] != self.new_values[net]:
                differ.append((point, instance, net))
            else:
                agree.append((point, instance, net))
        proved = self.prover.equal([(old_points[point][1], net) for point, _, net in agree])
        self.unproved = [entry for entry, equal in zip(agree, proved) if not equal]
        self.proved = len(agree) - len(self.unproved)
        self.differ = differ + self.unproved

    def assemble(self):
        self.cells = {}
        self.nets = set()
        self.pins = []
        self.reused = set()
        self.reused_pairs = set()

        self.changed = []
        self.clock_moves = []
        for point, instance, net in self.differ:
            kind, _, pin = point
            target = ("cell", instance, pin) if kind == "cell" else ("port", instance)
            if kind == "cell" and self.clock_pin(instance, pin):
                self.clock_moves.append((instance, pin, self.clock_source(self.new, net)))
                continue
            self.changed.append((target, self.source(net)))

        self.added_registers = []
        for key, instance in sorted(self.new.by_key.items()):
            if key in self.old.by_key:
                continue
            master_name, pins = self.new.instances[instance]
            master = self.new.masters[master_name]
            if master.gate:
                layout_master = master_name
            elif master_name in self.scan_twins:
                layout_master = self.scan_twins[master_name]
            else:
                raise SystemExit(f"new sequential cell {instance} ({master_name}) is neither a register "
                                 f"with a scan twin nor a clock gate; a renamed macro needs --same")
            connections = []
            clock = None
            for pin_bit, bit in self.new.input_pins(instance):
                if self.clock_pin(instance, pin_bit, self.new):
                    clock = self.clock_source(self.new, bit)
                else:
                    connections.append((pin_bit, self.source(bit)))
            outputs = [(pin, bits[0]) for pin, bits in pins.items() if pin in master.outputs and bits and bits[0]]
            self.added_registers.append((instance, layout_master, clock, connections, outputs))

        self.removed_registers = []
        for key, instance in sorted(self.old.by_key.items()):
            if key in self.new.by_key:
                continue
            master_name = self.old.instances[instance][0]
            if self.old.masters[master_name].macro:
                raise SystemExit(f"macro {instance} is not in the new netlist; a renamed macro needs --same")
            self.removed_registers.append(instance)

    def clock_pin(self, instance, pin, netlist=None):
        netlist = netlist or self.new
        master = netlist.masters[netlist.instances[instance][0]]
        return master.sequential and pin in ("CLK", "A_CLK", "B_CLK") and pin in master.inputs

    def clock_source(self, netlist, net):
        # The clock of a register is named by the cell or port at the root
        # of its branch, past the buffers that synthesis put on it.
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                raise SystemExit(f"{netlist.path}: clock net {net} has no driver")
            kind, instance, pin = driver
            if kind == "port":
                return ("port", instance)
            master = netlist.masters[netlist.instances[instance][0]]
            if not master.buffer:
                return ("cell", instance, pin)
            net = netlist.input_pins(instance)[0][1]

    def write(self, path):
        def source_text(source):
            return "{" + " ".join(tcl(part) for part in source) + "}"

        lines = [
            "# " + "=" * 74,
            "# patch.tcl",
            "# Functional patch, generated by scripts/eco_patch.py",
            "# " + "=" * 74,
            "",
            f"set patch_prefix {tcl(self.prefix)}",
            "",
            "# registers that synthesis names anew: old name, new name",
            "set patch_renamed {",
            *[f"  {{{tcl(old)} {tcl(new)}}}" for old, new in self.renamed],
            "}",
            "",
            "# new cells: name master",
            "set patch_cells {",
        ]
        lines += [f"  {{{tcl(name)} {master}}}" for name, master in sorted(self.cells.values())]
        lines += ["}", "", "# new nets", "set patch_nets {"]
        lines += [f"  {tcl(net)}" for net in sorted(self.nets)]
        lines += ["}", "", "# pins of new cells: cell pin source", "set patch_pins {"]
        lines += [f"  {{{tcl(cell)} {tcl(pin)} {source_text(source)}}}" for cell, pin, source in self.pins]
        lines += ["}", "", "# new registers and clock gates: name master clock, then data pins and outputs",
                  "set patch_registers {"]
        for instance, master, clock, connections, outputs in self.added_registers:
            pins = " ".join(f"{{{tcl(pin)} {source_text(source)}}}" for pin, source in connections)
            loads = " ".join(f"{{{tcl(pin)} {tcl(self.prefix + bit)}}}" for pin, bit in outputs)
            lines.append(f"  {{{tcl(instance)} {master} {source_text(clock)} {{{pins}}} {{{loads}}}}}")
        lines += ["}", "", "# removed registers and clock gates", "set patch_removed {"]
        lines += [f"  {tcl(instance)}" for instance in self.removed_registers]
        lines += ["}", "", "# endpoints of the old layout that take a new source: endpoint source",
                  "set patch_endpoints {"]
        for target, source in self.changed:
            lines.append(f"  {{{source_text(target)} {source_text(source)}}}")
        lines += ["}", "", "# registers of the old layout on another clock: cell pin clock", "set patch_clocks {"]
        lines += [f"  {{{tcl(instance)} {pin} {source_text(clock)}}}" for instance, pin, clock in self.clock_moves]
        lines += ["}", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))

    def new_register_nets(self):
        # A new register's output is a new net, named like the other new nets.
        for _, _, _, _, outputs in self.added_registers:
            for _, bit in outputs:
                self.nets.add(self.prefix + bit)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def read_scan_twins(path):
    text = open(path).read()
    match = re.search(r"set scan_twins \{([^}]*)\}", text)
    if not match:
        raise SystemExit(f"{path}: no scan_twins")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def read_forced(path):
    forced = set()
    if path:
        for line in open(path):
            words = line.split("#")[0].split()
            if words:
                if len(words) != 2:
                    raise SystemExit(f"{path}: each line names an instance and a pin: {line.strip()}")
                forced.add(tuple(words))
    return forced


def main():
    parser = argparse.ArgumentParser(description="Writes the patch that takes a layout from one netlist to another.")
    parser.add_argument("old", help="synthesized netlist of the layout")
    parser.add_argument("new", help="synthesized netlist of the new release")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, cells and macros")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the scan twins")
    parser.add_argument("--layout", help="netlist written from the layout, whose nets may feed new cells")
    parser.add_argument("--force", help="file of endpoints (instance pin) to patch even where the patterns agree")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a register, clock gate or macro that the new netlist names otherwise")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--blocks", type=int, default=16, help="patterns, in blocks of 1024")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves the endpoints that agree")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = read_masters(args.liberty)
    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)
    layout = Netlist(args.layout, masters) if args.layout else None
    for old_name, new_name in args.same:
        if old_name not in old.key or new_name not in new.key:
            raise SystemExit(f"--same {old_name} {new_name}: no such sequential cells")
        del new.by_key[new.key[new_name]]
        new.key[new_name] = old.key[old_name]
        new.by_key[old.key[old_name]] = new_name
    for netlist in [old] + ([layout] if layout else []):
        clashes = [name for name in netlist.instances if name.startswith(args.prefix)]
        if clashes:
            raise SystemExit(f"{netlist.path} already has cells named {args.prefix}*: {clashes[:3]}")

    simulator = Simulator(args.blocks, args.seed)
    with tempfile.TemporaryDirectory() as folder:
        prover = Prover(old, new, args.abc, folder)
        layout_prover = Prover(layout, new, args.abc, folder) if layout else None
        patch = Patch(old, new, layout, args.prefix, read_scan_twins(args.settings), simulator, prover)
        patch.build(read_forced(args.force), layout_prover)
    patch.new_register_nets()
    patch.write(args.output)

    print(f"patch: {patch.proved} endpoints proved unchanged, {len(patch.unproved)} changed beyond the patterns")
    print(f"patch: {len(patch.changed)} endpoints reconnected, {len(patch.clock_moves)} clock pins moved")
    print(f"patch: {len(patch.cells)} cells added, {len(patch.nets)} nets added, "
          f"{len(patch.reused)} layout nets reused, {patch.struck} struck off unproved")
    print(f"patch: {len(patch.added_registers)} registers added, {len(patch.removed_registers)} removed, "
          f"{len(patch.renamed)} renamed")
    for instance, master, clock, _, _ in patch.added_registers:
        print(f"patch: added {instance} ({master}) on {' '.join(clock[1:])}")
    for instance in patch.removed_registers:
        print(f"patch: removed {instance}")
    for point, instance, _ in patch.unproved:
        print(f"patch: changed beyond the patterns: {instance} {point[2] or ''}")
    for target, _ in patch.changed[:40]:
        print(f"patch: endpoint {' '.join(target[1:])}")
    if len(patch.changed) > 40:
        print(f"patch: ... and {len(patch.changed) - 40} more endpoints")


if __name__ == "__main__":
    main()
