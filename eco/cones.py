#!/usr/bin/env python3
# Functional ECO cones
#
# Compares the synthesized netlist of the released RTL with that of the patched RTL, register by
# register, and writes the cells that the routed layout must gain. Synthesis maps unchanged logic
# differently from run to run, so cones are compared by value: both netlists are simulated with the
# same random words on every register output, port, macro output and clock-gate output, and a
# register is changed when its data pin differs in any of them. Equivalence of the patched layout
# with the patched netlist is proved afterwards by sign-off. Any other difference (an output port, a
# macro or clock-gate input, a clock pin) stops the script, because only register cones are patched.

import argparse
import gzip
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(.*)$", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile)")
BUFFER = re.compile(r"^BUFx")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"eco cones: FAIL {message}")
    sys.exit(1)


# Pin directions from the cell LEFs

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Output functions from the cell Liberty files

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), text, "eval")


# Read the flat netlist

def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", stream.read()), flags=re.S)
    module = re.search(r"\bmodule\s+ratid\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module ratid")
    ports = {}
    cells = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: '{statement[:60]}'")
        match = DECLARATION.match(statement)
        if match:
            direction, bus, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if bus:
                    high, low = [int(v) for v in re.findall(r"\d+", bus)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
    return ports, cells


WIDTH = 2048
MASK = (1 << WIDTH) - 1


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return "boundary"
        if TIE.match(master):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    # Value of a net under the random words of the boundary cells
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current == "1'b0":
                value = 0
            elif current == "1'b1":
                value = MASK
            elif current in self.ports and self.ports[current] == "input":
                value = random_word(f"port {current}")
            elif current not in self.driver:
                value = random_word(f"undriven {current}")
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                kind = self.kind(name)
                if kind == "boundary":
                    value = random_word(f"cell {register_key(name)} {pin}")
                elif kind == "tie":
                    value = MASK if TIE.match(master).group(1) == "HI" else 0
                else:
                    inputs = [value for input_pin, value in pins.items()
                              if self.directions[master][input_pin] != "OUTPUT"]
                    missing = [value for value in inputs if value not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    if pin not in self.functions.get(master, {}):
                        fail(f"no Liberty function for {master}/{pin}")
                    scope = {input_pin: self.memo[value] for input_pin, value in pins.items()
                             if self.directions[master][input_pin] != "OUTPUT"}
                    value = eval(self.functions[master][pin], {}, scope) & MASK
            self.memo[current] = value
            stack.pop()
        return self.memo[net]


# Registers keep their RTL names; the suffix that synthesis adds names the flop's kind.

def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def registers(netlist):
    found = {}
    for name, (master, _) in netlist.cells.items():
        if re.match(r"^(DFF|SDF)", master):
            found[register_key(name)] = name
    return found


def clock_source(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.kind(name) != "buffer":
            return name, pin
        net = netlist.cells[name][1]["A"]
    return None, net


def main():
    parser = argparse.ArgumentParser(description="write the cells of a functional ECO")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--lib", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--plan", required=True, help="Tcl plan written for the layout script")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    old = Netlist(arguments.released, directions, functions)
    new = Netlist(arguments.patched, directions, functions)
    print(f"eco cones: released {len(old.cells)} cells, patched {len(new.cells)} cells")

    # Compare every sink that is not a register
    if sorted(old.ports.items()) != sorted(new.ports.items()):
        fail("the ports differ")
    for port, direction in new.ports.items():
        if direction == "output" and old.signature(port) != new.signature(port):
            fail(f"the logic in front of output {port} changed")
    for name, (master, pins) in new.cells.items():
        kind = new.kind(name)
        if kind != "boundary" or re.match(r"^(DFF|SDF)", master):
            continue
        if name not in old.cells:
            fail(f"new cell {name} ({master}) is neither a register nor logic")
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            old_net = old.cells[name][1].get(pin)
            if old_net is None or old.signature(old_net) != new.signature(net):
                fail(f"the logic in front of {name}/{pin} changed")

    # Sort registers into kept, changed and added
    old_registers = registers(old)
    new_registers = registers(new)
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail(f"registers removed by the patch: {removed[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for key in sorted(set(new_registers) & set(old_registers)):
        old_pins = old.cells[old_registers[key]][1]
        new_pins = new.cells[new_registers[key]][1]
        if old.signature(old_pins["CLK"]) != new.signature(new_pins["CLK"]):
            fail(f"the clock of {key} changed")
        if old.signature(old_pins["D"]) != new.signature(new_pins["D"]):
            changed.append(key)
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed")
    for key in changed:
        print(f"eco cones: changed {key}")

    # Collect the cones of the added and changed registers
    cone = []
    cone_cells = set()
    seen = set()
    sources = {}
    stack = [new.cells[new_registers[key]][1]["D"] for key in added + changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            fail(f"constant {net} on a cone net")
        if net in new.ports:
            sources[net] = ("port", net)
            continue
        if net not in new.driver:
            fail(f"undriven net {net} in a cone")
        name, pin = new.driver[net]
        kind = new.kind(name)
        if kind == "boundary":
            key = register_key(name)
            if key in added:
                sources[net] = ("added", key, pin)
            else:
                sources[net] = ("cell", name if key not in old_registers else old_registers[key], pin)
            continue
        if name in cone_cells:
            continue
        cone_cells.add(name)
        cone.append(name)
        for input_pin, input_net in new.cells[name][1].items():
            if directions[new.cells[name][0]][input_pin] != "OUTPUT":
                stack.append(input_net)
    cone.sort()
    print(f"eco cones: {len(cone)} cells in the cones, {len(sources)} nets from outside them")

    # Kept registers by clock source, for the trees of the added registers
    peers = {}
    for key in sorted(set(new_registers) & set(old_registers)):
        source = clock_source(new, new.cells[new_registers[key]][1]["CLK"])
        peers.setdefault(source, old_registers[key])

    # Write the plan
    with open(arguments.plan, "w") as stream:
        stream.write("# Functional ECO plan, written by eco/cones.py; do not edit.\n")
        for net, source in sorted(sources.items()):
            stream.write(f"eco_source {{{net}}} {{{' '.join(source)}}}\n")
        for name in cone:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            stream.write(f"eco_cell {{{name}}} {master} {{{connections}}}\n")
        for key in added:
            name = new_registers[key]
            master, pins = new.cells[name]
            clock_cell, clock_pin = clock_source(new, pins["CLK"])
            if clock_cell is None:
                clock = f"port {clock_pin}"
            elif new.cells[clock_cell][0].startswith("ICG"):
                clock = f"cell {clock_cell} {clock_pin}"
            else:
                # Synthesis names a clock mux anew: find the tree by a kept register on the same clock
                clock = f"peer {peers[(clock_cell, clock_pin)]}"
            stream.write(f"eco_register {{{name}}} {master} {{{pins['D']}}} {{{pins['QN']}}} {{{clock}}}\n")
        for key in changed:
            name = old_registers[key]
            stream.write(f"eco_rewire {{{name}}} {{{new.cells[new_registers[key]][1]['D']}}}\n")
    print(f"eco cones: wrote {arguments.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
