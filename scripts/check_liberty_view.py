#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# Model and timing run may differ by this much, in ns. Both come from the same timer at the same corner and differ
# only where the model merges paths, by up to 4 ps on the r03 layout. A view of the other corner is off by a
# nanosecond or more.
LIMIT = 0.010

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$\']+|[(){}:;,]')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        sys.exit(f"check_liberty_view: {path}: {message} near: {' '.join(tokens[max(0, position - 6):position + 6])}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected is not None and tokens[position] != expected):
            fail(f"expected {expected or 'more'}")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes[name] = values
            else:
                fail(f"unread statement {name}")
        take("}")

    name = take()
    if name != "library":
        fail("no library")
    library = Group(name, arguments())
    body(library)
    return library


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        rows = [numbers([row]) for row in group.attributes["values"]]
        self.values = rows if len(self.axes) == 2 else [numbers(group.attributes["values"])]

    # Linear in each axis, extrapolated beyond the ends, as timers read tables
    def at(self, **point):
        def weights(axis, value):
            if len(axis) == 1:
                return [(0, 1.0)]
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            share = (value - axis[index]) / (axis[index + 1] - axis[index])
            return [(index, 1 - share), (index + 1, share)]

        if not self.axes:
            return self.values[0][0]
        first = weights(self.axes[0], point[self.variables[0]])
        if len(self.axes) == 1:
            return sum(w * self.values[0][i] for i, w in first)
        second = weights(self.axes[1], point[self.variables[1]])
        return sum(w1 * w2 * self.values[i][j] for i, w1 in first for j, w2 in second)


def read_model(path, load):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        sys.exit(f"check_liberty_view: {path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")
    model = {}
    unread = []
    directions = {}
    for pin in pins:
        name = pin.arguments[0]
        directions[name] = pin.attributes.get("direction")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if pin.attributes.get("clock") == "true":
                continue
            if kind in CHECKS:
                for group in timing.groups:
                    if group.kind in CONSTRAINTS:
                        value = Table(group, templates).at(related_pin_transition=0.0, constrained_pin_transition=0.0)
                        model[(CHECKS[kind], name, clock, CONSTRAINTS[group.kind])] = value
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for group in timing.groups:
                    if group.kind in DELAYS:
                        edge = DELAYS[group.kind]
                        own = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                        value = Table(group, templates).at(input_net_transition=0.0,
                                                           total_output_net_capacitance=own + load)
                        model[(side, name, clock, edge)] = value
            else:
                unread.append(f"{name} {kind}")
    return model, directions, unread


def read_timing(path):
    timing = {}
    ports = {}
    load = None
    corner = None
    for line in open(path):
        words = line.split()
        if words[0] in ("setup", "hold", "late", "early") and len(words) == 5:
            timing[tuple(words[:4])] = float(words[4])
        elif words[0] == "port" and len(words) == 3:
            ports[words[2]] = words[1]
        elif words[0] == "load" and len(words) == 2:
            load = float(words[1])
        elif words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] != "clock":
            sys.exit(f"check_liberty_view: unread line in {path}: {line.strip()}")
    if load is None or corner is None or not timing:
        sys.exit(f"check_liberty_view: {path} lacks the corner, the load or the timing")
    return timing, ports, load, corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True, help="the port timing of the block at the same corner")
    args = parser.parse_args()

    timing, ports, load, corner = read_timing(args.timing)
    model, directions, unread = read_model(args.liberty, load)
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print(f"{args.liberty} against the block's timing at the {corner} corner; clock-to-output at {1000 * load:.0f} fF")
    check(not unread, "every arc of a data port is read" + (f"; not so: {', '.join(unread[:4])}" if unread else ""))
    wrong = sorted(name for name in set(ports) | set(directions) if directions.get(name) != ports.get(name))
    check(not wrong, f"{len(ports)} ports with the block's directions" + (f"; differ: {' '.join(wrong[:6])}" if wrong else ""))

    for kind, label in (("setup", "setup at inputs"), ("hold", "hold at inputs"),
                        ("late", "late clock-to-output"), ("early", "early clock-to-output")):
        keys = sorted(key for key in set(model) | set(timing) if key[0] == kind)
        only_model = [key for key in keys if key not in timing]
        only_block = [key for key in keys if key not in model]
        check(not only_model and not only_block, f"{label}: {len(keys)} arcs in both"
              + "".join(f"; {' '.join(key[1:])} only in the model" for key in only_model[:3])
              + "".join(f"; {' '.join(key[1:])} only in the block" for key in only_block[:3]))
        pairs = [(abs(model[key] - timing[key]), key) for key in keys if key in model and key in timing]
        if not pairs:
            continue
        worst, key = max(pairs)
        over = [key for difference, key in pairs if difference > LIMIT]
        check(not over, f"{label}: worst difference {1000 * worst:.1f} ps at {' '.join(key[1:])} "
              f"(model {model[key]:.4f}, block {timing[key]:.4f} ns), limit {1000 * LIMIT:.0f} ps"
              + (f"; {len(over)} over, such as {' '.join(over[0][1:])}" if over else ""))

    if failures:
        print(f"Liberty check: {len(failures)} failures in {args.liberty}")
        sys.exit(1)
    print(f"Liberty check: passed on {args.liberty}")


if __name__ == "__main__":
    main()
