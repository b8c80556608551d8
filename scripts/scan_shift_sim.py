#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def fail(message):
    sys.exit(f"scan_shift_sim: {message}")


# LIBERTY
# Directions, output functions, scan pins and clock gate pins of every cell
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    in_test_cell = False
    depth = 0
    cell_depth = pin_depth = test_depth = -1
    for line in open(path):
        line = line.split("/*")[0].strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, {"inputs": set(), "outputs": {}, "scan": {}, "gate": {}})
                cell_depth = depth
            elif kind == "test_cell" and cell is not None:
                in_test_cell = True
                test_depth = depth
            elif kind == "pin" and cell is not None:
                pin = name
                pin_depth = depth
            depth += 1
            continue
        depth += line.count("{") - line.count("}")
        if line.startswith("}"):
            if depth == pin_depth:
                pin = None
                pin_depth = -1
            if depth == test_depth:
                in_test_cell = False
                test_depth = -1
            if depth == cell_depth:
                cell = None
                cell_depth = -1
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or cell is None or pin is None:
            continue
        key, value = attribute.groups()
        if in_test_cell:
            if key == "signal_type":
                cell["scan"][value] = pin
        elif key == "direction" and value == "input":
            cell["inputs"].add(pin)
        elif key == "direction" and value == "output":
            cell["outputs"].setdefault(pin, "")
        elif key == "function":
            cell["outputs"][pin] = value.replace(" ", "")
        elif key in ("clock_gate_clock_pin", "clock_gate_out_pin") and value == "true":
            cell["gate"][key] = pin
    if not cells:
        fail(f"{path} holds no cells")
    return cells


# NETLIST
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the netlist at '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        yield match.lastgroup, match.group()


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.items = list(tokens(open(path).read()))
        self.position = 0
        self.read_module()

    def next(self):
        if self.position >= len(self.items):
            fail("the netlist ends inside a statement")
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else ""

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            fail(f"netlist: expected '{text}', found '{value}'")

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def net(self):
        kind, value = self.next()
        if kind == "constant":
            return [value]
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits.extend(self.net())
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"netlist: unexpected '{separator}' in a concatenation")
        if kind not in ("name", "escaped"):
            fail(f"netlist: unexpected '{value}' where a net was expected")
        if self.peek() == "[":
            self.next()
            index = self.next()[1]
            if self.peek() == ":":
                fail(f"netlist: part select of {value} is not supported")
            self.expect("]")
            value = f"{value}[{index}]"
        return [value]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            width = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.next()[1]
            bits = [f"{name}[{bit}]" for bit in width] if width else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                fail(f"netlist: unexpected '{separator}' in a declaration")

    def instance(self, cell):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.net()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            fail(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def read_module(self):
        self.expect("module")
        self.next()
        self.skip_statement()
        while True:
            kind, value = self.next()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                self.declaration(value)
            elif value == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                if len(target) != len(source):
                    fail(f"netlist: assign to {target[0]} has unequal widths")
                for bit, driver in zip(target, source):
                    self.assigns[bit] = driver
            elif kind in ("name", "escaped") and self.peek() not in ("=", "#"):
                self.instance(value)
            else:
                fail(f"netlist: cannot read the statement at '{value}'")
        if self.position != len(self.items):
            fail("the netlist holds more than one module")


# TRACE
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.scan_flops = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if cell.startswith("RM_IHPSG13_"):
                    continue
                fail(f"cell {cell} of {name} is not in the Liberty")
            for pin, function in cells[cell]["outputs"].items():
                for net in pins.get(pin, []):
                    if net in self.drivers or net in netlist.assigns:
                        fail(f"net {net} has more than one driver")
                    self.drivers[net] = (name, pin)
            scan = cells[cell]["scan"]
            if scan:
                if "test_scan_in" not in scan or "test_scan_enable" not in scan:
                    fail(f"scan cell {cell} has no scan input or enable in the Liberty")
                self.scan_flops[name] = cell
        if not self.scan_flops:
            fail("the netlist holds no scan flops")

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            fail(f"pin {instance}/{pin} is not connected")
        return nets[0]

    # Follows a net back through buffers, inverters and assigns to a port, a scan flop's output or other logic
    def source(self, net):
        inverted = False
        for step in range(1000):
            if net in self.netlist.inputs:
                return ("port", net), inverted
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net not in self.drivers:
                return ("open", net), inverted
            instance, pin = self.drivers[net]
            cell = self.netlist.instances[instance][0]
            library = self.cells[cell]
            function = library["outputs"][pin].replace("(", "").replace(")", "")
            scan = library["scan"]
            if pin == scan.get("test_scan_out"):
                return ("flop", instance), inverted
            if pin == scan.get("test_scan_out_inverted"):
                return ("flop", instance), not inverted
            inputs = sorted(library["inputs"])
            if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
                inverted ^= function.startswith("!")
                net = self.pin_net(instance, inputs[0])
                continue
            return ("logic", f"{instance} ({cell})"), inverted
        fail(f"net {net} is driven through a loop")

    # The clock port that reaches a flop through buffers, inverters and clock gates
    def clock_port(self, instance):
        clock_pins = [pin for pin in ("CLK", "CLK_N") if pin in self.netlist.instances[instance][1]]
        if not clock_pins:
            fail(f"scan flop {instance} has no clock pin")
        net = self.pin_net(instance, clock_pins[0])
        for step in range(1000):
            if net in self.netlist.inputs:
                return net
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net not in self.drivers:
                fail(f"clock of {instance} is undriven at {net}")
            driver, pin = self.drivers[net]
            library = self.cells[self.netlist.instances[driver][0]]
            gate = library["gate"]
            inputs = sorted(library["inputs"])
            if gate.get("clock_gate_out_pin") == pin:
                net = self.pin_net(driver, gate["clock_gate_clock_pin"])
            elif len(inputs) == 1:
                net = self.pin_net(driver, inputs[0])
            else:
                fail(f"clock of {instance} passes through {driver}, which is neither a buffer nor a clock gate")
        fail(f"clock of {instance} is driven through a loop")

    # Spare flops, named by the pattern spare, stay off the chains
    def chains(self, count, spare=None):
        scan_flops = {flop: cell for flop, cell in self.scan_flops.items()
                      if spare is None or not fnmatch.fnmatchcase(flop, spare)}
        successors = {}
        for flop, cell in scan_flops.items():
            origin, inverted = self.source(self.pin_net(flop, self.cells[cell]["scan"]["test_scan_in"]))
            successors.setdefault(origin, []).append((flop, inverted))

        chains = []
        placed = set()
        for index in range(count):
            scan_in = f"scan_in[{index}]"
            scan_out = f"scan_out[{index}]"
            if scan_in not in self.netlist.inputs or scan_out not in self.netlist.outputs:
                fail(f"the netlist has no {scan_in} or {scan_out}")
            end, end_inverted = self.source(scan_out)
            if end[0] != "flop":
                fail(f"{scan_out} is driven by {end[0]} {end[1]}, not by a scan flop")

            flops = []
            inverted = end_inverted
            current = ("port", scan_in)
            while current != end:
                following = successors.get(current, [])
                if len(following) != 1:
                    where = f"after {len(flops)} flops at {current[1]}"
                    if not following:
                        fail(f"chain {index} breaks {where}: it feeds no scan input and does not reach {scan_out}")
                    fail(f"chain {index} forks {where} into {', '.join(flop for flop, _ in following)}")
                flop, link_inverted = following[0]
                if flop in placed:
                    fail(f"chain {index} runs into {flop}, which is already on a chain")
                placed.add(flop)
                flops.append(flop)
                inverted ^= link_inverted
                current = ("flop", flop)
            if not flops:
                fail(f"chain {index} holds no flops")

            clocks = sorted({self.clock_port(flop) for flop in flops})
            if len(clocks) != 1:
                fail(f"chain {index} crosses the clocks {', '.join(clocks)}")
            chains.append({"index": index, "flops": flops, "inverted": inverted, "clock": clocks[0]})

        loose = sorted(set(scan_flops) - placed)
        if loose:
            fail(f"{len(loose)} scan flops are on no chain, among them {', '.join(loose[:5])}")
        for origin, following in successors.items():
            if origin[0] in ("open", "logic"):
                fail(f"scan input of {following[0][0]} is driven by {origin[0]} {origin[1]}")
        return chains


# MODELS
# The simulation replaces every sequential cell of the netlist by its model in the models folder
def check_models(netlist, cells, models):
    used = {cell for cell, pins in netlist.instances.values()}
    sequential = sorted(cell for cell in used if cell in cells and (cells[cell]["scan"] or cells[cell]["gate"]))
    missing = [cell for cell in sequential if not os.path.exists(os.path.join(models, cell + ".v"))]
    if missing:
        fail(f"no model in {models} for {', '.join(missing)}")
    return sequential


# Chains per clock, as the flow settings plan them
# The last of the settings files that sets them wins
def read_plan(paths):
    match = None
    for path in paths:
        match = re.search(r"^set scan_chains \{([^}]*)\}", open(path).read(), re.M) or match
    if not match:
        fail(f"{' '.join(paths)} set no scan_chains")
    words = match.group(1).split()
    if len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        fail(f"scan_chains in {' '.join(paths)} is not a list of clocks and counts")
    return [(clock, int(count)) for clock, count in zip(words[0::2], words[1::2])]


# The name pattern of spare cells, from the last of the settings files that sets it
def read_spare_pattern(paths):
    pattern = None
    for path in paths:
        match = re.search(r"^set spare_pattern (\S+)", open(path).read(), re.M)
        pattern = match.group(1) if match else pattern
    if pattern is None:
        fail(f"{' '.join(paths)} set no spare_pattern")
    return pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--models", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports in the order of the bench's clock numbers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    plan = read_plan(arguments.settings)
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells)
    models = check_models(netlist, cells, arguments.models)
    spare = read_spare_pattern(arguments.settings)
    chains = design.chains(sum(count for clock, count in plan), spare)
    spares = [flop for flop in design.scan_flops if fnmatch.fnmatchcase(flop, spare)]
    print(f"scan_shift_sim: {len(spares)} spare flops ({spare}) stay off the chains")
    for clock, count in plan:
        found = sum(1 for chain in chains if chain["clock"] == clock)
        if found != count:
            fail(f"{found} chains run on {clock}, where the settings plan {count}")
    clocks = arguments.clocks.split(",")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        table.write(f"# netlist {arguments.netlist}\n# cells modelled: {' '.join(models)}\n")
        table.write("# chain clock flops inverted first last\n")
        for chain in chains:
            table.write(f"{chain['index']} {chain['clock']} {len(chain['flops'])} {int(chain['inverted'])} "
                        f"{chain['flops'][0]} {chain['flops'][-1]}\n")
    with open(os.path.join(arguments.out, "chains.f"), "w") as plusargs:
        plusargs.write(f"+chains={len(chains)}\n")
        for chain in chains:
            if chain["clock"] not in clocks:
                fail(f"chain {chain['index']} runs on {chain['clock']}, which the bench does not drive")
            plusargs.write(f"+length{chain['index']}={len(chain['flops'])} +inverted{chain['index']}={int(chain['inverted'])} "
                           f"+clock{chain['index']}={clocks.index(chain['clock'])}\n")

    print(f"netlist {arguments.netlist}")
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops']):5d} flops on {chain['clock']}"
              f"{', inverted' if chain['inverted'] else ''}")
    print(f"{sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
