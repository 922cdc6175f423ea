#!/usr/bin/env python3
"""Cones of the registers that a functional ECO changes, for the ECO layout script.

Synthesis names its internal nets afresh on every run, so the two netlists
are compared by function, with random words on every leaf carried through
the gates. Each changed cone is copied from the patched netlist down to nets
that the routed base also has.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

AUTO_NAME = re.compile(r"^_\d+_$")
ASSIGN = "assign"
INVERTER = "sky130_fd_sc_hd__inv_1"


def read_liberty(path):
    """Input and output pins, output functions and the sequential flag of every cell."""
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = {"outputs": set(), "inputs": set(), "sequential": False, "function": {}}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["function"][pin] = match.group(1).strip()
                continue
            if re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line):
                cell["sequential"] = True
    return cells


def read_libraries(paths):
    """Cells of every library. A cell with an output that has no function,
    such as an SRAM, counts as sequential."""
    cells = {}
    for path in paths:
        cells.update(read_liberty(path))
    for cell in cells.values():
        if any(pin not in cell["function"] for pin in cell["outputs"]):
            cell["sequential"] = True
    cells[ASSIGN] = {"outputs": {"Y"}, "inputs": {"A"}, "sequential": False, "function": {"Y": "A"}}
    return cells


def tokens(text):
    """Verilog tokens, with escaped names kept whole and comments dropped."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},;.:=]", text)


def pin_label(pin, index, count):
    """Name of one bit of a pin, the first net of a concatenation being the top bit."""
    return pin if count == 1 else f"{pin}[{count - 1 - index}]"


class Netlist:
    """One flat module: ports, instances with their pins, and net drivers.
    An assign statement becomes an instance of the pseudo cell 'assign'."""

    def __init__(self, path, cells):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.escaped = set()
        self.parse(tokens(open(path).read()))
        self.drivers = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.drivers[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    label = pin_label(pin, index, len(nets))
                    if cell is not None and pin in cell["outputs"]:
                        self.drivers[net] = ("cell", name, label)
                    else:
                        self.loads[net].append((name, label))

    def net_name(self, token):
        if token.startswith("\\"):
            self.escaped.add(token[1:])
            return token[1:]
        return token

    def parse(self, items):
        position = 0
        assigns = 0
        while position < len(items):
            token = items[position]
            if token in ("input", "output", "wire"):
                position += 1
                high = low = None
                if items[position] == "[":
                    high, low = int(items[position + 1]), int(items[position + 3])
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = self.net_name(items[position])
                        if high is None:
                            names = [name]
                        else:
                            step = -1 if high > low else 1
                            names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                        if token == "input":
                            self.inputs.update(names)
                        elif token == "output":
                            self.outputs.update(names)
                    position += 1
                position += 1
            elif token == "assign":
                target, position = self.net(items, position + 1)
                source, position = self.net(items, position + 1)
                assigns += 1
                self.instances[f"{ASSIGN}:{assigns}"] = (ASSIGN, {"A": [source], "Y": [target]})
                position += 1
            elif token == "module":
                while items[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(items, position)

    def net(self, items, position):
        """One net reference (a name, a bit of a bus or a constant) and the next position."""
        item = items[position]
        if re.match(r"\d+'", item):
            return f"constant:{item}", position + 1
        name = self.net_name(item)
        if position + 1 < len(items) and items[position + 1] == "[":
            return f"{name}[{items[position + 2]}]", position + 4
        return name, position + 1

    def instance(self, items, position):
        master = items[position]
        name = self.net_name(items[position + 1])
        position += 3
        pins = {}
        while items[position] != ")":
            if items[position] != ".":
                position += 1
                continue
            pin = items[position + 1]
            position += 3
            nets = []
            while items[position] != ")":
                if items[position] in ("{", "}", ","):
                    position += 1
                else:
                    net, position = self.net(items, position)
                    nets.append(net)
            position += 1
            pins[pin] = nets
        self.instances[name] = (master, pins)
        return position + 2


class Simulation:
    """Random words on every leaf, the same in every netlist, carried through
    the gates bit-parallel. Two nets with equal words are taken as equal."""

    def __init__(self, cells, width=4096, seed=1):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}

    def word(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            cell = self.cells[master]
            names = sorted(cell["inputs"])
            expression = cell["function"][pin].replace("!", "~")
            self.compiled[(master, pin)] = (names, eval(f"lambda {', '.join(names) or '_'}: {expression}"))
        return self.compiled[(master, pin)]

    def leaf(self, netlist, net):
        """Leaf key of a net, or None for a net that a gate drives."""
        if net.startswith("constant:"):
            return ("constant", "0" if re.match(r"constant:\d+'[bh]0+$", net) else "1")
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        _, name, pin = driver
        cell = self.cells.get(netlist.instances[name][0])
        if cell is None or cell["sequential"]:
            return ("register", name, pin)
        if not cell["inputs"]:
            return ("constant", cell["function"][pin])
        return None

    def run(self, netlist):
        """Word of every net, worked out without recursion."""
        words = {}
        for start in list(netlist.drivers) + list(netlist.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in words:
                    stack.pop()
                    continue
                key = self.leaf(netlist, net)
                if key is not None:
                    if key[0] == "constant":
                        words[net] = self.mask if key[1] == "1" else 0
                    else:
                        words[net] = self.word(key)
                    stack.pop()
                    continue
                _, name, pin = netlist.drivers[net]
                master, pins = netlist.instances[name]
                names, function = self.function(master, pin)
                waiting = [pins[p][0] for p in names if pins[p][0] not in words]
                if waiting:
                    if len(stack) > len(netlist.drivers) + 1:
                        raise SystemExit(f"{netlist.path}: combinational loop through {net}")
                    stack.extend(waiting)
                    continue
                words[net] = function(*[words[pins[p][0]] for p in names]) & self.mask
                stack.pop()
        return words

    def is_inverter(self, master):
        cell = self.cells.get(master, {})
        functions = cell.get("function", {})
        return len(functions) == 1 and re.fullmatch(r"\(?!\w+\)?", list(functions.values())[0]) is not None

    def is_buffer(self, master):
        cell = self.cells.get(master, {})
        functions = cell.get("function", {})
        return len(functions) == 1 and list(functions.values())[0].strip("()") in cell.get("inputs", ())


def endpoints(netlist, cells):
    """Inputs of registers and macros, and output ports, each a net by name."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell["sequential"]:
            continue
        for pin, nets in pins.items():
            if pin in cell["inputs"]:
                for index, net in enumerate(nets):
                    found[(name, pin_label(pin, index, len(nets)))] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def database_name(netlist, name):
    """Name as the layout database holds it: escaped names keep their brackets
    escaped, while bits of a declared bus do not."""
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\\\[\]${}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="base synthesized netlist")
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", action="append", required=True,
                        help="a library that synthesis mapped to, once for each")
    parser.add_argument("--output", "-o", required=True, help="cone list for the layout script")
    parser.add_argument("--max-gates", type=int, default=150)
    parser.add_argument("--max-flops", type=int, default=1)
    parser.add_argument("--prefix", default="eco", help="start of new gate and net names")
    arguments = parser.parse_args()

    cells = read_libraries(arguments.liberty)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    simulation = Simulation(cells)
    base_words = simulation.run(base)
    patched_words = simulation.run(patched)
    layout_words = simulation.run(layout)
    failures = []

    # Registers
    def registers(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master in cells and cells[master]["sequential"]}

    base_registers = registers(base)
    added_flops = sorted(registers(patched) - base_registers)
    for name in sorted(base_registers - registers(patched)):
        failures.append(f"register {name} is not in the patched netlist")

    # Changed endpoints
    base_ends = endpoints(base, cells)
    patched_ends = endpoints(patched, cells)
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key[0] in added_flops:
            continue
        if key not in base_ends:
            failures.append(f"endpoint {key[0]}/{key[1]} is not in the base netlist")
        elif patched_words[net] != base_words[base_ends[key]]:
            changed.append(key)

    # Leaves
    # A register or port output is a leaf by its pin. A net with a name of
    # its own, such as a kept net, is a leaf where the base netlist has it
    # with the same word. Repair in the layout can rename such a net, and the
    # routed netlist's net with that word then stands in for it.
    base_outputs = {driver[1:] for driver in base.drivers.values() if driver[0] == "cell"}
    layout_outputs = {driver[1:] for driver in layout.drivers.values() if driver[0] == "cell"}

    def leaf_of(net):
        key = simulation.leaf(patched, net)
        if key is None:
            if not AUTO_NAME.match(net) and base_words.get(net) == patched_words[net]:
                return ("net", net)
            return None
        if key[0] == "register":
            _, name, pin = key
            if (name, pin) not in base_outputs:
                failures.append(f"leaf {name}/{pin} does not exist in the base netlist")
            elif (name, pin) not in layout_outputs:
                failures.append(f"leaf {name}/{pin} does not exist in the routed base netlist")
            return ("pin", name, pin)
        if key[0] == "port":
            if net not in base.inputs or net not in layout.inputs:
                failures.append(f"leaf port {net} does not exist in the base netlist")
            return ("net", net)
        if key[0] == "constant":
            return ("constant", key[1])
        failures.append(f"leaf {net} is undriven")
        return ("net", net)

    def layout_net(net):
        """Routed base net that carries the word of a named leaf, or else its
        complement, with a flag for the complement."""
        word = patched_words[net]
        if layout_words.get(net) == word:
            return net, False
        for wanted, inverted in ((word, False), (~word & simulation.mask, True)):
            found = [name for name, other in layout_words.items() if other == wanted and not name.startswith("constant:")]
            driven = [name for name in found if layout.drivers.get(name, ("",))[0] == "cell"
                      and not simulation.is_buffer(layout.instances[layout.drivers[name][1]][0])]
            if found:
                return sorted(driven or found)[0], inverted
        failures.append(f"leaf {net} does not exist in the routed base netlist")
        return net, False

    # Cone copy
    gates = []
    copied = {}
    leaves = {}
    counter = [0]

    def hierarchy(name):
        return name[: name.rfind(".") + 1] if "." in name else ""

    def add_gate(prefix, master, inputs, pin):
        counter[0] += 1
        output = f"{prefix}{arguments.prefix}_net{counter[0]}"
        gates.append((f"{prefix}{arguments.prefix}_cell{counter[0]}", master, inputs + [(pin, output)]))
        return output

    def copy_leaf(net, prefix):
        """Alias of a leaf. Where the routed base holds only the complement of
        a named leaf, an inverter restores it."""
        leaf = leaf_of(net)
        if leaf[0] == "pin":
            leaves[net] = ("pin", database_name(layout, leaf[1]), leaf[2])
            return net
        if leaf[0] == "constant":
            leaves[f"constant_{leaf[1]}"] = leaf
            return f"constant_{leaf[1]}"
        name, inverted = layout_net(net)
        leaves[name if inverted else net] = ("net", database_name(layout, name))
        if inverted:
            print(f"leaf {net} is the complement of {name} in the routed base")
            return add_gate(prefix, INVERTER, [("A", name)], "Y")
        return net

    def copy_cone(net, prefix):
        """Name of the ECO net that carries the patched net, copying its gates."""
        if net not in copied:
            if leaf_of(net) is not None:
                copied[net] = copy_leaf(net, prefix)
                return copied[net]
            _, name, pin = patched.drivers[net]
            master, pins = patched.instances[name]
            inputs = sorted(p for p in pins if p in cells[master]["inputs"])
            source = pins[inputs[0]][0] if inputs else None
            if simulation.is_buffer(master):
                copied[net] = copy_cone(source, prefix)
            elif simulation.is_inverter(master) and leaf_of(source) is not None \
                    and leaf_of(source)[0] == "net" and layout_net(source)[1]:
                complement = layout_net(source)[0]
                leaves[complement] = ("net", database_name(layout, complement))
                copied[net] = complement
            else:
                copied[net] = add_gate(prefix, master, [(p, copy_cone(pins[p][0], prefix)) for p in inputs], pin)
        return copied[net]

    reconnect = []
    for register, pin in changed:
        if register == "port":
            failures.append(f"output {pin} changed, and only register and macro inputs are reconnected")
            continue
        reconnect.append((register, pin, copy_cone(patched_ends[(register, pin)], hierarchy(register))))
    for register in added_flops:
        failures.append(f"new register {register} ({patched.instances[register][0]}) needs a clock leaf "
                        "and a scan chain, which the layout script does not make")

    # Cone list
    # Every line is a Tcl list. A leaf gives the routed base net that an
    # alias stands for, by a pin of a register or by the net's own name.
    with open(arguments.output, "w") as listing:
        listing.write(f"# Cones changed from {arguments.base} to {arguments.patched}, leaves in {arguments.layout}\n")
        listing.write(f"# {len(reconnect)} registers, {len(gates)} gates, {len(added_flops)} new flops, "
                      f"{len(leaves)} leaves\n")
        for alias, leaf in sorted(leaves.items()):
            listing.write(" ".join(tcl_word(word) for word in ("leaf", alias) + leaf) + "\n")
        for name, master, connections in gates:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            listing.write(f"gate {tcl_word(name)} {master} {pins}\n")
        for register, pin, net in reconnect:
            listing.write(f"register {tcl_word(database_name(layout, register))} {pin} {tcl_word(net)}\n")

    for register, pin, net in reconnect:
        print(f"changed: {register}/{pin}")
    print(f"cones: {len(reconnect)} registers, {len(gates)} gates, {len(added_flops)} new flops, "
          f"{len(leaves)} leaves")
    if len(gates) > arguments.max_gates:
        failures.append(f"{len(gates)} gates, more than {arguments.max_gates}")
    if len(added_flops) > arguments.max_flops:
        failures.append(f"{len(added_flops)} new flops, more than {arguments.max_flops}")
    if not reconnect:
        failures.append("no register changed")
    for failure in dict.fromkeys(failures):
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
