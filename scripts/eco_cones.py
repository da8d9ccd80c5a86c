#!/usr/bin/env python3
"""ECO cones of changed registers"""

import argparse
import fnmatch
import pathlib
import re
import sys

# Masters whose outputs start a cone and whose inputs end one
STATE = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeregfile)")

# Clock pins, which no cone drives
CLOCK_PINS = {"CLK", "rclk", "wclk"}

# Masters that give a constant and have no input
TIE = re.compile(r"^TIE(HI|LO)")


# read pin directions of every macro in the kit's abstracts
def read_directions(lef_dir):
    directions = {}
    for lef in sorted(pathlib.Path(lef_dir).glob("*.lef")):
        macro = None
        pin = None
        for line in lef.read_text(errors="replace").splitlines():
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
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},.;:\[\]]")


# split a netlist into identifiers and punctuation, escaped names kept whole
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:].rstrip()
        yield word


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.directions = directions
        self.read(path)
        self.connect(directions)

    # read ports and cell instances of the one module
    def read(self, path):
        words = list(tokens(pathlib.Path(path).read_text()))
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output"):
                direction = word
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while words[index] != ";":
                    if words[index] != ",":
                        name = words[index]
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        else:
                            self.ports[name] = direction
                    index += 1
            elif word == "wire":
                while words[index] != ";":
                    index += 1
            elif word == "assign":
                sys.exit(f"eco_cones: {path} holds an assign, which this reader does not take")
            elif word in ("module", "endmodule"):
                if word == "module":
                    while words[index] != ";":
                        index += 1
            elif index + 2 < len(words) and words[index + 2] == "(" and re.match(r"^[A-Za-z_]", word):
                master = word
                name = words[index + 1]
                index += 3
                pins = {}
                while words[index] != ")" or words[index + 1] != ";":
                    if words[index] == ".":
                        pin = words[index + 1]
                        index += 3
                        nets = []
                        depth = 0
                        while True:
                            token = words[index]
                            if token == "{":
                                depth += 1
                            elif token == "}":
                                depth -= 1
                            elif token == ")" and depth == 0:
                                break
                            elif token != ",":
                                nets.append(token)
                            index += 1
                        pins[pin] = nets
                    index += 1
                index += 1
                self.cells[name] = (master, pins)
            index += 1

    # find each net's driver and loads, bus pins bit by bit from the highest
    def connect(self, directions):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
            else:
                self.loads.setdefault(port, []).append(("port", port, None))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco_cones: no abstract gives the pins of {master}")
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    if re.match(r"^\d+'", net):
                        sys.exit(f"eco_cones: constant {net} on {name}/{bit}, which this reader does not take")
                    direction = directions[master].get(bit)
                    if direction is None:
                        sys.exit(f"eco_cones: {master} has no pin {bit}")
                    if direction == "OUTPUT":
                        self.driver[net] = ("cell", name, bit)
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, bit))

    def is_state(self, name):
        return bool(STATE.match(self.cells[name][0]))

    # every cone's end: state inputs other than clocks, and outputs
    def sinks(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not STATE.match(master):
                continue
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    if pin in CLOCK_PINS or self.directions[master][bit] == "OUTPUT":
                        continue
                    result[(name, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result

    # the gates of a net's cone
    def cone(self, net, gates):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or self.is_state(driver[1]) or driver[1] in gates:
            return
        gates.add(driver[1])
        for pin, nets in self.cells[driver[1]][1].items():
            if self.driver.get(nets[0], (None, None))[1] != driver[1]:
                self.cone(nets[0], gates)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns whose logic changed")
    args = parser.parse_args()
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    directions = read_directions(args.lef_dir)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: {len(old.cells)} cells in {args.old}, {len(new.cells)} in {args.new}")

    # take the sinks of the named registers, and the registers that the new netlist adds or drops
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    old_state = {name for name in old.cells if old.is_state(name)}
    new_state = {name for name in new.cells if new.is_state(name)}
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)
    changed = [key for key in sorted(new_sinks) if key[0] in old_state
               and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns)]
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in new_state):
            sys.exit(f"eco_cones: {pattern} names no register of {args.new}")
    for name in added:
        if not re.match(r"^DFFHQN", new.cells[name][0]):
            sys.exit(f"eco_cones: added {name} is a {new.cells[name][0]}, and only plain flops can be added")
    if removed:
        sys.exit(f"eco_cones: {args.new} drops registers, which this ECO does not take: {removed}")

    # gather the new cones of changed and added sinks
    targets = [(key, new_sinks[key]) for key in changed]
    targets += [(key, net) for key, net in sorted(new_sinks.items()) if key[0] in added]
    gates = set()
    for key, net in targets:
        new.cone(net, gates)

    # name each net of the cones: made by a new gate, or an existing one found by its driver
    net_names = {}
    leaves = {}
    def net_key(net):
        if net in net_names:
            return net_names[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the cones has no driver")
        if driver[0] == "cell" and driver[1] in gates:
            key = f"eco_net_{len(net_names)}"
        else:
            key = f"eco_leaf_{len(net_names)}"
            leaves[key] = driver
        net_names[net] = key
        return key

    cells = []
    connections = []
    for index, name in enumerate(sorted(gates)):
        master, pins = new.cells[name]
        cells.append((f"eco_cell_{index}", master, name))
        for pin, nets in pins.items():
            connections.append((f"eco_cell_{index}", pin, net_key(nets[0])))
    for name in added:
        master, pins = new.cells[name]
        for pin in ("D", "QN"):
            connections.append((name, pin, net_key(pins[pin][0])))
    sinks = [(key, net_key(net)) for key, net in targets if key[0] not in added]

    # write the edits for the router
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.old} and {args.new}, do not edit\n")
        out.write("set eco_cells {\n")
        for cell, master, source in cells:
            out.write(f"  {{{cell} {master} {tcl_word(source)}}}\n")
        out.write("}\nset eco_added {\n")
        for name in added:
            out.write(f"  {{{tcl_word(name)} {new.cells[name][0]}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset eco_leaves {\n")
        for key, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{key} {kind} {tcl_word(name)} {pin or '-'}}}\n")
        out.write("}\nset eco_connections {\n")
        for cell, pin, key in connections:
            out.write(f"  {{{tcl_word(cell)} {pin} {key}}}\n")
        out.write("}\nset eco_sinks {\n")
        for (name, pin), key in sinks:
            out.write(f"  {{{tcl_word(name)} {pin} {key}}}\n")
        out.write("}\n")

    # report the changed registers and the size of the patch
    registers = sorted({name for name, pin in changed})
    with open(args.report, "w") as report:
        report.write(f"changed_sinks {len(changed)}\nchanged_registers {len(registers)}\n")
        report.write(f"added_registers {len(added)}\nremoved_registers {len(removed)}\n")
        report.write(f"cone_gates {len(gates)}\nleaf_nets {len(leaves)}\n")
        for name in registers:
            report.write(f"changed {name}\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    print(f"eco_cones: {len(changed)} sinks of {len(registers)} registers changed, {len(added)} registers added, "
          f"{len(removed)} removed, {len(gates)} gates in their cones, {len(leaves)} nets taken from the layout")


if __name__ == "__main__":
    main()
