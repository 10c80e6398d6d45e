#!/usr/bin/env python3
"""Functional patch of a routed netlist: copies the changed register cones of a new netlist."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|TAPCELL|FILLER|DECAP)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERNS = 1 << 16


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            line = line.strip()
            header = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if header:
                kind, name = header.groups()
                depth += 1
                if kind == "cell":
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[name] = cell
                    cell_depth = depth
                elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                    pin = {"name": name, "direction": None, "function": None}
                    pin_depth = depth
                elif kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                    cell["sequential"] = True
                if line.endswith("}"):
                    depth -= 1
                continue
            if line.startswith("}"):
                if pin is not None and depth == pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].add(pin["name"])
                    pin = None
                if cell is not None and depth == cell_depth:
                    cell = None
                depth -= 1
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and pin is not None and depth == pin_depth:
                key, value = attribute.groups()
                if key == "direction":
                    pin["direction"] = value.strip()
                elif key == "function":
                    pin["function"] = value.strip()
                elif key == "clock_gate_enable_pin" and value.strip() == "true":
                    cell["sequential"] = True
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return [], compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\w\s()~&|^]*", expression):
        raise ValueError(f"function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression.strip(), text, "eval")


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = {"cell": cell, "pins": pins}
    return inputs, outputs, instances


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, instance in list(self.instances.items()):
            cell = library.get(instance["cell"])
            if cell is None and not instance["pins"]:
                del self.instances[name]
                continue
            if cell is None:
                raise KeyError(f"{path}: no Liberty view of {instance['cell']} ({name})")
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"] or pin.startswith("rd_out["):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.by_key = {register_key(name): name for name in self.instances}

    def is_sequential(self, name):
        cell = self.instances[name]["cell"]
        return self.library[cell]["sequential"] or SEQUENTIAL.match(cell) is not None


# SIMULATION
# Every leaf (a port, a register or macro output, a constant) gets the same random word in both
# netlists, so a net's word is a signature of its function.
def leaf_word(key, mask):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS) & mask


class Simulator:
    def __init__(self, netlist, functions, mask, leaves=None):
        self.netlist = netlist
        self.functions = functions
        self.mask = mask
        self.leaves = leaves
        self.words = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0", "0"):
            return "zero"
        if net in ("1'b1", "1'h1", "1"):
            return "one"
        if net in self.netlist.inputs:
            return "port:" + net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if self.netlist.is_sequential(name):
            return f"register:{register_key(name)}:{pin}"
        return None

    def leaf(self, net):
        key = self.leaf_key(net)
        if key is None:
            return None
        if key == "zero":
            return 0
        if key == "one":
            return self.mask
        if self.leaves is not None:
            return self.leaves[key]
        return leaf_word(key, self.mask)

    def support(self, net):
        keys = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                if key not in ("zero", "one"):
                    keys.add(key)
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            names, _ = self.functions[(instance["cell"], pin)]
            stack.extend(instance["pins"][n] for n in names)
        return keys

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.words[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            names, code = self.functions[(instance["cell"], pin)]
            missing = [instance["pins"][n] for n in names if instance["pins"][n] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {n: self.words[instance["pins"][n]] for n in names}
            values["MASK"] = self.mask
            self.words[current] = eval(code, {}, values) & self.mask
            stack.pop()
        return self.words[net]


# EXACT COMPARISON
# Two nets over the same support of at most SUPPORT_LIMIT leaves are compared over every
# assignment, each leaf taking the truth table of one variable.
SUPPORT_LIMIT = 20


def exactly_equal(old, new, functions, old_net, new_net):
    old_support = Simulator(old, functions, 1).support(old_net)
    new_support = Simulator(new, functions, 1).support(new_net)
    keys = sorted(old_support | new_support)
    if len(keys) > SUPPORT_LIMIT:
        return None
    size = 1 << len(keys)
    mask = (1 << size) - 1
    leaves = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        word = block << (1 << index)
        length = 2 << index
        while length < size:
            word |= word << length
            length *= 2
        leaves[key] = word & mask
    old_word = Simulator(old, functions, mask, leaves).word(old_net)
    new_word = Simulator(new, functions, mask, leaves).word(new_net)
    return old_word == new_word


def data_pins(netlist, name):
    instance = netlist.instances[name]
    cell = netlist.library[instance["cell"]]
    pins = []
    for pin in sorted(instance["pins"]):
        if pin in cell["outputs"] or pin in ("CLK", "SE", "SI", "clk") or pin.startswith("rd_out["):
            continue
        pins.append(pin)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="instance prefix that every changed register must have")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", required=True, help="list of the nets whose pins change")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for cell_name, cell in library.items():
        for pin, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                functions[(cell_name, pin)] = compile_function(function)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    mask = (1 << PATTERNS) - 1
    old_simulator = Simulator(old, functions, mask)
    new_simulator = Simulator(new, functions, mask)

    # CHANGED ENDPOINTS
    # Register data pins, clock gate enables, macro inputs and output ports whose function differs
    endpoints = []
    missing = []
    estimated = []
    for name in sorted(new.instances):
        if not new.is_sequential(name):
            continue
        old_name = old.by_key.get(register_key(name))
        if old_name is None:
            missing.append(name)
            continue
        for pin in data_pins(new, name):
            new_net = new.instances[name]["pins"][pin]
            old_net = old.instances[old_name]["pins"].get(pin)
            if old_net is None:
                endpoints.append((old_name, pin, new_net))
                continue
            same = None
            if old_name.startswith(arguments.scope):
                same = exactly_equal(old, new, functions, old_net, new_net)
            if same is None:
                same = new_simulator.word(new_net) == old_simulator.word(old_net)
                if same and old_name.startswith(arguments.scope):
                    estimated.append(f"{old_name}/{pin}")
            if not same:
                endpoints.append((old_name, pin, new_net))
    for port in sorted(new.outputs):
        if port.startswith("scan_"):
            continue
        if new_simulator.word(port) != old_simulator.word(port):
            endpoints.append((None, port, port))
    if missing:
        sys.exit(f"registers of the new netlist missing from the old one: {missing[:10]}")
    outside = [e for e in endpoints if e[0] is None or not e[0].startswith(arguments.scope)]
    if outside:
        sys.exit(f"changed endpoints outside {arguments.scope}: {outside[:10]}")
    if not endpoints:
        sys.exit("no endpoint changed")

    # REUSE BY FUNCTION
    # A net of the old netlist with the same word is taken for a new net, unless the word is
    # close to constant, where a rare difference could hide.
    old_by_word = {}
    for net in list(old.driver) + sorted(old.inputs):
        word = old_simulator.word(net)
        ones = bin(word).count("1")
        if PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64:
            old_by_word.setdefault(word, net)

    created = []
    new_nets = {}
    built = {}

    def build(net):
        if net in built:
            return built[net]
        word = new_simulator.word(net)
        if word in old_by_word and exactly_equal(old, new, functions, old_by_word[word], net):
            built[net] = old_by_word[word]
            return built[net]
        if net in new.inputs:
            built[net] = net
            return net
        name, pin = new.driver[net]
        if new.is_sequential(name):
            old_name = old.by_key[register_key(name)]
            old_net = old.instances[old_name]["pins"][pin]
            built[net] = old_net
            return old_net
        instance = new.instances[name]
        cell = library[instance["cell"]]
        output_net = f"eco_net_{len(new_nets)}"
        new_nets[net] = output_net
        built[net] = output_net
        connections = {}
        for input_pin in sorted(instance["pins"]):
            if input_pin in cell["outputs"]:
                continue
            connections[input_pin] = build(instance["pins"][input_pin])
        connections[pin] = output_net
        created.append({"name": f"eco_cell_{len(created)}", "cell": instance["cell"], "pins": connections,
                        "source": name})
        return output_net

    reconnect = []
    for old_name, pin, new_net in endpoints:
        reconnect.append((old_name, pin, build(new_net)))

    # DEAD CELLS
    # Cells of the old netlist whose outputs no longer reach a load
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for old_name, pin, net in reconnect:
        old_net = old.instances[old_name]["pins"][pin]
        loads[old_net] = [load for load in loads[old_net] if load != (old_name, pin)]
    for cell in created:
        for pin, net in cell["pins"].items():
            if net in old.driver or net in old.inputs:
                loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    queue = [net for _, _, net in [(o, p, old.instances[o]["pins"][p]) for o, p, _ in reconnect]]
    seen = set()
    while queue:
        net = queue.pop()
        if net in loads and loads[net]:
            continue
        if net in old.outputs or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in seen or old.is_sequential(name):
            continue
        outputs = [n for p, n in old.instances[name]["pins"].items() if p in library[old.instances[name]["cell"]]["outputs"]]
        if any(loads.get(n) for n in outputs):
            continue
        seen.add(name)
        removed.append(name)
        for pin, input_net in old.instances[name]["pins"].items():
            if pin in library[old.instances[name]["cell"]]["outputs"]:
                continue
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
            queue.append(input_net)

    # NETS WHOSE PINS CHANGE
    touched = set(new_nets.values())
    for old_name, pin, net in reconnect:
        touched.add(old.instances[old_name]["pins"][pin])
        touched.add(net)
    for name in removed:
        touched.update(old.instances[name]["pins"].values())
    for cell in created:
        touched.update(cell["pins"].values())
    touched = {net for net in touched if not net.startswith("1'")}

    # EDIT SCRIPT
    with open(arguments.tcl, "w") as handle:
        handle.write("set block [ord::get_db_block]\n")
        handle.write("set db [ord::get_db]\n")
        for net in new_nets.values():
            handle.write(f"odb::dbNet_create $block {{{net}}}\n")
        for cell in created:
            handle.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell['cell']}] {{{cell['name']}}}]\n")
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]\n")
        for old_name, pin, net in reconnect:
            handle.write(f"set iterm [[$block findInst {{{old_name}}}] findITerm {pin}]\n")
            handle.write("$iterm disconnect\n")
            handle.write(f"$iterm connect [$block findNet {{{net}}}]\n")
        for name in removed:
            handle.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
        handle.write(f"foreach name {{{' '.join(sorted(touched))}}} {{\n")
        handle.write("  set net [$block findNet $name]\n")
        handle.write("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n")
        handle.write("    odb::dbNet_destroy $net\n")
        handle.write("  }\n")
        handle.write("}\n")
    with open(arguments.touched, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(touched)))

    report = {
        "endpoints": [{"instance": o, "pin": p} for o, p, _ in endpoints],
        "cells_added": len(created),
        "added": [{"name": c["name"], "cell": c["cell"], "source": c["source"]} for c in created],
        "cells_removed": len(removed),
        "removed": [{"name": n, "cell": old.instances[n]["cell"]} for n in removed],
        "patterns": PATTERNS,
        "compared_by_random_words_only": estimated,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco: {len(endpoints)} changed endpoints, {len(created)} cells to add, {len(removed)} cells to remove")


if __name__ == "__main__":
    main()
