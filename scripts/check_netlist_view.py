#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Connections:
    def __init__(self):
        self.instances = {}
        self.nets = {}

    def connect(self, net, pin):
        self.nets.setdefault(net, set()).add(pin)


def read_database(path):
    database = Connections()
    for line in open(path):
        words = line.split()
        if words[0] == "instance" and len(words) == 3:
            database.instances[plain(words[1])] = words[2]
        elif words[0] == "net" and len(words) >= 2:
            database.nets[plain(words[1])] = {plain(pin) for pin in words[2:]}
        else:
            sys.exit(f"check_netlist_view: unread line in {path}: {line.strip()}")
    return database


# NETLIST
# A flat netlist as the layout tool writes it: declarations, cell instances with named pins, assigns.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.ports = []
        self.instances = {}
        self.connections = []
        self.aliases = []

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
        sys.exit(f"check_netlist_view: {self.path}: {message} near: {near}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name, found {token}")
        return token

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    # A connection as a list of bit names, most significant first; None stands for a constant
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token == ")":
            return []
        if re.match(r"\d*'", token) or token.isdigit():
            self.take()
            width = re.match(r"(\d+)'", token)
            return [None] * (int(width.group(1)) if width else 1)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.fail("part selects are not read")
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def declaration(self, kind):
        high = low = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
        while True:
            name = self.name()
            if high is not None:
                self.vectors[name] = (high, low)
            if kind != "wire":
                self.ports += self.bits(name)
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    def read(self):
        self.take("module")
        self.name()
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if token == ";" and depth == 0:
                break
        while self.peek() != "endmodule":
            token = self.peek()
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.aliases += list(zip(left, right))
            else:
                master = self.name()
                if self.peek() == "#":
                    self.fail("parameters are not read")
                instance = self.name()
                if instance in self.instances:
                    self.fail(f"instance {instance} twice")
                self.instances[instance] = master
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    bits = self.expression()
                    self.take(")")
                    if len(bits) == 1:
                        self.connections.append((bits[0], f"{instance}/{pin}"))
                    else:
                        # A bus pin is declared [width-1:0], so the first bit of a concatenation is the highest
                        for index, bit in enumerate(bits):
                            self.connections.append((bit, f"{instance}/{pin}[{len(bits) - 1 - index}]"))
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
        self.take("endmodule")

    def connectivity(self):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)
        result = Connections()
        result.instances = dict(self.instances)
        groups = {}
        for net, pin in self.connections:
            if net is not None:
                groups.setdefault(find(net), set()).add(pin)
        for port in self.ports:
            groups.setdefault(find(port), set()).add(f"PIN/{port}")
        for net, pins in groups.items():
            result.nets[net] = pins
        return result


# PARASITICS
def read_spef(path):
    names = {}
    result = Connections()
    net = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*") and words[0][1:].isdigit() and section == "map":
            names[words[0]] = plain(words[1])
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
        elif words[0] == "*D_NET":
            net = plain(names.get(words[1], words[1]))
            result.nets[net] = set()
            section = None
        elif words[0] == "*CONN":
            section = "conn"
        elif words[0] in ("*CAP", "*RES", "*END", "*PORTS"):
            section = None
        elif section == "conn" and words[0] == "*I":
            instance, pin = words[1].rsplit(":", 1)
            result.nets[net].add(f"{plain(names.get(instance, instance))}/{pin}")
        elif section == "conn" and words[0] == "*P":
            result.nets[net].add(f"PIN/{plain(names.get(words[1], words[1]))}")
        elif section == "conn":
            sys.exit(f"check_netlist_view: unread line in {path}: {line.strip()}")
    return result


def compare_instances(database, view, label, check):
    missing = sorted(set(database.instances) - set(view.instances))
    extra = sorted(set(view.instances) - set(database.instances))
    swapped = sorted(name for name in set(database.instances) & set(view.instances)
                     if database.instances[name] != view.instances[name])
    check(not missing and not extra, f"{label}: {len(view.instances)} instances, {len(database.instances)} in the database"
          + (f"; missing {' '.join(missing[:4])}" if missing else "") + (f"; extra {' '.join(extra[:4])}" if extra else ""))
    check(not swapped, f"{label}: every instance of the database's cell"
          + "".join(f"; {name} is {view.instances[name]}, not {database.instances[name]}" for name in swapped[:4]))


def compare_nets(database, view, label, check, required):
    wanted = {frozenset(pins) for net, pins in database.nets.items() if required(pins)}
    found = {frozenset(pins) for pins in view.nets.values() if pins}
    allowed = {frozenset(pins) for pins in database.nets.values() if pins}
    missing = wanted - found
    extra = found - allowed
    check(not missing and not extra, f"{label}: {len(found)} nets, {len(wanted)} wanted from the database"
          + (f"; {len(missing)} unmatched, such as {' '.join(sorted(next(iter(missing)))[:4])}" if missing else "")
          + (f"; {len(extra)} not in the database, such as {' '.join(sorted(next(iter(extra)))[:4])}" if extra else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="instances and nets listed from the final database")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    args = parser.parse_args()
    if not args.netlist and not args.spef:
        sys.exit("check_netlist_view: give --netlist, --spef or both")

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    database = read_database(args.database)
    check(database.instances and database.nets,
          f"database: {len(database.instances)} instances, {len(database.nets)} signal nets")

    # Every instance, and every signal net with all its pins and ports
    if args.netlist:
        netlist = Netlist(args.netlist)
        netlist.read()
        view = netlist.connectivity()
        compare_instances(database, view, "netlist", check)
        compare_nets(database, view, "netlist", check, lambda pins: len(pins) > 0)

    # Every net that joins two or more pins has parasitics, with the same pins as in the database
    if args.spef:
        spef = read_spef(args.spef)
        compare_nets(database, spef, "parasitics", check, lambda pins: len(pins) > 1)

    if failures:
        print(f"netlist check: {len(failures)} failures")
        sys.exit(1)
    print("netlist check: passed")


if __name__ == "__main__":
    main()
