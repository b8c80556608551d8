#!/usr/bin/env python3
"""Change list of a functional ECO from the base and patched netlists of the same synthesis."""

import argparse
import random
import re
import sys

# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def bits(expression):
    """A connection as a list of net names, most significant bit first."""
    expression = expression.strip()
    if expression.startswith('{'):
        parts = re.findall(r'\\\S+|[^\s,{}]+', expression)
        return [net_name(part) for part in parts]
    if expression == '':
        return []
    return [net_name(expression)]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(','):
                name = net_name(name)
                if high:
                    for index in range(int(low), int(high) + 1):
                        self.ports[f'{name}[{index}]'] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        body = text[text.index(');') + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ('input', 'output', 'wire', 'module', 'assign'):
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{index}]'] = net
            self.cells[net_name(name)] = (master, pins)
        if not self.cells:
            sys.exit(f'eco change: no cell read from {path}')


# LIBRARY
def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state"""
    directions = {}
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in open(path):
            opened = line.count('{')
            closed = line.count('}')
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
            match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            if cell and re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                stateful.add(cell)
            depth += opened - closed
            if cell and depth <= cell_depth:
                cell = None
                pin = None
    return directions, stateful


def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        sys.exit(f'eco change: no library view of {master}')
    if pin in pins:
        return pins[pin]
    base = pin.split('[')[0]
    if base in pins:
        return pins[base]
    sys.exit(f'eco change: {master} has no pin {pin} in its library view')


# LOGIC VALUES
# Every net gets its value under the same random patterns in both netlists, with each port, register output and
# macro output drawn from its own name. A net of the patched netlist whose values equal a base net's carries the same
# logic of the same registers, however synthesis built it.
WIDTH = 256
MASK = (1 << WIDTH) - 1


def function_code(text):
    expression = text.strip().strip('"')
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', '0', expression))
    return compile(expression, text, 'eval')


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = function_code(match.group(1))
    return functions


class Logic:
    """Drivers and random-pattern values of every net"""

    def __init__(self, netlist, directions, stateful, functions):
        self.netlist = netlist
        self.directions = directions
        self.stateful = stateful
        self.functions = functions
        self.driver = {}
        for name, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == 'output':
                    self.driver[net] = (name, pin)
        self.values = {}

    def kind(self, name):
        master, pins = self.netlist.cells[name]
        if master not in self.directions or master.startswith('RM_'):
            return 'macro'
        if master in self.stateful:
            return 'state'
        inputs = [pin for pin in pins if pin_direction(self.directions, master, pin) == 'input']
        return 'gate' if inputs else 'tie'

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                sys.exit(f'eco change: {current} has no driver')
            name, pin = driver
            if name == 'port' or self.kind(name) in ('macro', 'state'):
                self.values[current] = random.Random(f'{name}/{pin}').getrandbits(WIDTH)
                pending.pop()
                continue
            master, pins = self.netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if pin_direction(self.directions, master, input_pin) == 'input'}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                pending.extend(missing)
                continue
            code = self.functions.get((master, pin))
            if code is None:
                sys.exit(f'eco change: no function for {master}/{pin}')
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            scope['MASK'] = MASK
            self.values[current] = eval(code, {}, scope) & MASK
            pending.pop()
        return self.values[net]


def family(master):
    """A cell's function without its drive strength"""
    return re.sub(r'_\d+$', '', master)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions, stateful = read_liberty(args.liberty)
    functions = read_functions(args.liberty)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    if base.ports != patched.ports:
        sys.exit('eco change: the patched netlist has other ports than the base')
    base_logic = Logic(base, directions, stateful, functions)
    patched_logic = Logic(patched, directions, stateful, functions)

    # Every value of the base that a port, register or macro output carries, and that net. Gate outputs are not read:
    # the layout's repair rebuilds gates and may leave a synthesized net name on other logic (an inverting rebuffer
    # ahead of an inverter turned _02118_ of the fbd base from the inverse of u_label.stage_valid[5] into its copy), so
    # the ECO copies every gate of its cones.
    known = {}
    for net, (name, _) in sorted(base_logic.driver.items()):
        if name == 'port' or base_logic.kind(name) in ('macro', 'state'):
            value = base_logic.value(net)
            if value not in (0, MASK):
                known.setdefault(value, net)

    # REGISTERS AND ENDPOINTS
    added = sorted(name for name in patched.cells if name not in base.cells
                   and patched_logic.kind(name) in ('state', 'macro'))
    removed = sorted(name for name in base.cells if name not in patched.cells
                     and base_logic.kind(name) in ('state', 'macro'))
    if removed:
        sys.exit('eco change: registers or macros removed by the patch: ' + ' '.join(removed))
    roots = []
    for name in added:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == 'input':
                roots.append((name, pin, net))
    changed = []
    for name, (master, pins) in patched.cells.items():
        if name not in base.cells or patched_logic.kind(name) not in ('state', 'macro'):
            continue
        base_master, base_pins = base.cells[name]
        if family(base_master) != family(master):
            sys.exit(f'eco change: {name} is {base_master} in the base and {master} in the patched netlist')
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) != 'input':
                continue
            if patched_logic.value(net) != base_logic.value(base_pins[pin]):
                changed.append((name, pin, net))
                roots.append((name, pin, net))
    for port, direction in patched.ports.items():
        if direction == 'output' and patched_logic.value(port) != base_logic.value(port):
            sys.exit(f'eco change: output {port} changes, which this change list does not cover')

    # CONES
    # Nets whose logic the base already has are taken from it; the rest of each endpoint's fan-in is copied.
    cells = {}
    nets = {}
    pins = []
    boundary = {}

    def reference(net):
        """The base net that carries this net's logic, by its driver and its name in the base netlist"""
        base_net = known[patched_logic.value(net)]
        driver = base_logic.driver[base_net]
        return ('port', driver[1]) if driver[0] == 'port' else ('pin', driver[0], driver[1], base_net)

    def new_net(net):
        if net not in nets:
            nets[net] = 'eco_net_' + re.sub(r'\W', '_', net).strip('_')
        return nets[net]

    def cell_name(name):
        """Added registers keep their names, with brackets escaped as the layout database writes them"""
        if name in added:
            return name.replace('[', '\\[').replace(']', '\\]')
        return 'eco_' + re.sub(r'\W', '_', name).strip('_')

    # Each pin of a copied or added cell, and each changed endpoint, is tied to a new net, a base net or a tie
    endpoints = []
    changed_pins = {(name, pin) for name, pin, _ in changed}
    pending = [(name, pin, net) for name, pin, net in roots]
    visited = set()
    while pending:
        name, pin, net = pending.pop()
        record = endpoints if (name, pin) in changed_pins else pins
        owner = name if (name, pin) in changed_pins else cell_name(name)
        value = patched_logic.value(net)
        if name in added and pin == 'CLK':
            record.append((owner, pin, 'clock', reference(net)))
            continue
        if value in (0, MASK):
            record.append((owner, pin, 'tie', 'sg13g2_tiehi' if value else 'sg13g2_tielo'))
            continue
        if value in known:
            record.append((owner, pin, 'base', reference(net)))
            boundary[reference(net)] = boundary.get(reference(net), 0) + 1
            continue
        driver = patched_logic.driver.get(net)
        if driver is None or driver[0] == 'port':
            sys.exit(f'eco change: {net} has no driver that the base lacks and no match in the base')
        driver_name, driver_pin = driver
        kind = patched_logic.kind(driver_name)
        if kind in ('state', 'macro') and driver_name not in added:
            sys.exit(f'eco change: {net} comes from {driver_name}, whose output the base does not match')
        record.append((owner, pin, 'new', new_net(net)))
        if driver_name in visited:
            continue
        visited.add(driver_name)
        driver_master, driver_pins = patched.cells[driver_name]
        cells[cell_name(driver_name)] = driver_master
        for other_pin, other_net in driver_pins.items():
            if pin_direction(directions, driver_master, other_pin) == 'output':
                pins.append((cell_name(driver_name), other_pin, 'new', new_net(other_net)))
            elif kind == 'gate':
                pending.append((driver_name, other_pin, other_net))
    for name in added:
        cells[cell_name(name)] = patched.cells[name][0]
        for pin, net in patched.cells[name][1].items():
            if pin_direction(directions, patched.cells[name][0], pin) == 'output' and net in patched_logic.driver:
                new_net(net)
                if (cell_name(name), pin, 'new', nets[net]) not in pins:
                    pins.append((cell_name(name), pin, 'new', nets[net]))


    # OUTPUT
    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/eco_change.py from the base and patched netlists\n')
        out.write('set eco_cells {\n')
        for name in sorted(cells):
            out.write(f'    {{{tcl_word(name)} {cells[name]}}}\n')
        out.write('}\nset eco_nets {\n')
        for net in sorted(set(nets.values())):
            out.write(f'    {net}\n')
        out.write('}\nset eco_pins {\n')
        for name, pin, kind, ref in sorted(pins, key=str):
            if kind in ('base', 'clock'):
                ref = '{' + ' '.join(tcl_word(part) for part in ref) + '}'
            out.write(f'    {{{tcl_word(name)} {pin} {kind} {ref}}}\n')
        out.write('}\nset eco_endpoints {\n')
        for name, pin, kind, ref in sorted(endpoints, key=str):
            if kind in ('base', 'clock'):
                ref = '{' + ' '.join(tcl_word(part) for part in ref) + '}'
            out.write(f'    {{{tcl_word(name)} {pin} {kind} {ref}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as report:
        registers = [name for name in added if patched_logic.kind(name) == 'state']
        report.write(f'registers added: {len(registers)}\n')
        for name in registers:
            report.write(f'  {name} {patched.cells[name][0]}\n')
        report.write(f'endpoints changed: {len(endpoints)}\n')
        for name, pin, kind, ref in sorted(endpoints, key=str):
            report.write(f'  {name}/{pin} from {kind} {ref}\n')
        gates = [name for name in cells if name.startswith('eco_')]
        report.write(f'cells copied: {len(gates)}\n')
        report.write(f'base nets read: {len(boundary)}\n')
    if not added and not endpoints:
        sys.exit('eco change: the patched netlist has no change against the base')


if __name__ == '__main__':
    main()
