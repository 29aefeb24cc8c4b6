#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one.

Registers keep their names in both netlists, so they, the ports and the macro
outputs are the common inputs. Both netlists are simulated on the same random
values of those inputs. A register whose next state or asynchronous pins
differ, and a register that only the new netlist has, takes its fan-in cone
from the new netlist. The cone stops at any net whose values equal those of a
net that the routed netlist already has, so only logic that changed is
added. The final equivalence check proves the result; the simulation only
finds the cut.
"""

import argparse
import re
import sys
from collections import defaultdict, deque
from itertools import combinations, permutations, product

import numpy as np

WORDS = 512
SEED = 1


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    cell = {"pins": {}, "state": None, "kind": "logic"}
    area = re.search(r'\barea\s*:\s*([0-9.]+)', body)
    cell["area"] = float(area.group(1)) if area else 0.0
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "clock_gate"
    for match in re.finditer(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body):
        group = block_at(body, match.end() - 1)
        state = {"type": match.group(1), "q": match.group(2), "qn": match.group(3)}
        for key in ("next_state", "clear", "preset", "clocked_on", "data_in", "enable"):
            found = re.search(key + r'\s*:\s*"([^"]*)"', group)
            if found:
                state[key] = found.group(1)
        cell["state"] = state
        cell["kind"] = "flop" if match.group(1) == "ff" else "latch"
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
        group = block_at(body, match.end() - 1)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
        width = 1
        if match.group(1) == "bus":
            bits = re.search(r'bus_type\s*:\s*"?(\w+)"?', group)
            width = bus_width(body, bits.group(1)) if bits else 1
        cell["pins"][match.group(2)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "width": width,
        }
    if cell["kind"] == "logic" and re.search(r'\bbus\s*\(', body):
        cell["kind"] = "macro"
    return cell


def bus_width(text, name):
    match = re.search(r'type\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{([^}]*)\}', text)
    if not match:
        return 1
    width = re.search(r'bit_width\s*:\s*(\d+)', match.group(1))
    return int(width.group(1)) if width else 1


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^*+()']|\d", expression)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token in ("&", "*"):
            python.append("&")
        elif token in ("|", "+"):
            python.append("|")
        elif token in ("^", "(", ")"):
            python.append(token)
        elif token == "1":
            python.append("ONES")
        elif token == "0":
            python.append("ZERO")
        elif token == "'":
            raise ValueError(f"postfix inversion in {expression!r}")
        else:
            python.append(f"v[{token!r}]")
    return compile(" ".join(python), expression, "eval")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.wires = {}
        self.insts = {}
        self.assigns = []
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(text)]
        tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
        position = 0
        while tokens[position] != "module":
            position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if token in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif token == "assign":
                equal = statement.index("=")
                self.assigns.append((self.expression(statement[1:equal]), self.expression(statement[equal + 1:])))
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            if kind == "wire":
                self.wires[name] = width
            else:
                self.ports[name] = (kind, width)
                self.wires.setdefault(name, width)

    def bits(self, name):
        width = self.wires.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return bits + self.expression(part)
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        name = tokens[0]
        if len(tokens) == 1:
            return self.bits(name)
        if tokens[1] == "[" and len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        raise ValueError(f"{self.path}: unparsed expression {' '.join(tokens)}")

    def instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                end = position + 3
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(statement[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.insts[name] = (master, pins)


# simulation

class Model:
    """Random simulation of one netlist from its registers', ports' and macros' values."""

    def __init__(self, netlist, cells, sources):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.by_key = {}
        self.gates = {}
        self.values = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zero = np.zeros(WORDS, dtype=np.uint64)
        self.ones, self.zero = ones, zero
        self.values["1'b1"] = ones
        self.values["1'b0"] = zero
        for name, (kind, _) in netlist.ports.items():
            if kind == "input":
                for bit in netlist.bits(name):
                    self.values[bit] = sources(("port", bit))
        pending = []
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None and not pins:
                # fill and tap cells carry no signal
                continue
            if cell is None:
                raise KeyError(f"{netlist.path}: no liberty cell {master} for {name}")
            for pin, nets in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise KeyError(f"{netlist.path}: {master} has no pin {pin}")
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if info["direction"] == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            kind = cell["kind"]
            if kind in ("flop", "latch"):
                self.registers[name] = master
                self.by_key[register_key(name)] = name
                state = sources(("register", register_key(name)))
                for pin, info in cell["pins"].items():
                    if info["direction"] == "output" and pin in pins:
                        function = info["function"] or ""
                        value = ~state if function.strip() == cell["state"]["qn"] else state
                        self.values[pins[pin][0]] = value
            elif kind in ("clock_gate", "macro"):
                if kind == "clock_gate":
                    self.gates[name] = master
                for pin, info in cell["pins"].items():
                    if info["direction"] == "output" and pin in pins:
                        nets = pins[pin]
                        for index, net in enumerate(nets):
                            bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                            self.values[net] = sources(("pin", name, bit_pin))
            else:
                pending.append(name)
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source)
                self.loads[source].append(("assign", target))
        self.evaluate(pending)

    def evaluate(self, pending):
        netlist, cells = self.netlist, self.cells
        compiled = {}
        waiting = defaultdict(list)
        missing = {}
        ready = deque()
        order_inputs = {}
        for name in pending:
            master, pins = netlist.insts[name]
            cell = cells[master]
            inputs = [pins[pin][0] for pin, info in cell["pins"].items()
                      if info["direction"] == "input" and pin in pins]
            order_inputs[name] = inputs
            absent = [net for net in inputs if net not in self.values]
            missing[name] = len(absent)
            for net in absent:
                waiting[net].append(name)
            if not absent:
                ready.append(name)
        assigns = {target: source for left, right in netlist.assigns for target, source in zip(left, right)}
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            master, pins = netlist.insts[name]
            cell = cells[master]
            v = {pin: self.values[pins[pin][0]] for pin, info in cell["pins"].items()
                 if info["direction"] == "input" and pin in pins}
            produced = []
            for pin, info in cell["pins"].items():
                if info["direction"] != "output" or pin not in pins:
                    continue
                if info["function"] is None:
                    raise ValueError(f"{netlist.path}: {master}/{pin} of {name} has no function")
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(info["function"])
                value = eval(compiled[key], {"v": v, "ONES": self.ones, "ZERO": self.zero})
                net = pins[pin][0]
                self.values[net] = value
                produced.append(net)
            while produced:
                net = produced.pop()
                for target, source in assigns.items():
                    if source == net and target not in self.values:
                        self.values[target] = self.values[net]
                        produced.append(target)
                for waiter in waiting.pop(net, []):
                    missing[waiter] -= 1
                    if missing[waiter] == 0:
                        ready.append(waiter)
        if done != len(pending):
            stuck = [name for name in pending if missing[name] > 0][:5]
            raise ValueError(f"{netlist.path}: {len(pending) - done} gates not evaluated (loop or undriven): {stuck}")

    def next_state(self, name):
        master, pins = self.netlist.insts[name]
        state = self.cells[master]["state"]
        v = {pin: self.values[nets[0]] for pin, nets in pins.items() if nets and nets[0] in self.values}
        result = {}
        for key in ("next_state", "clear", "preset", "data_in", "enable"):
            if key not in state:
                continue
            expression = state[key]
            if key == "next_state":
                # functional mode: the scan input of a scan flop is never selected
                expression = re.sub(r"\(SCD&SCE\)", "0", expression)
                expression = re.sub(r"&!SCE", "", expression)
            v2 = dict(v)
            v2[state["q"]] = self.values[pins["Q"][0]] if "Q" in pins else self.zero
            result[key] = eval(compile_function(expression), {"v": v2, "ONES": self.ones, "ZERO": self.zero})
        return result


class Sources:
    """Random values of registers, ports and macro pins, the same for both netlists.

    Uniform values almost never make a wide compare with a constant true, such
    as an address decode, so in half of the patterns each bus holds a small
    or a large number instead: its bits from a random position up are all 0
    or all 1. A register or pin named name[i] is bit i of bus name.
    """

    def __init__(self, generator):
        self.generator = generator
        self.drawn = {}
        self.buses = {}

    def bus(self, name):
        if name not in self.buses:
            patterns = WORDS * 64
            mode = self.generator.integers(0, 4, size=patterns)
            cut = self.generator.integers(0, 12, size=patterns)
            self.buses[name] = (mode, cut)
        return self.buses[name]

    def __call__(self, key):
        if key in self.drawn:
            return self.drawn[key]
        label = key[-1] if key[0] != "pin" else f"{key[1]}/{key[2]}"
        label = re.sub(r"\$.*$", "", label)
        uniform = self.generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
        found = re.match(r"(.*)\[(\d+)\]$", label)
        if found:
            mode, cut = self.bus(found.group(1))
            index = int(found.group(2))
            bits = np.unpackbits(uniform.view(np.uint8), bitorder="little").astype(bool)
            bits = np.where((mode == 2) & (index >= cut), False, bits)
            bits = np.where((mode == 3) & (index >= cut), True, bits)
            uniform = np.packbits(bits, bitorder="little").view(np.uint64)
        self.drawn[key] = uniform
        return uniform


# truth tables

UNUSABLE = re.compile(r"__(probe|lpflow|einv|ebuf|dly|clk|bleeder|conb|macro|diode|fill|tap|decap)")


def inputs_of(cell):
    return sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")


def output_of(cell):
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output" and info["function"]]
    return outputs[0] if len(outputs) == 1 else None


def truth_table(cell, values, size):
    """The output of a one-output logic cell as a bit mask over 2**size patterns."""
    mask = (1 << (1 << size)) - 1
    expression = compile_function(cell["pins"][output_of(cell)]["function"])
    return eval(expression, {"v": values, "ONES": mask, "ZERO": 0}) & mask


def input_masks(size):
    return [sum(1 << pattern for pattern in range(1 << size) if pattern >> index & 1) for index in range(size)]


def one_output_logic(cells, name):
    cell = cells.get(name)
    return cell is not None and cell["kind"] == "logic" and output_of(cell) is not None


def matching_cell(cells, table, size):
    """The smallest drive-1 cell with size inputs that computes table, with its pin order."""
    masks = input_masks(size)
    best = None
    for name, cell in cells.items():
        if not name.endswith("_1") or UNUSABLE.search(name) or not one_output_logic(cells, name):
            continue
        pins = inputs_of(cell)
        if len(pins) != size:
            continue
        for order in permutations(range(size)):
            values = {pin: masks[index] for pin, index in zip(pins, order)}
            if truth_table(cell, values, size) == table:
                if best is None or cell["area"] < best[1]["area"]:
                    best = (name, cell, dict(zip(pins, order)))
                break
    return best


def extended_cell(cells, master):
    """A cell of the same drive with one input more, whose output is master's ORed with that input or its inverse."""
    old = cells[master]
    pins = inputs_of(old)
    drive = master.rsplit("_", 1)[-1]
    size = len(pins) + 1
    masks = input_masks(size)
    best = None
    for name, cell in cells.items():
        if name.rsplit("_", 1)[-1] != drive or UNUSABLE.search(name) or not one_output_logic(cells, name):
            continue
        new_pins = inputs_of(cell)
        extra = [pin for pin in new_pins if pin not in pins]
        if len(new_pins) != size or len(extra) != 1 or output_of(cell) != output_of(old):
            continue
        values = {pin: masks[index] for index, pin in enumerate(pins)}
        before = truth_table(old, values, size)
        values[extra[0]] = masks[-1]
        after = truth_table(cell, values, size)
        full = (1 << (1 << size)) - 1
        for inverted in (False, True):
            term = masks[-1] ^ full if inverted else masks[-1]
            if after == before | term and (best is None or cell["area"] < best[0]["area"]):
                best = (cell, name, extra[0], inverted)
    return None if best is None else best[1:]


def substitutions(cells, master):
    """Inputs of master that, each passed through p | T (or) or p & !T (andnot), give master's output ORed with T.

    Single inputs come first, then pairs, each option a list of (pin, kind).
    """
    cell = cells[master]
    pins = inputs_of(cell)
    size = len(pins) + 1
    masks = input_masks(size)
    full = (1 << (1 << size)) - 1
    term = masks[-1]
    plain = truth_table(cell, {pin: masks[index] for index, pin in enumerate(pins)}, size)
    found = []
    for count in (1, 2):
        for chosen in combinations(range(len(pins)), count):
            for kinds in product(("or", "andnot"), repeat=count):
                values = {pin: masks[index] for index, pin in enumerate(pins)}
                for index, kind in zip(chosen, kinds):
                    values[pins[index]] = masks[index] | term if kind == "or" else masks[index] & (term ^ full)
                if truth_table(cell, values, size) == plain | term:
                    found.append([(pins[index], kind) for index, kind in zip(chosen, kinds)])
    return found


def register_key(name):
    """A register's name without the cell kind that synthesis appends ($_DFFE_PP_)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    if any(char in text for char in "{}\\\""):
        raise ValueError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) if not word.startswith("{") else word for word in words)


def tcl_edits(edits):
    """The patch as Tcl lists for the layout step."""
    def pins(mapping):
        return "{" + tcl_list([word for pin, net in sorted(mapping.items()) for word in (pin, net)]) + "}"

    lines = ["# written by eco/cones.py"]
    lines.append("set eco_cells {")
    for cell in edits["cells"]:
        lines.append("    {" + tcl_list([cell["name"], cell["master"]]) + " " + pins(cell["pins"]) + "}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in edits["registers"]:
        lines.append("    {" + tcl_list([register["name"], register["master"]]) + " " + pins(register["pins"]) + " "
                     + tcl_word(register["clock"]["net"]) + "}")
    lines.append("}")
    lines.append("set eco_changed {")
    for register in edits["changed"]:
        lines.append("    {" + tcl_word(register["name"]) + " " + pins(register["pins"]) + "}")
    lines.append("}")
    lines.append("set eco_absorbed {")

    def gate_list(gates, key):
        return "{" + " ".join("{" + tcl_list([gate[key], gate["master"]]) + " " + pins(gate["pins"]) + "}"
                              for gate in gates) + "}"

    for entry in edits["absorbed"]:
        lines.append("    {" + tcl_list([entry["register"], entry["base_cell"], entry["master"], entry["pin"],
                                         entry["term_net"], entry["gate"], entry["output"]]) + " "
                     + gate_list(entry["term"], "pin") + " " + gate_list(entry["gates"], "name") + " {"
                     + " ".join(gate_list(option, "pin") for option in entry["options"]) + "}}")
    lines.append("}")
    lines.append("set eco_base_nets {")
    for net, source in sorted(edits["base_nets"].items()):
        lines.append("    " + tcl_list([net, source]))
    lines.append("}")
    return "\n".join(lines) + "\n"


def signature(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--edits", required=True, help="patch, as JSON for the layout step")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    base = Netlist(args.base)
    patched = Netlist(args.patched)

    sources = Sources(np.random.default_rng(SEED))

    # both models draw the same value for each register, port and macro pin
    base_model = Model(base, cells, sources)
    patched_model = Model(patched, cells, sources)

    # base nets by their values, logic drivers before buffers
    buffers = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
    by_value = {}
    for net, value in base_model.values.items():
        if net.startswith("1'b"):
            continue
        driver = base_model.driver.get(net)
        if driver is None:
            continue
        key = signature(value)
        rank = 1 if driver[0] != "assign" and buffers.search(base.insts[driver[0]][0]) else 0
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)
    constants = {signature(base_model.ones): "1'b1", signature(base_model.zero): "1'b0"}

    # registers whose next state changed, and new ones
    changed, added, removed = [], [], []
    base_name = {}
    for key, name in sorted(patched_model.by_key.items()):
        if key not in base_model.by_key:
            added.append(name)
            continue
        base_name[name] = base_model.by_key[key]
        new, old = patched_model.next_state(name), base_model.next_state(base_name[name])
        if set(new) != set(old) or any(signature(new[key]) != signature(old[key]) for key in new):
            changed.append(name)

    # a clock gate whose enable changed is patched as a register is
    for name in sorted(patched_model.gates):
        if name not in base_model.gates:
            raise ValueError(f"clock gate {name} is new, which the patch must not need")
        for pin in ("GATE", "SCE"):
            new = patched_model.values[patched.insts[name][1][pin][0]]
            old = base_model.values[base.insts[name][1][pin][0]]
            if signature(new) != signature(old):
                changed.append(name)
                base_name[name] = name
                break
    removed = sorted(name for key, name in base_model.by_key.items() if key not in patched_model.by_key)
    # lockup latches and the floorplan's spare flip-flops have no RTL of their own
    removed = [name for name in removed if cells[base.insts[name][0]]["kind"] == "flop"
               and not name.startswith(("scan_lockup", "spare_"))]

    # cones, cut at nets that the base already has
    def base_source(net):
        """The base net that equals a patched net, or None."""
        if net.startswith("1'b"):
            return net
        driver = patched_model.driver.get(net)
        if driver is None:
            if net in base.wires and net in base_model.values:
                return net
            return None
        inst = driver[0]
        if inst != "assign":
            master = patched.insts[inst][0]
            kind = cells[master]["kind"]
            if kind in ("flop", "latch", "macro", "clock_gate"):
                if kind in ("flop", "latch"):
                    inst = base_model.by_key.get(register_key(inst))
                if inst not in base.insts:
                    return None
                base_pins = base.insts[inst][1]
                pin = driver[1]
                bus = re.match(r"(\w+)\[(\d+)\]$", pin)
                if bus:
                    nets = base_pins.get(bus.group(1), [])
                    index = len(nets) - 1 - int(bus.group(2))
                    return nets[index] if 0 <= index < len(nets) else None
                return base_pins.get(pin, [None])[0]
        value = patched_model.values[net]
        key = signature(value)
        if key in constants:
            return constants[key]
        if key in by_value:
            return by_value[key][1]
        inverse = signature(~value)
        if inverse in by_value:
            return "!" + by_value[inverse][1]
        return None

    cone_cells = []
    added_set = set(added)
    seen_cells = set()
    mapping = {}
    work = deque()
    roots = []
    for name in changed + added:
        master, pins = patched.insts[name]
        cell = cells[master]
        for pin, info in cell["pins"].items():
            if info["direction"] == "input" and pin in pins and pin != "CLK":
                roots.append((name, pin, pins[pin][0]))
                work.append(pins[pin][0])
    while work:
        net = work.popleft()
        if net in mapping:
            continue
        source = base_source(net)
        if source is not None:
            mapping[net] = source
            continue
        driver = patched_model.driver.get(net)
        if driver is None or driver[0] == "assign":
            raise ValueError(f"patched net {net} has no logic driver and no base equivalent")
        mapping[net] = None
        inst = driver[0]
        if inst in seen_cells or inst in added_set:
            continue
        master, pins = patched.insts[inst]
        if cells[master]["kind"] != "logic":
            raise ValueError(f"cone reaches {master} {inst}, which the base lacks")
        seen_cells.add(inst)
        cone_cells.append(inst)
        for pin, info in cells[master]["pins"].items():
            if info["direction"] == "input" and pin in pins:
                work.append(pins[pin][0])

    # read terms joined into a base select's last gate
    # Where a changed register's new next state is its base D net ORed with
    # new terms, and that net feeds the register alone, the base gate that
    # drives it takes the terms, on an input with slack or as a cell with
    # one input more, so the select is no deeper than before. The new
    # gates that drive D (up to three, each feeding the next alone) are the
    # ones replaced; the layout step keeps them where no way serves.
    cone_uses = defaultdict(int)
    for inst in cone_cells:
        master, pins = patched.insts[inst]
        for pin, info in cells[master]["pins"].items():
            if info["direction"] == "input" and pin in pins:
                cone_uses[pins[pin][0]] += 1

    def d_gates(net):
        """The new gates that drive net, each feeding the next alone, and their leaf nets."""
        gates, leaves, queue = [], [], [net]
        while queue:
            current = queue.pop(0)
            driver = patched_model.driver.get(current)
            inside = (driver and driver[0] in seen_cells and one_output_logic(cells, patched.insts[driver[0]][0])
                      and mapping.get(current) is None and len(gates) < 3
                      and (current == net or len(patched_model.loads[current]) == 1))
            if not inside:
                if current not in leaves:
                    leaves.append(current)
                continue
            gates.append(driver[0])
            master, pins = patched.insts[driver[0]]
            queue += [pins[pin][0] for pin in inputs_of(cells[master]) if pin in pins]
        return gates, leaves

    def d_table(gates, net, values, size):
        """net's value over the leaves' masks, through gates."""
        known = dict(values)
        for inst in reversed(gates):
            master, pins = patched.insts[inst]
            cell = cells[master]
            known[pins[output_of(cell)][0]] = truth_table(
                cell, {pin: known[pins[pin][0]] for pin in inputs_of(cell) if pin in pins}, size)
        return known[net]

    absorbed = []
    for name in changed:
        pins = patched.insts[name][1]
        if "D" not in pins or len(patched_model.loads[pins["D"][0]]) != 1:
            continue
        net = pins["D"][0]
        gates, leaves = d_gates(net)
        if not gates or len(leaves) > 6:
            continue
        size = len(leaves)
        masks = input_masks(size)
        table = d_table(gates, net, dict(zip(leaves, masks)), size)
        for index, leaf in enumerate(leaves):
            source = mapping.get(leaf)
            if source is None or source.startswith(("!", "1'b")) or table & masks[index] != masks[index]:
                continue
            base_driver = base_model.driver.get(source)
            if base_driver is None or base_driver[0] == "assign" or cone_uses[leaf] != 1:
                continue
            base_master = base.insts[base_driver[0]][0]
            if not one_output_logic(cells, base_master) or base_model.loads[source] != [(base_name[name], "D")]:
                continue
            others = [other for other in leaves if other != leaf]
            sub_masks = input_masks(len(others))
            values = dict(zip(others, sub_masks))
            values[leaf] = 0
            full = (1 << (1 << len(others))) - 1
            rest = d_table(gates, net, values, len(others))
            gate = gates[0]
            entry = {"register": base_name[name], "base_cell": base_driver[0], "gate": gate, "output": net,
                     "gates": [{"name": inst, "master": patched.insts[inst][0],
                                "pins": {pin: nets[0] for pin, nets in patched.insts[inst][1].items()}}
                               for inst in gates]}

            def term_gate(table, label):
                """A cell that computes table over the other leaves, with its output net."""
                match = matching_cell(cells, table, len(others))
                if match is None:
                    return None
                term_master, term_cell, order = match
                term_pins = {term_pin: others[position] for term_pin, position in order.items()}
                term_pins[output_of(term_cell)] = f"absorb{gate}{label}"
                return {"pin": "", "master": term_master, "pins": term_pins}

            # the wider cell
            extension = extended_cell(cells, base_master)
            entry.update(master="", pin="", term=[], term_net="")
            if extension:
                new_master, extra_pin, inverted = extension
                term_table = rest ^ (full if inverted else 0)
                if len(others) == 1 and term_table == sub_masks[0]:
                    entry.update(master=new_master, pin=extra_pin, term_net=others[0])
                else:
                    term = term_gate(term_table, "")
                    if term:
                        entry.update(master=new_master, pin=extra_pin, term=[term], term_net=term["pins"][
                            output_of(cells[term["master"]])])

            # inputs of the base gate: one cell for each, or the term and a cell for each
            options = []
            for option in substitutions(cells, base_master):
                gates_of_option = []
                shared = None
                for base_pin, kind in option:
                    size_with = len(others) + 1
                    spread = 0
                    for pattern in range(1 << size_with):
                        if rest >> (pattern >> 1) & 1:
                            spread |= 1 << pattern
                    own = input_masks(size_with)[0]
                    full_with = (1 << (1 << size_with)) - 1
                    table_with = own | spread if kind == "or" else own & (spread ^ full_with)
                    match = matching_cell(cells, table_with, size_with)
                    if match:
                        sub_master, sub_cell, order = match
                        inputs = ["=" + base_pin] + others
                        sub_pins = {sub_pin: inputs[position] for sub_pin, position in order.items()}
                    else:
                        if shared is None:
                            shared = term_gate(rest, "_term")
                            if shared is None:
                                break
                            gates_of_option.insert(0, shared)
                        shared_net = shared["pins"][output_of(cells[shared["master"]])]
                        two = input_masks(2)
                        table_two = two[0] | two[1] if kind == "or" else two[0] & (two[1] ^ 15)
                        match = matching_cell(cells, table_two, 2)
                        if match is None:
                            break
                        sub_master, sub_cell, order = match
                        inputs = ["=" + base_pin, shared_net]
                        sub_pins = {sub_pin: inputs[position] for sub_pin, position in order.items()}
                    sub_pins[output_of(sub_cell)] = f"absorb{gate}_{base_pin}"
                    gates_of_option.append({"pin": base_pin, "master": sub_master, "pins": sub_pins})
                else:
                    options.append(gates_of_option)
            if not entry["master"] and not options:
                continue
            entry["options"] = options
            absorbed.append(entry)
            break
    absorbed_gates = {gate["name"] for entry in absorbed for gate in entry["gates"]}
    absorbed_registers = {entry["register"] for entry in absorbed}
    cone_cells = [inst for inst in cone_cells if inst not in absorbed_gates]

    # clock pins of new registers: the base net of the same clock gate output or port
    clocks = {}
    for name in added:
        master, pins = patched.insts[name]
        net = pins["CLK"][0]
        driver = patched_model.driver.get(net)
        source = None
        if driver is None and net in base.wires:
            source = net
        elif driver and driver[0] in base.insts:
            source = base.insts[driver[0]][1][driver[1]][0]
        if source is None:
            raise ValueError(f"clock of new register {name} ({net}) has no base equivalent")
        clocks[name] = {"net": source, "gate": driver[0] if driver else None}

    def changed_pins(name):
        """The inputs of a changed register or gate whose values differ from the base's."""
        pins = {}
        base_pins = base.insts[base_name[name]][1]
        for pin, nets in patched.insts[name][1].items():
            info = cells[patched.insts[name][0]]["pins"][pin]
            if pin == "CLK" or info["direction"] == "output" or pin not in base_pins:
                continue
            if pin == "D" and base_name[name] in absorbed_registers:
                continue
            new = patched_model.values.get(nets[0])
            old = base_model.values.get(base_pins[pin][0])
            if new is None or old is None or signature(new) != signature(old):
                pins[pin] = nets[0]
        return pins

    edits = {
        "cells": [{"name": inst, "master": patched.insts[inst][0],
                   "pins": {pin: nets[0] for pin, nets in patched.insts[inst][1].items()}}
                  for inst in cone_cells],
        "registers": [{"name": name, "master": patched.insts[name][0],
                       "pins": {pin: nets[0] for pin, nets in patched.insts[name][1].items()},
                       "clock": clocks[name]} for name in added],
        "changed": [{"name": base_name[name], "pins": changed_pins(name)} for name in changed],
        "absorbed": absorbed,
        "base_nets": {net: source for net, source in mapping.items() if source is not None},
        "removed_registers": removed,
    }
    with open(args.edits, "w") as out:
        out.write(tcl_edits(edits))

    cut = sum(1 for source in mapping.values() if source is not None)
    inverted = sum(1 for source in mapping.values() if source is not None and source.startswith("!"))
    lines = [
        f"base netlist {args.base}: {len(base.insts)} cells, {len(base_model.registers)} registers",
        f"patched netlist {args.patched}: {len(patched.insts)} cells, {len(patched_model.registers)} registers",
        f"simulated patterns per net: {WORDS * 64}",
        f"registers changed: {len(changed)}",
        *[f"  changed {name}" for name in changed],
        f"registers added: {len(added)}",
        *[f"  added {name} clock {clocks[name]['net']}" for name in added],
        f"registers removed: {len(removed)}",
        *[f"  removed {name}" for name in removed],
        f"cone cells brought in: {len(cone_cells)}",
        f"read terms joined into base gates: {len(absorbed)}",
        *[f"  {entry['base_cell']} ({entry['master'] or 'inputs only'}) for {entry['register']}" for entry in absorbed],
        f"cone inputs taken from base nets: {cut}, {inverted} of them through a new inverter",
    ]
    masters = defaultdict(int)
    for inst in cone_cells:
        masters[patched.insts[inst][0]] += 1
    lines += [f"  {count:4d} {master}" for master, count in sorted(masters.items())]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if removed:
        print("registers removed, which the patch must not do", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
