#!/usr/bin/env python3
import argparse
import fnmatch
import json
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

LANES = 1024                            # random patterns in a signature
CANDIDATES = 8                          # database nets tried for each new function
INVERTER = "INVx1_ASAP7_75t_R"
SELECT_MUX = "AO22x1_ASAP7_75t_R"        # select * cofactor + !select * old
SELECT_AND = "AND2x2_ASAP7_75t_R"
SELECT_OR = "OR2x2_ASAP7_75t_R"
HOLD_BUFFER = re.compile(r"hold\d+$")    # the name that the flow's hold repair gives its buffers
BUFFER = re.compile(r"(BUF|HB)")
MUX_TABLE = sum(1 << row for row in range(8) if (row & 1 and row >> 1 & 1) or (not row & 1 and row >> 2 & 1))


def fail(message):
    print(f"ECO CONE FAIL: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def tokens_of(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", expression)


def parse_function(expression):
    """Liberty expression to a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = tokens_of(expression)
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
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def is_output(self, pin):
        return pin in self.outputs or pin.split("[", 1)[0] in self.outputs

    def __init__(self, name, inputs, outputs, sequential):
        self.name = name
        self.inputs = sorted(inputs)
        self.outputs = outputs          # pin -> parsed function or None
        self.sequential = sequential
        self.tables = {}
        self.groups = []
        if sequential or not self.inputs or len(self.inputs) > 6:
            return
        count = len(self.inputs)
        mask = (1 << (1 << count)) - 1
        patterns = {}
        for i, pin in enumerate(self.inputs):
            value = 0
            for row in range(1 << count):
                if row >> i & 1:
                    value |= 1 << row
            patterns[pin] = value
        for pin, tree in outputs.items():
            if tree is not None:
                self.tables[pin] = evaluate(tree, patterns, mask)
        # Pins that can be swapped without changing any output form a group, whose keys are sorted.
        parent = list(range(count))
        for i in range(count):
            for j in range(i + 1, count):
                swapped = dict(patterns)
                swapped[self.inputs[i]], swapped[self.inputs[j]] = patterns[self.inputs[j]], patterns[self.inputs[i]]
                if all(evaluate(tree, swapped, mask) == self.tables[pin]
                       for pin, tree in outputs.items() if tree is not None):
                    root_i, root_j = parent[i], parent[j]
                    parent = [root_i if p == root_j else p for p in parent]
        groups = {}
        for i, root in enumerate(parent):
            groups.setdefault(root, []).append(i)
        self.groups = list(groups.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            depth = 1
            index = match.end()
            while depth:
                close = text.find("}", index)
                opening = text.find("{", index, close)
                if opening != -1:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", head.split("timing", 1)[0])
                    tree = None
                    if function and not sequential and "VDD" not in function.group(1):
                        tree = parse_function(function.group(1))
                    outputs[pin.group(1)] = tree
            cells[name] = Cell(name, inputs, outputs, sequential)
    return cells


# NETLISTS
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def clean(name):
    """One spelling for a name from Yosys, from write_verilog and from the database dump."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_name(instance):
    return instance.split("$_", 1)[0]


def gate_name(instance):
    """The clock tree stage splits a large clock gate into clones named after it."""
    return re.sub(r"_clone\d+$", "", instance)


class Netlist:
    def __init__(self, label):
        self.label = label
        self.instances = {}             # name -> master
        self.raw = {}                   # clean name -> name as the database writes it
        self.pins = {}                  # instance -> {pin: net}
        self.inputs = {}                # net -> input port
        self.outputs = {}               # output port -> net
        self.driver = {}                # net -> (instance, pin) or ('', port)
        self.loads = {}
        self.location = {}

    def add_pin(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def finish(self, cells):
        for instance, pins in self.pins.items():
            cell = cells.get(self.instances[instance])
            for pin, net in pins.items():
                if cell is not None and cell.is_output(pin):
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for net, port in self.inputs.items():
            self.driver[net] = ("", port)


def read_verilog(path, label, cells):
    netlist = Netlist(label)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(" + IDENTIFIER + r")", text)
    if not module:
        fail(f"{path}: no module")
    widths = {}
    aliases = []
    for statement in text[module.end():].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("endmodule", "(")):
            continue
        head = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if head:
            kind, msb, lsb, names = head.groups()
            for name in re.findall(IDENTIFIER, names + " "):
                name = clean(name)
                bits = [name]
                if msb is not None:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                    widths[name] = bits
                if kind == "input":
                    netlist.inputs.update((bit, bit) for bit in bits)
                elif kind == "output":
                    netlist.outputs.update((bit, bit) for bit in bits)
                elif kind == "inout":
                    fail(f"{path}: inout port {name}")
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            aliases.append((net_reference(match.group(1), widths, path), net_reference(match.group(2), widths, path)))
            continue
        instance = re.match(r"(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement + " ", re.S)
        if not instance:
            fail(f"{path}: cannot read statement: {statement[:120]}")
        master = clean(instance.group(1))
        name = clean(instance.group(2))
        netlist.instances[name] = master
        netlist.raw[name] = name
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
            if expression == "":
                continue
            if expression.startswith("{"):
                parts = re.findall(r"\\\S+(?:\s*\[\d+\])?|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][01]", expression[1:-1])
                for i, part in enumerate(parts):
                    netlist.add_pin(name, f"{pin}[{len(parts) - 1 - i}]", net_reference(part, widths, path))
                continue
            netlist.add_pin(name, pin, net_reference(expression, widths, path))
    if aliases:
        fail(f"{path}: {len(aliases)} assign statements, which this script does not follow")
    netlist.finish(cells)
    return netlist


def net_reference(expression, widths, path):
    expression = expression.strip()
    constant = re.match(r"\d*'[bh]([01])$", expression)
    if constant:
        return "1'b" + constant.group(1)
    match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$", expression)
    if not match:
        fail(f"{path}: cannot read connection {expression}")
    name = clean(match.group(1))
    if match.group(2):
        return name + match.group(2)
    if name in widths and len(widths[name]) != 1:
        fail(f"{path}: bus {name} connected whole")
    return name


def read_dump(path, cells):
    """The database as dumped by the ECO script: I inst master x y, P inst pin net, T port net direction."""
    netlist = Netlist("database")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                name = clean(fields[1])
                netlist.instances[name] = fields[2]
                netlist.raw[name] = fields[1]
                netlist.location[name] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "P":
                netlist.add_pin(clean(fields[1]), fields[2], clean(fields[3]))
                netlist.raw[clean(fields[3])] = fields[3]
            elif fields[0] == "T":
                port = clean(fields[1])
                net = clean(fields[2])
                netlist.raw[net] = fields[2]
                if fields[3] == "INPUT":
                    netlist.inputs[net] = port
                elif fields[3] == "OUTPUT":
                    netlist.outputs[port] = net
                else:
                    fail(f"database: port {port} is {fields[3]}")
    netlist.finish(cells)
    return netlist


# STRUCTURAL KEYS
class Keys:
    """Hash-consed keys of net functions, shared by every netlist, so that equal keys mean equal logic."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.nodes = []

    def make(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def is_register(self, master):
        return master.startswith(("DFF", "SDF"))

    def is_gate(self, master):
        return master.startswith("ICG")

    def is_macro(self, master):
        cell = self.cells.get(master)
        if cell is None or self.is_register(master) or self.is_gate(master) or master.startswith("TIE"):
            return False
        return bool(cell.inputs) and not cell.tables

    def leaf(self, netlist, net, aliases):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            if net in ("1'b0", "1'b1"):
                return self.make(("const", int(net[-1])))
            return self.make(("undriven", netlist.label, net))
        if instance == "":
            return self.make(("port", pin))
        master = netlist.instances[instance]
        if self.is_register(master):
            return self.make(("register", aliases.get(instance, register_name(instance)), pin))
        if self.is_gate(master):
            return self.make(("clock_gate", gate_name(instance)))
        if master.startswith("TIELO"):
            return self.make(("const", 0))
        if master.startswith("TIEHI"):
            return self.make(("const", 1))
        cell = self.cells.get(master)
        if cell is None or cell.sequential or pin not in cell.tables:
            return self.make(("macro", instance, pin))
        return None

    def compute(self, netlist, aliases):
        keys = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in keys:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net, aliases)
                if leaf is not None:
                    keys[net] = leaf
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                cell = self.cells[netlist.instances[instance]]
                pins = netlist.pins[instance]
                missing = [pins.get(p) for p in cell.inputs if pins.get(p) not in keys]
                if None in missing:
                    fail(f"{netlist.label}: {instance} has an open input")
                if missing:
                    if len(stack) > 200000:
                        fail(f"{netlist.label}: combinational loop near {instance}")
                    stack.extend(missing)
                    continue
                stack.pop()
                children = [keys[pins[p]] for p in cell.inputs]
                keys[net] = self.gate(cell, pin, children)
        return keys

    def gate(self, cell, pin, children):
        table = cell.tables[pin]
        count = len(children)
        if count == 1 and table == 0b10:
            return children[0]
        if count == 1 and table == 0b01:
            inner = self.nodes[children[0]]
            if inner[0] == "gate" and inner[1] == 1 and inner[2] == 0b01:
                return inner[3][0]
        ordered = list(children)
        for group in cell.groups:
            values = sorted(children[i] for i in group)
            for i, value in zip(group, values):
                ordered[i] = value
        return self.make(("gate", count, table, tuple(ordered)))


# SIGNATURES
class Simulator:
    """Random patterns through the keys: a key's signature depends on its leaves only."""

    def __init__(self, keys):
        self.keys = keys
        self.values = {}
        self.mask = (1 << LANES) - 1

    def leaf_value(self, node):
        digest = hashlib.sha256(repr(node).encode()).digest()
        while len(digest) * 8 < LANES:
            digest += hashlib.sha256(digest).digest()
        return int.from_bytes(digest, "little") & self.mask

    def value(self, key):
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            node = self.keys.nodes[current]
            if node[0] == "const":
                self.values[current] = self.mask if node[1] else 0
            elif node[0] != "gate":
                self.values[current] = self.leaf_value(node)
            else:
                missing = [child for child in node[3] if child not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                count, table, children = node[1], node[2], node[3]
                result = 0
                for row in range(1 << count):
                    if not table >> row & 1:
                        continue
                    term = self.mask
                    for i, child in enumerate(children):
                        bit = self.values[child]
                        term &= bit if row >> i & 1 else ~bit & self.mask
                    result |= term
                self.values[current] = result
            stack.pop()
        return self.values[key]


# EQUIVALENCE
def prove_pairs(keys, pairs, label):
    """Pairs of keys proved equal (True) or complementary (False) by SAT sweeping in ABC. A pair left
    unproved is treated as different. In a large batch ABC gives up on some hard pairs, so the few that
    are left are tried again on their own with a higher conflict limit."""
    proved = sweep(keys, pairs, label, 5000)
    left = [pair for pair in pairs if pair not in proved and pair[0] != pair[1]]
    if 0 < len(left) <= 500:
        proved.update(sweep(keys, left, label, 200000))
    return proved


def sweep(keys, pairs, label, conflicts):
    if not pairs:
        return {}
    classes = sweep_classes(keys, {key for pair in pairs for key in pair}, label, conflicts)
    proved = {}
    for left, right in pairs:
        left_node, left_polarity = classes[left]
        right_node, right_polarity = classes[right]
        if left == right:
            proved[(left, right)] = True
        elif left_node == right_node:
            proved[(left, right)] = left_polarity == right_polarity
        elif left_node[0] == "const" and right_node[0] == "const":
            proved[(left, right)] = left_node == right_node
    return proved


def sweep_classes(keys, wanted, label, conflicts):
    """Each key's node and polarity after SAT sweeping: keys with the same node are proved equal, or
    complementary where the polarities differ."""
    wanted = sorted(wanted)
    order = []
    seen = set()
    for key in wanted:
        stack = [(key, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            node = keys.nodes[current]
            if node[0] == "gate":
                stack.extend((child, False) for child in node[3] if child not in seen)
    lines = [".model eco_cone"]
    inputs = [f"n{key}" for key in order if keys.nodes[key][0] not in ("gate", "const")]
    lines.append(".inputs " + " ".join(inputs) if inputs else ".inputs")
    lines.append(".outputs " + " ".join(f"p{key}" for key in wanted))
    for key in order:
        node = keys.nodes[key]
        if node[0] == "const":
            lines.append(f".names n{key}" + ("\n1" if node[1] else ""))
        elif node[0] == "gate":
            count, table, children = node[1], node[2], node[3]
            names = []
            for i, child in enumerate(children):
                if f"n{child}" in names:
                    lines.append(f".names n{child} n{key}_{i}\n1 1")
                    names.append(f"n{key}_{i}")
                else:
                    names.append(f"n{child}")
            rows = ["".join("1" if row >> i & 1 else "0" for i in range(count)) + " 1"
                    for row in range(1 << count) if table >> row & 1]
            lines.append(f".names {' '.join(names)} n{key}" + ("\n" + "\n".join(rows) if rows else ""))
    for key in wanted:
        lines.append(f".names n{key} p{key}\n1 1")
    lines.append(".end")

    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.blif")
        result = os.path.join(folder, "out.blif")
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; fraig -C {conflicts}; write_blif {result}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            fail(f"ABC failed on the {label} cones: {run.stdout[-500:]}{run.stderr[-500:]}")
        with open(result) as handle:
            text = handle.read().replace("\\\n", " ")

    definitions = {}
    block = None
    for line in text.splitlines():
        line = line.strip()
        if line.startswith(".names"):
            names = line.split()[1:]
            block = [names, []]
            definitions[names[-1]] = block
        elif line and not line.startswith(".") and block is not None:
            block[1].append(line)
        else:
            block = None

    def resolve(name):
        polarity = True
        for _ in range(1000):
            definition = definitions.get(name)
            if definition is None:
                return (name, ""), polarity
            names, rows = definition
            if len(names) == 1:
                return ("const", polarity == (rows == ["1"])), True
            if len(names) == 2 and rows in (["1 1"], ["0 1"]):
                polarity = polarity == (rows == ["1 1"])
                name = names[0]
                continue
            return (name, ""), polarity
        fail(f"ABC result on the {label} cones loops at {name}")

    return {key: resolve(f"p{key}") for key in wanted}


# ENDPOINTS
def anonymous_aliases(netlist, keys_table):
    """Yosys leaves a duplicated register unnamed. It is named after the named register with the same D."""
    aliases = {}
    named = {}
    first = keys_table.compute(netlist, {})
    for instance, master in netlist.instances.items():
        if keys_table.is_register(master) and not re.match(r"_\d+_$", instance):
            named.setdefault(first[netlist.pins[instance]["D"]], register_name(instance))
    for instance, master in netlist.instances.items():
        if keys_table.is_register(master) and re.match(r"_\d+_$", instance):
            key = first[netlist.pins[instance]["D"]]
            if key not in named:
                fail(f"{netlist.label}: unnamed register {instance} has no named twin")
            aliases[instance] = named[key]
    return aliases


def merge_aliases(netlist, keys_table, cells, aliases, present, simulator):
    """Synthesis merges registers with equal next state, and may merge other ones in each netlist. A
    register that the other netlist lacks is named after one that it has, with the same clock and a next
    state proved equal. Registers that read themselves are not matched."""
    aliases = dict(aliases)
    keys = keys_table.compute(netlist, aliases)
    registers = {}
    for instance, master in netlist.instances.items():
        if keys_table.is_register(master) and instance not in aliases:
            pins = netlist.pins[instance]
            registers[register_name(instance)] = (instance, keys[pins["D"]], keys[pins["CLK"]])
    missing = [name for name in registers if name not in present]
    if not missing:
        return aliases, keys
    by_signature = {}
    for name, (instance, data, clock) in registers.items():
        if name in present:
            by_signature.setdefault((simulator.value(data), clock), []).append(name)
    pairs = []
    for name in missing:
        instance, data, clock = registers[name]
        for other in by_signature.get((simulator.value(data), clock), [])[:CANDIDATES]:
            pairs.append((data, registers[other][1]))
    proved = prove_pairs(keys_table, pairs, "register")
    for name in missing:
        instance, data, clock = registers[name]
        for other in by_signature.get((simulator.value(data), clock), [])[:CANDIDATES]:
            if proved.get((data, registers[other][1])) is True:
                aliases[instance] = other
                print(f"  {netlist.label}: register {name} taken as {other}, merged in the other netlist")
                break
    return aliases, keys_table.compute(netlist, aliases)


def endpoint_nets(netlist, keys_table, aliases):
    """Endpoint name -> net, as endpoints() names them."""
    nets = {}
    for instance, master in netlist.instances.items():
        if keys_table.is_register(master) and instance not in aliases:
            nets[register_name(instance)] = netlist.pins[instance]["D"]
        elif keys_table.is_gate(master) or keys_table.is_macro(master):
            for pin, net in netlist.pins.get(instance, {}).items():
                nets[f"{instance}/{pin}"] = net
    for port, net in netlist.outputs.items():
        nets[port] = net
    return nets


def is_register_point(name, netlist):
    return "/" not in name and name not in netlist.outputs


def register_names(netlist, keys_table, aliases):
    return {register_name(instance) for instance, master in netlist.instances.items()
            if keys_table.is_register(master) and instance not in aliases}


def endpoints(netlist, keys, cells, keys_table, aliases):
    points = {}
    clocks = {}
    for instance, master in netlist.instances.items():
        pins = netlist.pins.get(instance, {})
        if keys_table.is_register(master):
            if instance in aliases:
                continue
            name = register_name(instance)
            if name in points:
                fail(f"{netlist.label}: two registers named {name}")
            points[name] = keys[pins["D"]]
            clocks[name] = keys[pins["CLK"]]
        elif keys_table.is_gate(master):
            points[f"{instance}/ENA"] = keys[pins["ENA"]]
        elif keys_table.is_macro(master):
            for pin, net in pins.items():
                if net in netlist.loads and (instance, pin) in netlist.loads[net]:
                    points[f"{instance}/{pin}"] = keys[net]
    for port, net in netlist.outputs.items():
        if not port.startswith("scan_out"):
            points[port] = keys[net]
    return points, clocks


# NAMES OF THE RTL
def rtl_names(design_path, liberty):
    """The RTL's register bits, and the names that one register bit goes by once Yosys has merged equal
    registers and their wires, from a run of its coarse stages. A register bit of the netlist keeps only
    one of those names, so that a listed register is found under any of them."""
    with open(design_path) as handle:
        design = json.load(handle)
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "names.ys")
        with open(script, "w") as handle:
            for path in liberty:
                if "SEQ" in path or "fake" in path:
                    handle.write(f"read_liberty -lib {path}\n")
            handle.write(f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design['top']} "
                         + " ".join(design["files"]) + "\n")
            handle.write(f"hierarchy -top {design['top']}\nproc\nflatten\n")
            handle.write(f"write_json {folder}/registers.json\n")
            handle.write(f"synth -top {design['top']} -flatten -run coarse:fine\n")
            handle.write(f"write_json {folder}/merged.json\n")
        run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"Yosys could not read the RTL of {design_path}: {(run.stdout + run.stderr)[-500:]}")
        registers = set()
        for group in register_bits(os.path.join(folder, "registers.json"), design["top"]):
            registers.update(group)
        groups = {}
        for group in register_bits(os.path.join(folder, "merged.json"), design["top"]):
            for name in group:
                groups.setdefault(name, set()).update(group)
    return registers, groups


def register_bits(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for i, bit in enumerate(bits):
            if isinstance(bit, int):
                index = offset + (len(bits) - 1 - i if net.get("upto") else i)
                names.setdefault(bit, []).append(f"{name}[{index}]" if len(bits) > 1 else name)
    for cell in module["cells"].values():
        if "dff" in cell["type"].lower():
            for bit in cell["connections"].get("Q", []):
                if isinstance(bit, int) and bit in names:
                    yield names[bit]


class Expected:
    """The entries of registers.txt: exact names, buses, bit ranges (name[7:0]) and * patterns."""

    def __init__(self, entries):
        self.entries = list(entries)
        self.exact = {}
        self.ranges = {}
        self.patterns = []
        for entry in self.entries:
            plain = entry.replace("\\", "")
            bus = re.match(r"(.*)\[(\d+):(\d+)\]$", plain)
            if "*" in plain:
                self.patterns.append((plain, entry))
            elif bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                self.ranges.setdefault(bus.group(1), []).append((low, high, entry))
            else:
                self.exact.setdefault(plain, entry)

    def entry_for(self, name):
        if name in self.exact:
            return self.exact[name]
        bit = re.match(r"(.*)\[(\d+)\]$", name)
        if bit:
            if bit.group(1) in self.exact:
                return self.exact[bit.group(1)]
            for low, high, entry in self.ranges.get(bit.group(1), []):
                if low <= int(bit.group(2)) <= high:
                    return entry
        for pattern, entry in self.patterns:
            if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
                return entry
        return None


def read_expected(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                entries.append(line.split()[0])
    return Expected(entries)


# PATCH
class Patch:
    def __init__(self, tag, base, new, database, keys, cells):
        self.tag = tag
        self.new = new
        self.database = database
        self.keys = keys
        self.cells = cells
        self.lines = []
        self.found = {}                 # key -> database nets (clean names)
        self.inverted = {}              # key -> key of a database net with the complement
        self.classes = {}               # key -> (node, polarity) of the SAT sweep
        self.made_class = {}            # node -> (net, polarity) built by the patch
        self.made = {}                  # key -> net created by the patch
        self.new_registers = {}
        self.added = {}
        self.reused = 0
        self.count = 0
        self.sources = {}               # cells added, by the netlist that they come from
        self.select_netlist = None

    def complement(self, key, net):
        inverse_key = self.keys.make(("gate", 1, 0b01, (key,)))
        return inverse_key, self.made.get(inverse_key) or self.inverter(inverse_key, net)

    def select_mux(self, select, cofactor, old_net, near):
        """old_net behind a select: the cofactor where the select is 1. A constant cofactor takes an AND or an
        OR gate instead of the mux."""
        literals, keys = select
        key = None
        for net, negated in literals:
            term_key = keys[net]
            term = self.net_for(net, keys, near, self.select_netlist)
            if negated:
                term_key, term = self.complement(term_key, term)
            if key is None:
                key, select_net = term_key, term
                continue
            key = self.keys.make(("gate", 2, 0b1000, (key, term_key)))
            if key not in self.made:
                self.made[key] = self.gate(SELECT_AND, {"A": select_net, "B": term})
            select_net = self.made[key]
        if cofactor[0] == "const":
            node = cofactor
        else:
            cofactor_netlist, cofactor_keys, cofactor_net = cofactor
            node = self.keys.nodes[cofactor_keys[cofactor_net]]
        if node == ("const", 1):
            return self.gate(SELECT_OR, {"A": select_net, "B": old_net})
        _, inverse = self.complement(key, select_net)
        if node == ("const", 0):
            return self.gate(SELECT_AND, {"A": inverse, "B": old_net})
        value = self.net_for(cofactor_net, cofactor_keys, near, cofactor_netlist)
        return self.gate(SELECT_MUX, {"A1": select_net, "A2": value, "B1": inverse, "B2": old_net})

    def gate(self, master, inputs):
        name = self.fresh("cell")
        output = self.fresh("net")
        self.emit("cell", name, master)
        self.emit("net", output)
        self.emit("connect", name, "Y", output)
        for pin, net in inputs.items():
            self.emit("connect", name, pin, net)
        self.added[master] = self.added.get(master, 0) + 1
        self.sources["mux"] = self.sources.get("mux", 0) + 1
        return output

    def index(self, database_keys):
        for net, key in database_keys.items():
            if net in self.database.driver:
                self.found.setdefault(key, []).append(net)

    def behind_hold_buffer(self, net):
        """True where the net is a copy of its signal made by a hold repair: a buffer named hold* lies
        between it and the first cell that is not a buffer."""
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, _ = self.database.driver.get(net, ("", ""))
            if not instance:
                return False
            if HOLD_BUFFER.match(instance):
                return True
            pins = self.database.pins.get(instance, {})
            if not BUFFER.match(self.database.instances.get(instance, "")) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    def database_net(self, key, near):
        candidates = self.found.get(key)
        if not candidates:
            return None
        # A hold buffer delays its copy on purpose: on eco1-o a 57.6 ps one on the set register's output
        # lay on the revision's worst path. A copy without one is taken wherever the database has it.
        direct = [net for net in candidates if not self.behind_hold_buffer(net)]
        if direct:
            candidates = direct
        if near is None or len(candidates) == 1:
            return candidates[0]

        def distance(net):
            instance, _ = self.database.driver.get(net, ("", ""))
            if instance not in self.database.location:
                return float("inf")
            x, y = self.database.location[instance]
            return abs(x - near[0]) + abs(y - near[1])
        return min(candidates, key=distance)

    def fresh(self, kind):
        self.count += 1
        return f"{self.tag}_{kind}_{self.count}"

    def emit(self, *fields):
        self.lines.append("\t".join(fields))

    def inverter(self, key, source):
        name = self.fresh("cell")
        output = self.fresh("net")
        self.made[key] = output
        self.emit("cell", name, INVERTER)
        self.emit("net", output)
        self.emit("connect", name, "Y", output)
        self.emit("connect", name, "A", source)
        self.added[INVERTER] = self.added.get(INVERTER, 0) + 1
        self.sources["inverter"] = self.sources.get("inverter", 0) + 1
        return output

    def net_for(self, net, new_keys, near, source=None):
        """A database net for the new netlist's net: found by key, or built from its driver. Delay mapping
        duplicates logic, so a function that the patch has built once is built only once."""
        source = source or self.new
        key = new_keys[net]
        if key in self.made:
            return self.made[key]
        existing = self.database_net(key, near)
        if existing is not None:
            self.reused += 1
            return self.database.raw[existing]
        if key in self.inverted:
            return self.inverter(key, self.database.raw[self.database_net(self.inverted[key], near)])
        node, polarity = self.classes.get(key, (None, None))
        if node in self.made_class:
            built, built_polarity = self.made_class[node]
            if built_polarity == polarity:
                self.made[key] = built
                return built
            return self.inverter(key, built)
        instance, pin = source.driver.get(net, (None, None))
        if instance is None or instance == "":
            fail(f"{net} of the new netlist has no counterpart in the database")
        master = source.instances[instance]
        if self.keys.is_register(master):
            name = register_name(instance)
            if name not in self.new_registers:
                fail(f"register {name} is read by a changed cone but is neither in the database nor new")
            created = self.new_registers[name]["nets"][pin]
            self.made[key] = created
            return created
        cell = self.cells.get(master)
        if cell is None or cell.sequential:
            fail(f"{instance} ({master}) of the new netlist has no counterpart in the database")
        if cell.tables.get(pin) == 0b10 and len(cell.inputs) == 1:
            result = self.net_for(source.pins[instance][cell.inputs[0]], new_keys, near, source)
            self.made[key] = result
            return result
        name = self.fresh("cell")
        output = self.fresh("net")
        self.made[key] = output
        self.emit("cell", name, master)
        self.emit("net", output)
        self.added[master] = self.added.get(master, 0) + 1
        self.sources[source.label] = self.sources.get(source.label, 0) + 1
        for other_pin in cell.outputs:
            if other_pin != pin and source.pins[instance].get(other_pin) in source.loads:
                fail(f"{instance} drives several outputs, which this script does not copy")
        self.emit("connect", name, pin, output)
        for input_pin in cell.inputs:
            input_net = self.net_for(source.pins[instance][input_pin], new_keys, near, source)
            self.emit("connect", name, input_pin, input_net)
        if node is not None:
            self.made_class.setdefault(node, (output, polarity))
        return output


def check(cells, new, database):
    """Every endpoint of the patched database against the new netlist: equal by structure or by proof."""
    table = Keys(cells)
    simulator = Simulator(table)
    new_aliases = anonymous_aliases(new, table)
    database_aliases = anonymous_aliases(database, table)
    new_aliases, new_keys = merge_aliases(new, table, cells, new_aliases,
                                          register_names(database, table, database_aliases), simulator)
    database_aliases, database_keys = merge_aliases(database, table, cells, database_aliases,
                                                    register_names(new, table, new_aliases), simulator)
    new_points, new_clocks = endpoints(new, new_keys, cells, table, new_aliases)
    database_points, database_clocks = endpoints(database, database_keys, cells, table, database_aliases)
    clones = {}
    for name in list(database_points):
        if name.endswith("/ENA") and gate_name(name[:-4]) != name[:-4]:
            clones[name] = gate_name(name[:-4]) + "/ENA"
    faults = []
    for name in sorted(set(new_points) - set(database_points)):
        if is_register_point(name, new):
            print(f"  register {name} of the new netlist is not in the database")
        else:
            faults.append(f"{name} is missing from the database")
    for name in sorted(set(database_points) - set(new_points) - set(clones)):
        if is_register_point(name, database):
            print(f"  register {name} of the database is not in the new netlist")
        else:
            faults.append(f"{name} is not in the new netlist")
    faults += [f"register {name} has another clock" for name in sorted(new_clocks)
               if name in database_clocks and database_clocks[name] != new_clocks[name]]
    pairs = [(database_points[name], new_points[name]) for name in sorted(new_points)
             if name in database_points and database_points[name] != new_points[name]]
    for clone, name in sorted(clones.items()):
        if name not in new_points:
            faults.append(f"{clone} is a clone of a gate that is not in the new netlist")
        elif database_points[clone] != new_points[name]:
            pairs.append((database_points[clone], new_points[name]))
    proved = prove_pairs(table, pairs, "check")
    for clone, name in sorted(clones.items()):
        if name in new_points and database_points[clone] != new_points[name]:
            if proved.get((database_points[clone], new_points[name])) is not True:
                faults.append(f"{clone} differs from {name} of the new netlist or was not proved")
    for name in sorted(new_points):
        if name in database_points and database_points[name] != new_points[name]:
            if proved.get((database_points[name], new_points[name])) is not True:
                faults.append(f"{name} differs from the new netlist or was not proved")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} endpoints of the patched database do not match the new netlist")
    print(f"ECO CHECK PASS: {len(new_points)} endpoints and {len(new_clocks)} register clocks match the new "
          f"netlist, {len(pairs)} of them by proof")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--check", action="store_true", help="prove the database equal to the new netlist")
    parser.add_argument("--base")
    parser.add_argument("--design", help="design.json of the new netlist's RTL")
    parser.add_argument("--expected")
    parser.add_argument("--tag")
    parser.add_argument("--patch")
    parser.add_argument("--select", help="the new RTL synthesised with the select net as an extra output")
    parser.add_argument("--cofactor", nargs=2, action="append", metavar=("SCRIPT", "NETLIST"),
                        help="the new RTL synthesised with the edit SCRIPT, whose '# select' lines name its selects")
    args = parser.parse_args()
    if not args.check and not (args.base and args.design and args.expected and args.tag and args.patch):
        parser.error("a patch needs --base, --design, --expected, --tag and --patch")
    if bool(args.select) != bool(args.cofactor):
        parser.error("--select and --cofactor go together")

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        fail("no Liberty files")
    cells = read_liberty(paths)
    new = read_verilog(args.new, "new", cells)
    database = read_dump(args.database, cells)
    if args.check:
        check(cells, new, database)
        return
    base = read_verilog(args.base, "base", cells)
    for netlist in (base, new, database):
        unknown = sorted({m for m in netlist.instances.values() if m not in cells and not m.startswith("fake")})
        unknown = [m for m in unknown if not m.startswith(("FILLER", "TAPCELL", "DECAP"))]
        if unknown:
            fail(f"{netlist.label}: no Liberty view for {', '.join(unknown[:5])}")
    print(f"read {len(cells)} cells, base {len(base.instances)}, new {len(new.instances)}, "
          f"database {len(database.instances)} instances")

    table = Keys(cells)
    simulator = Simulator(table)
    expected = read_expected(args.expected)
    rtl_registers, groups = rtl_names(args.design, paths)

    def explain(name):
        for alias in [name] + sorted(groups.get(name, set()) - {name}):
            entry = expected.entry_for(alias)
            if entry:
                return entry
        return None

    base_aliases = anonymous_aliases(base, table)
    new_aliases = anonymous_aliases(new, table)
    database_aliases = anonymous_aliases(database, table)
    listed_new = {name for name in register_names(new, table, new_aliases) if explain(name)}
    new_aliases, new_keys = merge_aliases(new, table, cells, new_aliases,
                                          register_names(base, table, base_aliases) | listed_new, simulator)
    new_names = register_names(new, table, new_aliases)
    base_aliases, base_keys = merge_aliases(base, table, cells, base_aliases, new_names, simulator)
    database_aliases, database_keys = merge_aliases(database, table, cells, database_aliases, new_names, simulator)
    base_points, base_clocks = endpoints(base, base_keys, cells, table, base_aliases)
    new_points, new_clocks = endpoints(new, new_keys, cells, table, new_aliases)

    # CHANGED ENDPOINTS
    # A register that only one netlist keeps, unlisted, is taken as synthesis removing or merging it on
    # one side by a sequential argument. It stays out of the patch, and the patch fails if a changed cone
    # reads it.
    removed = sorted(set(base_points) - set(new_points))
    for name in removed:
        if is_register_point(name, base):
            print(f"  register {name} of the base is not in the new netlist and stays in the database")
        else:
            fail(f"endpoint {name} of the base is gone from the new netlist")
    kept_apart = [name for name in sorted(set(new_points) - set(base_points))
                  if is_register_point(name, new) and not explain(name)]
    for name in kept_apart:
        print(f"  register {name} of the new netlist is not in the base and not listed: left out")
    differing = [name for name in sorted(new_points) if name in base_points and base_points[name] != new_points[name]]
    proved = prove_pairs(table, [(base_points[name], new_points[name]) for name in differing], "endpoint")
    changed = sorted(name for name in new_points if name not in base_points and name not in kept_apart)
    restructured = []
    for name in differing:
        if proved.get((base_points[name], new_points[name])) is True:
            restructured.append(name)
        else:
            changed.append(name)
    changed.sort()
    new_registers = [name for name in changed if name not in base_points]
    for name in new_registers:
        if "/" in name:
            fail(f"new endpoint {name} is not a register: new macros and clock gates are not supported")
    for name in sorted(base_clocks):
        if base_clocks[name] != new_clocks.get(name):
            fail(f"register {name} changed its clock")

    print(f"endpoints: {len(new_points)} in the new netlist, {len(changed)} changed "
          f"({len(new_registers)} new registers), {len(restructured)} restructured and proved equal")
    for name in changed:
        print(f"  changed {name} ({explain(name) or 'not listed'})")
    unexplained = [name for name in changed if explain(name) is None]

    # A listed register that no register of either netlist carries, under any of its names, was removed
    # by synthesis (an unread bit, say) and has nothing to patch.
    hit = {explain(name) for name in changed}
    flat = set()
    for netlist, aliases in ((new, new_aliases), (base, base_aliases)):
        for name in register_names(netlist, table, aliases):
            flat.add(name)
            flat.update(groups.get(name, ()))
    missing = []
    removed_by_synthesis = []
    for entry in expected.entries:
        if entry in hit:
            continue
        alone = Expected([entry])
        if re.match(r"[^*:]*\]$", entry.replace("\\", "")):
            plain = entry.replace("\\", "")
            gone = plain not in flat and plain in rtl_registers
        else:
            gone = (not any(alone.entry_for(name) for name in flat)
                    and any(alone.entry_for(name) for name in rtl_registers))
        if gone:
            removed_by_synthesis.append(entry)
        else:
            missing.append(entry)
    for entry in removed_by_synthesis:
        print(f"  listed register {entry} has no register in the netlists: removed by synthesis")
    for name in unexplained:
        if name in base_points and simulator.value(base_points[name]) == simulator.value(new_points[name]):
            print(f"  UNEXPLAINED change at {name}: equal on {LANES} random patterns, but not proved")
        else:
            print(f"  UNEXPLAINED change at {name}")
    for entry in missing:
        print(f"  MISSING expected change at {entry}")
    if unexplained or missing:
        fail(f"{len(unexplained)} changes not in {args.expected}, {len(missing)} of its entries unchanged")
    print(f"{len(hit)} entries of {args.expected} changed, {len(removed_by_synthesis)} removed by synthesis")

    # SELECTED CHANGES
    # Where the change selects new logic in place of the old, an endpoint can keep its database net behind a
    # mux: select ? cofactor : old. The selects come from a synthesis of the new RTL with them brought out to
    # ports, and each cofactor from one with its select's wires tied, as its script lists them. A select is
    # a product of those ports. An endpoint takes the first mux that is proved equal to the new netlist, and
    # any other is copied whole.
    database_points, _ = endpoints(database, database_keys, cells, table, database_aliases)
    muxed = {}
    if args.select:
        select = read_verilog(args.select, "select", cells)
        select_aliases, select_keys = merge_aliases(select, table, cells, anonymous_aliases(select, table),
                                                    new_names, simulator)
        ports = set(select.outputs) - set(new.outputs)
        # A constant cofactor, then one that the database already holds, then the narrowest select.
        held = set(database_keys.values())
        forms = {}
        for script, path in args.cofactor:
            products = []
            with open(script) as handle:
                for line in handle:
                    if line.startswith("# select "):
                        products.append(tuple(line.split()[2:]))
            if not products:
                fail(f"{script} names no select")
            cofactor = read_verilog(path, "cofactor", cells)
            cofactor_aliases, cofactor_keys = merge_aliases(cofactor, table, cells,
                                                            anonymous_aliases(cofactor, table), new_names, simulator)
            cofactor_points, _ = endpoints(cofactor, cofactor_keys, cells, table, cofactor_aliases)
            cofactor_nets = endpoint_nets(cofactor, table, cofactor_aliases)
            for product in products:
                literals = []
                for literal in product:
                    port = literal.lstrip("!")
                    if port not in ports:
                        fail(f"{script}: select {port} is no port of {args.select} beside the new netlist's")
                    literals.append((select.outputs[port], literal.startswith("!")))
                key = None
                for net, negated in literals:
                    term = select_keys[net]
                    if negated:
                        term = table.make(("gate", 1, 0b01, (term,)))
                    key = term if key is None else table.make(("gate", 2, 0b1000, (key, term)))
                # Synthesis removes a register whose cofactor is a constant, so both constants are tried for it.
                for name in changed:
                    if name in new_registers or name not in database_points:
                        continue
                    if name in cofactor_points:
                        values = [(cofactor_points[name], (cofactor, cofactor_keys, cofactor_nets[name]))]
                    elif is_register_point(name, new):
                        values = [(table.make(("const", value)), ("const", value)) for value in (0, 1)]
                    else:
                        continue
                    for value_key, value in values:
                        form = table.make(("gate", 3, MUX_TABLE, (key, value_key, database_points[name])))
                        rank = (value[0] != "const", value_key not in held, -len(literals))
                        forms.setdefault(name, []).append(
                            (rank, form, (literals, select_keys), value, " & ".join(product)))
        pairs = [(form, new_points[name]) for name in sorted(forms) for _, form, _, _, _ in forms[name]]
        proved = prove_pairs(table, pairs, "select")
        taken = {}
        for name in sorted(forms):
            for _, form, product, cofactor, label in sorted(forms[name], key=lambda item: item[0]):
                if proved.get((form, new_points[name])) is True:
                    muxed[name] = (product, cofactor)
                    taken[label] = taken.get(label, 0) + 1
                    break
        for label, count in taken.items():
            print(f"select {label}: {count} changed endpoints proved as a mux in front of their database nets")
        for name in changed:
            if name not in muxed:
                print(f"  {name} is copied whole")

    # FUNCTIONS THAT THE DATABASE ALREADY HAS
    # A function of the changed cones that the database holds under another structure is found by SAT
    # sweeping the changed cones together with the database's own cones of the same endpoints, and with
    # database nets of the same random signature from anywhere else.
    patch = Patch(args.tag, base, new, database, table, cells)
    patch.index(database_keys)
    if muxed:
        patch.select_netlist = select
    found_before = len(patch.found)
    cone = set()
    stack = [new_points[name] for name in changed if name not in muxed]
    for (literals, keys), value in muxed.values():
        stack += [keys[net] for net, _ in literals]
        if value[0] != "const":
            stack.append(value[1][value[2]])
    while stack:
        key = stack.pop()
        if key in cone or key in patch.found:
            continue
        cone.add(key)
        node = table.nodes[key]
        if node[0] == "gate":
            stack.extend(node[3])
    unmatched = {key for key in cone if table.nodes[key][0] == "gate"}
    neighbours = set()
    stack = [database_points[name] for name in changed if name in database_points]
    while stack:
        key = stack.pop()
        if key in neighbours:
            continue
        neighbours.add(key)
        node = table.nodes[key]
        if node[0] == "gate":
            stack.extend(node[3])
    neighbours = {key for key in neighbours if key in patch.found}
    by_signature = {}
    for key in patch.found:
        by_signature.setdefault(simulator.value(key), []).append(key)
    for key in unmatched:
        signature = simulator.value(key)
        for other in (by_signature.get(signature, [])[:CANDIDATES]
                      + by_signature.get(~signature & simulator.mask, [])[:CANDIDATES]):
            neighbours.add(other)
    classes = sweep_classes(table, unmatched | neighbours, "changed", 5000)
    patch.classes = {key: classes[key] for key in unmatched}
    in_database = {}
    for key in sorted(neighbours):
        in_database.setdefault(classes[key][0], (key, classes[key][1]))
    for key in sorted(unmatched):
        node, polarity = classes[key]
        if node in in_database:
            other, other_polarity = in_database[node]
            if polarity == other_polarity:
                patch.found.setdefault(key, patch.found[other])
            else:
                patch.inverted.setdefault(key, other)
    print(f"changed cones: {len(unmatched)} functions not in the database by structure, "
          f"{len(patch.found) - found_before} found there by proof, {len(patch.inverted)} as complements")

    # COPY THE CONES
    by_register = {}
    for instance, master in new.instances.items():
        if table.is_register(master):
            by_register[register_name(instance)] = instance
    for name in new_registers:
        instance = by_register[name]
        master = new.instances[instance]
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if scan == master:
            fail(f"new register {name} is a {master}, which has no scan twin")
        clock_node = table.nodes[new_clocks[name]]
        if clock_node == ("port", "clk"):
            source = "clk"
        elif clock_node[0] == "clock_gate" and clock_node[1] in database.instances:
            source = database.raw[clock_node[1]]
        else:
            fail(f"new register {name} is clocked from {clock_node}, which is no clock gate of the database")
        raw = re.sub(r"([\[\]])", r"\\\1", instance)
        nets = {pin: patch.fresh("net") for pin in ("QN",)}
        patch.new_registers[name] = {"instance": raw, "nets": nets}
        patch.emit("flop", raw, scan, source)
        for pin, net in nets.items():
            patch.emit("net", net)
            patch.emit("connect", raw, pin, net)
        patch.added[scan] = patch.added.get(scan, 0) + 1

    register_instances = {}
    for instance, master in database.instances.items():
        if table.is_register(master) and not re.match(r"_\d+_$", instance):
            register_instances[register_name(instance)] = instance
    for name in changed:
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            if instance not in database.instances:
                fail(f"{instance} is not in the database")
            source_net = new.pins[instance][pin]
            near = database.location.get(instance)
            target = (database.raw[instance], pin)
        elif name in new.outputs:
            port_net = database.outputs.get(name)
            if port_net is None:
                fail(f"output {name} is not in the database")
            driver, pin = database.driver.get(port_net, (None, None))
            if not driver or not database.instances[driver].startswith("BUF"):
                fail(f"output {name} is not driven by a port buffer in the database")
            source_net = new.outputs[name]
            near = database.location.get(driver)
            target = (database.raw[driver], "A")
        else:
            source_net = new.pins[by_register[name]]["D"]
            if name in patch.new_registers:
                target = (patch.new_registers[name]["instance"], "D")
                near = None
            else:
                if name not in register_instances:
                    fail(f"register {name} is not in the database")
                instance = register_instances[name]
                target = (database.raw[instance], "D")
                near = database.location.get(instance)
        if name in muxed:
            old_net = database.raw[database.pins[clean(target[0])][target[1]]]
            net = patch.select_mux(*muxed[name], old_net, near)
        else:
            net = patch.net_for(source_net, new_keys, near)
        patch.emit("reconnect", target[0], target[1], net)

    with open(args.patch, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")
    cells_added = sum(patch.added.values())
    print(f"patch: {cells_added} cells to add, {patch.reused} database nets reused, {len(changed)} pins reconnected")
    print("  by source: " + ", ".join(f"{count} {label}" for label, count in sorted(patch.sources.items())))
    for master in sorted(patch.added):
        print(f"  {patch.added[master]:4d} {master}")
    print(f"ECO CONE PASS: {len(changed)} endpoints, as listed in {args.expected}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
