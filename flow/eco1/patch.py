#!/usr/bin/env python3
# Functional patch of a routed database

# Compares the resynthesized netlist with the database, sink by sink
# (flip-flop D, clock gate enable, macro input and output port), and writes
# an OpenROAD script that copies the changed sinks' fan-in cones into the
# database. Nets are compared by simulation on random values of the cone
# leaves (flip-flop outputs, macro outputs and input ports), which match by
# register name, and every pair that simulation finds equal is then proved
# equal by ABC's SAT sweeping (fraig) on a miter of both cones. Random
# values alone missed nets that differ only at one address of the register
# map (run r22: six registers of the patched database differed from the
# netlist). A sink not proved equal counts as changed, and a database net
# not proved equal to a netlist net is not used for it. A cone is copied
# only down to the first net whose function the database already has, so
# the patch holds only what the RTL change adds.
#
# usage: patch.py --lib DIR --netlist 1_2_yosys.v --dump start.dump
#                 --tcl patch.tcl --report patch.rpt

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print("eco1 patch: FAIL " + message)
    sys.exit(1)


def normalize(name):
    return REGISTER_SUFFIX.sub("", name.replace("\\", ""))


# Read the cell functions from the kit's Liberty files
def liberty_functions(directory, directions):
    functions = {}
    files = glob.glob(directory + "/asap7sc7p5t_*_SS_nldm_*.lib*")
    if not files:
        fail("no Liberty files in " + directory)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(input|output)\"?", line)
                if found and cell and pin:
                    directions.setdefault(cell, {})[pin] = found.group(1).upper()
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    for cell, value in (("TIELOx1", "0"), ("TIEHIx1", "1")):
        for flavour in ("L", "SL", "R"):
            name = "%s_ASAP7_75t_%s" % (cell, flavour)
            functions.setdefault(name, {})["L" if cell == "TIELOx1" else "H"] = value
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Read the database dump
def read_dump(path):
    import shlex
    masters = {}
    insts = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            words = tcl_list(line)
            if words[0] == "master":
                masters.setdefault(words[1], {})[words[2]] = words[3]
            elif words[0] == "inst":
                connections = tcl_list(words[6])
                pins = dict(zip(connections[0::2], connections[1::2]))
                insts[words[1]] = {"master": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "status": words[5], "pins": pins}
            elif words[0] == "port":
                ports[words[1]] = (words[2], words[3])
            else:
                fail("unparsed dump line: " + line)
    return masters, insts, ports


def tcl_list(text):
    words = []
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index] == " ":
            index += 1
        if index >= length:
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            word = []
            while index < length and text[index] != " ":
                if text[index] == "\\" and index + 1 < length:
                    word.append(text[index + 1])
                    index += 2
                    continue
                word.append(text[index])
                index += 1
            words.append("".join(word))
    return words


# Read the synthesized netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    insts = {}
    assigns = []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if found:
            kind = found.group(1)
            names = [identifier(name) for name in found.group(5).split(",")]
            for name in names:
                if found.group(2):
                    widths[name] = (int(found.group(3)), int(found.group(4)))
                if kind in ("input", "output"):
                    ports[name] = kind
            continue
        found = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if found:
            assigns.append((found.group(1), found.group(2)))
            continue
        found = re.match(r"^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*)\)$", statement, re.S)
        if not found:
            fail("unparsed netlist statement: " + statement[:120])
        master, name, connections = found.group(1), identifier(found.group(2)), found.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            pins[pin] = expression.strip()
        insts[name] = {"master": master, "pins": pins}
    return widths, ports, insts, assigns


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    statements.append("".join(current))
    return statements


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expand(expression, widths):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    found = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if found:
        width = int(found.group(1))
        value = int(found.group(3), 2 if found.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [identifier(expression)]
    found = re.match(r"^([A-Za-z0-9_]+)\[(\d+)\]$", expression)
    if found:
        return [expression]
    found = re.match(r"^([A-Za-z0-9_]+)\[(\d+):(\d+)\]$", expression)
    if found:
        name, high, low = found.group(1), int(found.group(2)), int(found.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
    return [expression]


def split_concatenation(text):
    parts = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# Build a uniform view of a netlist: cells with per-bit pin nets
class Design:
    def __init__(self, masters_io, functions):
        self.masters_io = masters_io
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.input_ports = {}
        self.output_ports = {}
        self.signature = {}

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        io = self.masters_io.get(master)
        if io is None:
            fail("no pin directions for master " + master)
        for pin, net in pins.items():
            direction = io.get(pin)
            if direction is None:
                fail("master %s has no pin %s" % (master, pin))
            if direction == "OUTPUT":
                if net in self.driver:
                    fail("net %s has two drivers" % net)
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, master):
        if SEQUENTIAL.match(master):
            return "sequential"
        if master in self.functions and self.functions[master]:
            return "logic"
        return "macro"

    def leaf_value(self, key):
        generator = random.Random(key)
        return generator.getrandbits(WIDTH)

    def value(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signature[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.input_ports:
                self.signature[current] = self.leaf_value("P:" + self.input_ports[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.signature[current] = self.leaf_value("U:" + current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            kind = self.kind(master)
            if kind == "sequential":
                self.signature[current] = self.leaf_value("S:%s:%s" % (normalize(cell), pin))
                stack.pop()
                continue
            if kind == "macro":
                self.signature[current] = self.leaf_value("M:%s:%s" % (normalize(cell), pin))
                stack.pop()
                continue
            inputs = [pins[name] for name in self.input_pins(master) if name in pins]
            missing = [item for item in inputs if item not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.signature[pins[name]] for name in self.input_pins(master) if name in pins}
            tree = self.function_tree(master, pin)
            self.signature[current] = evaluate(tree, values)
            stack.pop()
        return self.signature[net]

    def input_pins(self, master):
        return [pin for pin, direction in self.masters_io[master].items() if direction == "INPUT"]

    trees = {}

    def function_tree(self, master, pin):
        key = (master, pin)
        if key not in Design.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                fail("no function for %s/%s" % (master, pin))
            Design.trees[key] = compile_function(text)
        return Design.trees[key]

    # Sinks: flip-flop D, clock gate enable, macro inputs, output ports
    def sinks(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(master)
            if kind == "sequential":
                if master.startswith(("DFF", "SDF")) and "D" in pins:
                    result["D:" + normalize(name)] = (name, "D", pins["D"])
                elif master.startswith("ICG") and "ENA" in pins:
                    result["E:" + normalize(name)] = (name, "ENA", pins["ENA"])
            elif kind == "macro":
                for pin, net in pins.items():
                    if self.masters_io[master].get(pin) == "INPUT" and not pin.endswith("clk"):
                        result["I:%s:%s" % (normalize(name), pin)] = (name, pin, net)
        # The scan outputs are stitched after synthesis and are not compared
        for port, net in self.output_ports.items():
            if not port.startswith("scan_out"):
                result["O:" + port] = (None, port, net)
        return result


# Prove pairs of nets equal: each pair is (database net, netlist net). The
# cones of both are written as one BLIF with shared leaves and an output
# per pair that is the XOR of the two; ABC sweeps it, and a pair is proved
# when its output becomes the constant 0. Returns the indices not proved.
class Prover:
    def __init__(self, database, design, abc):
        self.database = database
        self.design = design
        self.abc = abc

    def leaf_key(self, view, net):
        if net in view.input_ports:
            return "P:" + view.input_ports[net]
        if net not in view.driver:
            return "U:" + net
        cell, pin = view.driver[net]
        master = view.cells[cell][0]
        kind = view.kind(master)
        if kind == "sequential":
            return "S:%s:%s" % (normalize(cell), pin)
        if kind == "macro":
            return "M:%s:%s" % (normalize(cell), pin)
        return None

    def unproved(self, pairs):
        if not pairs:
            return []
        lines = []
        leaves = {}
        symbols = {}
        counter = [0]

        def fresh():
            counter[0] += 1
            return "n%d" % counter[0]

        def leaf(key):
            if key not in leaves:
                leaves[key] = "l%d" % len(leaves)
            return leaves[key]

        def tree_symbol(tree, inputs):
            kind = tree[0]
            if kind == "pin":
                return inputs[tree[1]]
            if kind == "const":
                return "c1" if tree[1] else "c0"
            if kind == "not":
                inner = tree_symbol(tree[1], inputs)
                out = fresh()
                lines.append(".names %s %s\n0 1" % (inner, out))
                return out
            left = tree_symbol(tree[1], inputs)
            right = tree_symbol(tree[2], inputs)
            out = fresh()
            if kind == "and":
                lines.append(".names %s %s %s\n11 1" % (left, right, out))
            elif kind == "or":
                lines.append(".names %s %s %s\n1- 1\n-1 1" % (left, right, out))
            else:
                lines.append(".names %s %s %s\n10 1\n01 1" % (left, right, out))
            return out

        def symbol(view, tag, net):
            stack = [net]
            while stack:
                current = stack[-1]
                if (tag, current) in symbols:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    symbols[(tag, current)] = "c1" if current == "1'b1" else "c0"
                    stack.pop()
                    continue
                key = self.leaf_key(view, current)
                if key is not None:
                    symbols[(tag, current)] = leaf(key)
                    stack.pop()
                    continue
                cell, pin = view.driver[current]
                master, pins = view.cells[cell]
                names = [name for name in view.input_pins(master) if name in pins]
                missing = [pins[name] for name in names if (tag, pins[name]) not in symbols]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {name: symbols[(tag, pins[name])] for name in names}
                symbols[(tag, current)] = tree_symbol(view.function_tree(master, pin), inputs)
                stack.pop()
            return symbols[(tag, net)]

        outputs = []
        for index, (db_net, new_net) in enumerate(pairs):
            left = symbol(self.database, "a", db_net)
            right = symbol(self.design, "b", new_net)
            out = "o%d" % index
            lines.append(".names %s %s %s\n10 1\n01 1" % (left, right, out))
            outputs.append(out)
        with tempfile.TemporaryDirectory() as work:
            miter = os.path.join(work, "miter.blif")
            swept = os.path.join(work, "swept.blif")
            with open(miter, "w") as handle:
                handle.write(".model miter\n")
                handle.write(".inputs %s\n" % " ".join(sorted(leaves.values()) or ["l_none"]))
                handle.write(".outputs %s\n" % " ".join(outputs))
                handle.write(".names c0\n.names c1\n1\n")
                handle.write("\n".join(lines))
                handle.write("\n.end\n")
            command = "read_blif %s; strash; fraig -C 100000; write_blif %s" % (miter, swept)
            result = subprocess.run([self.abc, "-c", command], capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(swept):
                fail("ABC did not sweep the miter: %s" % (result.stdout[-2000:] + result.stderr[-2000:]))
            proved = self.constant_zero(swept)
        missing = [out for out in outputs if out not in proved[1]]
        if missing:
            fail("ABC's swept miter lacks outputs %s" % ", ".join(missing[:5]))
        return [index for index, out in enumerate(outputs) if out not in proved[0]]

    # Outputs of a BLIF that are the constant 0, and every output it drives
    @staticmethod
    def constant_zero(path):
        zero = set()
        seen = set()
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        blocks = re.split(r"\n(?=\.)", text)
        for block in blocks:
            rows = block.strip("\n").split("\n")
            words = rows[0].split()
            if not words or words[0] != ".names":
                continue
            signals = words[1:]
            output = signals[-1]
            seen.add(output)
            cubes = [row.strip() for row in rows[1:] if row.strip()]
            if len(signals) == 1 and all(cube == "0" for cube in cubes):
                zero.add(output)
        return zero, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail unless the database already has the netlist's function")
    parser.add_argument("--abc", default="yosys-abc", help="the ABC program, for the proofs")
    arguments = parser.parse_args()

    print("eco1 patch: reading Liberty functions")
    liberty_directions = {}
    functions = liberty_functions(arguments.lib, liberty_directions)
    print("eco1 patch: reading the database dump")
    masters_io, db_insts, db_ports = read_dump(arguments.dump)
    for master, pins in liberty_directions.items():
        masters_io.setdefault(master, pins)
    print("eco1 patch: reading the resynthesized netlist")
    widths, new_ports, new_insts, assigns = read_netlist(arguments.netlist)
    if assigns:
        fail("the netlist has %d assign statements, which this script does not follow" % len(assigns))

    # Database view
    database = Design(masters_io, functions)
    for name, inst in db_insts.items():
        if not inst["pins"]:
            continue
        database.add_cell(name, inst["master"], inst["pins"])
    for port, (direction, net) in db_ports.items():
        if direction == "INPUT":
            database.input_ports[net] = port
        else:
            database.output_ports[port] = net

    # Resynthesized view, with macro buses split into bits
    design = Design(masters_io, functions)
    for name, inst in new_insts.items():
        pins = {}
        for pin, expression in inst["pins"].items():
            bits = expand(expression, widths)
            if len(bits) == 1 and pin in masters_io.get(inst["master"], {}):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
        pins = {pin: net for pin, net in pins.items() if net}
        design.add_cell(name, inst["master"], pins)
    for port, direction in new_ports.items():
        bits = expand(port, widths)
        for bit in bits:
            if direction == "input":
                design.input_ports[bit] = bit
            else:
                design.output_ports[bit] = bit

    # Compare every sink
    print("eco1 patch: simulating %d database and %d netlist cells on %d random values"
          % (len(database.cells), len(design.cells), WIDTH))
    old_sinks = database.sinks()
    new_sinks = design.sinks()
    changed = []
    added = []
    equal = []
    for key, (cell, pin, net) in sorted(new_sinks.items()):
        if key not in old_sinks:
            added.append(key)
        elif design.value(net) != database.value(old_sinks[key][2]):
            changed.append(key)
        else:
            equal.append(key)
    # Sinks that simulation finds equal are proved equal, or count as changed
    import shutil
    abc = shutil.which(arguments.abc)
    if abc is None:
        fail("no ABC program %s for the proofs" % arguments.abc)
    prover = Prover(database, design, abc)
    print("eco1 patch: proving %d sinks equal that simulation finds equal" % len(equal))
    unproved = [equal[index] for index in
                prover.unproved([(old_sinks[key][2], new_sinks[key][2]) for key in equal])]
    print("eco1 patch: %d of them not proved equal, counted as changed%s"
          % (len(unproved), (": " + ", ".join(unproved[:10])) if unproved else ""))
    changed = sorted(changed + unproved)
    # Spare cells (flow/eco1/spares.tcl) have tied inputs and no load; they
    # are not in the netlist and are counted apart, never compared
    spares = sorted(key for key in old_sinks if key not in new_sinks
                    and old_sinks[key][0] is not None and old_sinks[key][0].startswith("spare_"))
    if spares:
        print("eco1 patch: %d spare sinks not compared" % len(spares))
    removed = sorted(key for key in old_sinks if key not in new_sinks and key not in spares)
    if removed:
        fail("sinks of the database missing from the netlist: " + ", ".join(removed[:10]))
    for key in added:
        if not key.startswith("D:"):
            fail("new sink that is not a flip-flop: " + key)
    print("eco1 patch: %d sinks changed, %d flip-flops added" % (len(changed), len(added)))
    if arguments.expect_equal:
        if changed or added:
            fail("the database differs from the netlist at %s" % ", ".join((changed + added)[:10]))
        with open(arguments.report, "w") as handle:
            handle.write("every sink of the netlist has its function in the database (%d sinks),"
                         " proved by ABC's SAT sweeping\n" % len(new_sinks))
        print("eco1 patch: PASS the database has the netlist's function at all %d sinks (proved)" % len(new_sinks))
        return

    # Index the database nets by function
    by_function = {}
    for net in list(database.driver.keys()) + list(database.input_ports.keys()):
        if net not in database.driver and net not in database.input_ports:
            continue
        signature = database.value(net)
        by_function.setdefault(signature, []).append(net)

    # Map a leaf of the netlist to the database
    db_by_register = {}
    for name, (master, pins) in database.cells.items():
        if database.kind(master) in ("sequential", "macro"):
            db_by_register[normalize(name)] = name
    new_registers = {new_sinks[key][0] for key in added}

    banned = set()
    substitutions = []
    plan_cells = []
    plan_nets = []
    memo = {}
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return "eco1_net_%d" % counter[0]

    def realize(net):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            fail("a sink cone reaches a constant net directly")
        if net in design.input_ports:
            port = design.input_ports[net]
            match = [db_net for db_net, name in database.input_ports.items() if name == port]
            if not match:
                fail("no database net for input port " + port)
            memo[net] = ("db", match[0])
            return memo[net]
        cell, pin = design.driver[net]
        master, pins = design.cells[cell]
        kind = design.kind(master)
        if kind == "sequential":
            if cell in new_registers:
                memo[net] = ("flop", cell, pin)
                return memo[net]
            register = db_by_register.get(normalize(cell))
            if register is None:
                fail("register %s is not in the database" % cell)
            db_net = database.cells[register][1].get(pin)
            if db_net is None:
                fail("register %s has no %s net in the database" % (register, pin))
            memo[net] = ("db", db_net)
            return memo[net]
        if kind == "macro":
            db_net = database.cells.get(db_by_register.get(normalize(cell)), (None, {}))[1].get(pin)
            if db_net is None:
                fail("macro pin %s/%s is not in the database" % (cell, pin))
            memo[net] = ("db", db_net)
            return memo[net]
        signature = design.value(net)
        candidates = by_function.get(signature, [])
        candidates = [item for item in candidates if (item, net) not in banned]
        if candidates and signature not in (0, MASK):
            preferred = [item for item in candidates if item in database.driver
                         and not database.cells[database.driver[item][0]][0].startswith(("BUF", "HB"))]
            memo[net] = ("db", (preferred or candidates)[0])
            substitutions.append((memo[net][1], net))
            return memo[net]
        created = new_net_name()
        memo[net] = ("new", created)
        plan_nets.append(created)
        inputs = {}
        for name in design.input_pins(master):
            if name in pins:
                inputs[name] = realize(pins[name])
        counter[0] += 1
        plan_cells.append({"name": "eco1_cell_%d" % counter[0], "master": master,
                           "inputs": inputs, "output": (pin, created), "source": cell})
        return memo[net]

    # A database net used for a netlist net by its simulated function is
    # proved equal to it; a pair not proved is banned and the cones are
    # built again, until every pair used is proved.
    for attempt in range(1, 21):
        memo.clear()
        del substitutions[:]
        del plan_cells[:]
        del plan_nets[:]
        counter[0] = 0
        reconnections = []
        for key in changed + added:
            cell, pin, net = new_sinks[key]
            target = realize(net)
            if key in added:
                reconnections.append(("flop", cell, pin, target))
            else:
                old_cell, old_pin, old_net = old_sinks[key]
                if target == ("db", old_net):
                    continue
                reconnections.append(("db", old_cell if old_cell else "", old_pin, target))
        pairs = sorted(set(substitutions))
        bad = [pairs[index] for index in prover.unproved(pairs)]
        print("eco1 patch: cones built (attempt %d): %d database nets used by function, %d not proved equal"
              % (attempt, len(pairs), len(bad)))
        if not bad:
            break
        banned.update(bad)
    else:
        fail("database nets used by function still not proved equal after 20 attempts")

    # Write the edit script
    def reference(target):
        if target[0] == "db":
            return "[$block findNet {%s}]" % target[1]
        if target[0] == "new":
            return "$net(%s)" % target[1]
        return "[dict get $::eco1_flop_outputs {%s}]" % target[1]

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco1/patch.py from %s; do not edit\n\n" % arguments.netlist)
        # New registers with the released registers of their module and clock
        handle.write("set eco1_new_flops {\n")
        for key in added:
            cell, pin, net = new_sinks[key]
            master = design.cells[cell][0]
            clock = design.cells[cell][1].get("CLK")
            module = cell.rsplit(".", 1)[0] + "." if "." in cell else ""
            peers = sorted(db_by_register[normalize(name)] for name, (other, pins) in design.cells.items()
                           if design.kind(other) == "sequential" and other.startswith("DFF")
                           and pins.get("CLK") == clock and normalize(name) in db_by_register
                           and name.startswith(module))
            if not peers:
                fail("no released register of module %s shares the clock of %s" % (module, cell))
            handle.write("  {{%s} %s {%s}}\n" % (cell, master, " ".join("{%s}" % peer for peer in peers)))
        handle.write("}\n\n")
        handle.write("proc eco1_patch {block} {\n")
        for created in plan_nets:
            handle.write("  set net(%s) [odb::dbNet_create $block %s]\n" % (created, created))
        for cell in plan_cells:
            handle.write("  set inst [eco1_cell $block %s %s]\n" % (cell["master"], cell["name"]))
            for pin, target in sorted(cell["inputs"].items()):
                handle.write("  eco1_connect $inst %s %s\n" % (pin, reference(target)))
            handle.write("  eco1_connect $inst %s %s\n" % (cell["output"][0], reference(("new", cell["output"][1]))))
        for kind, cell, pin, target in reconnections:
            if kind == "flop":
                escaped = cell.replace("[", "\\[").replace("]", "\\]")
                handle.write("  eco1_connect [$block findInst {%s}] %s %s\n" % (escaped, pin, reference(target)))
            elif cell:
                handle.write("  eco1_reconnect [$block findInst {%s}] %s %s\n" % (cell, pin, reference(target)))
            else:
                handle.write("  eco1_port [$block findBTerm {%s}] %s\n" % (pin, reference(target)))
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write("sinks changed: %d\n" % len(changed))
        for key in changed:
            handle.write("  changed %s\n" % key)
        handle.write("flip-flops added: %d\n" % len(added))
        for key in added:
            handle.write("  added %s\n" % key)
        handle.write("cells copied: %d\n" % len(plan_cells))
        for cell in plan_cells:
            handle.write("  %s %s from %s\n" % (cell["name"], cell["master"], cell["source"]))
        handle.write("reconnections: %d\n" % len(reconnections))
    print("eco1 patch: %d cells to copy, %d pins to reconnect; wrote %s" % (len(plan_cells), len(reconnections), arguments.tcl))


if __name__ == "__main__":
    main()
