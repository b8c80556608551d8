#!/usr/bin/env python3
"""Power by class and unit from a sign-off power report, with the clock tree traced through the final netlist."""

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk", "ring_clk")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*_(\d+)$")
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"sg13g2_s?dfrbp")
SRAM_CELL = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"power record: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), clean(match.group(2))
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not cells:
        fail(f"no instances read from {path}")
    return cells, loads


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match:
                duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not duty:
        fail(f"no activity read from {path}")
    return duty


def trace_clocks(cells, loads):
    """Each clock buffer, gate and sink with its clock, its place relative to the gates and its gate."""
    found = {}
    for port in CLOCK_PORTS:
        queue = collections.deque([(port, "root", None)])
        while queue:
            net, region, gate = queue.popleft()
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if name in found:
                    continue
                if BUFFER_CELL.match(cell) and pin == "A":
                    found[name] = (port, "buffer", region, gate)
                    queue.append((pins["X"] if "X" in pins else pins["Y"], region, gate))
                elif cell == GATE_CELL and pin == "CLK":
                    found[name] = (port, "gate", region, gate)
                    queue.append((pins["GCLK"], "below", name))
                elif FLOP_CELL.match(cell) and pin == "CLK":
                    found[name] = (port, "flop", region, gate)
                elif SRAM_CELL.match(cell) and pin.endswith("_CLK"):
                    found[name] = (port, "sram", region, gate)
    return found


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def group_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\.u_cell$", "", name)


def size_of(cell):
    match = BUFFER_CELL.match(cell)
    return f"{match.group(1)}_{match.group(2)}" if match else cell


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("~" * len(title))
    out.append("")
    out.append(rule)
    out.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the report")
    parser.add_argument("--period", type=float, default=8.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_power(args.instances)
    cells, loads = read_netlist(args.netlist)
    duty = read_activity(args.activity)
    clocks = trace_clocks(cells, loads)

    missing = [name for name in cells if name not in power and not cells[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        fail(f"{len(missing)} netlist instances have no power figure, first {missing[0]}")

    # CLASSES
    classes = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, watts) in power.items():
        kind = clocks.get(name, (None, None))[1]
        if kind in ("buffer", "gate"):
            key = "clock network"
        elif FLOP_CELL.match(cell):
            key = "registers"
        elif SRAM_CELL.match(cell):
            key = "SRAMs"
        else:
            key = "logic and other buffers"
        classes[key] += watts
        counts[key] += 1
    total = sum(classes.values())

    out = [f"Power record of {args.run}", "=" * len(f"Power record of {args.run}"), ""]
    out.append(f"Generated by scripts/power_record.py from the sign-off power report of {args.run}, its final netlist and")
    out.append("the workload activity. Figures are in mW at the typical corner.")
    out.append("")
    table("By class", ["class", "instances", "mW"],
          [[key, counts[key], mw(classes[key])] for key in ("registers", "clock network", "SRAMs", "logic and other buffers")]
          + [["total", sum(counts.values()), mw(total)]], out)

    # CLOCK NETWORK
    rows = []
    for port in CLOCK_PORTS:
        for region, label in (("root", "above the gates"), ("below", "below the gates")):
            members = [name for name, (clock, kind, where, _) in clocks.items()
                       if clock == port and kind == "buffer" and where == region]
            sizes = collections.Counter(size_of(cells[name][0]) for name in members)
            watts = sum(power[name][1] for name in members)
            rows.append([port, f"buffers {label}", len(members),
                         ", ".join(f"{size} {count}" for size, count in sorted(sizes.items())), mw(watts)])
        gates = [name for name, (clock, kind, _, _) in clocks.items() if clock == port and kind == "gate"]
        rows.append([port, "clock gates", len(gates), "", mw(sum(power[name][1] for name in gates))])
    table("Clock network", ["clock", "part", "cells", "sizes", "mW"], rows, out)

    # BUFFERS BELOW EACH GATE
    below = collections.Counter(gate for name, (_, kind, where, gate) in clocks.items() if kind == "buffer" and where == "below")
    sinks = collections.Counter(gate for name, (_, kind, _, gate) in clocks.items() if kind == "flop" and gate)
    groups = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (_, kind, _, _) in clocks.items():
        if kind != "gate":
            continue
        group = groups[group_of(name)]
        group[0] += 1
        group[1] += sinks[name]
        group[2] += below[name]
        group[3] += sum(power[buffer][1] for buffer, (_, k, w, g) in clocks.items() if k == "buffer" and g == name)
    rows = [[group, values[0], values[1], values[2], mw(values[3])]
            for group, values in sorted(groups.items(), key=lambda item: -item[1][2])]
    table("Buffers below the clock gates", ["gate", "gates", "registers", "buffers", "buffer mW"], rows, out)

    # REGISTERS BY UNIT
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (_, kind, _, gate) in clocks.items():
        if kind != "flop":
            continue
        entry = units[unit_of(name)]
        offset = 2 if gate else 0
        entry[offset] += 1
        entry[offset + 1] += power[name][1]
    rows = [[unit, values[0], mw(values[1]), values[2], mw(values[3]), mw(values[1] + values[3])]
            for unit, values in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][3]))]
    table("Registers by unit", ["unit", "ungated", "mW", "gated", "mW", "total mW"], rows, out)

    # LARGEST REGISTER GROUPS
    groups = collections.defaultdict(lambda: [0, 0.0, ""])
    for name, (_, kind, _, gate) in clocks.items():
        if kind != "flop":
            continue
        entry = groups[group_of(name)]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] = group_of(gate) if gate else "none"
    rows = [[group, values[0], values[2], mw(values[1]), f"{values[1] / values[0] * 1e6:.2f}"]
            for group, values in sorted(groups.items(), key=lambda item: -item[1][1])[:16]]
    table("Largest register groups", ["registers", "count", "gate", "mW", "uW each"], rows, out)

    # SRAMS
    frequency = 1e3 / args.period
    rows = []
    for name, (cell, watts) in sorted(power.items()):
        if not SRAM_CELL.match(cell):
            continue
        per_row = []
        for port, access in (("A", "WEN"), ("B", "REN")):
            enable = duty.get(f"{name}.{port}_MEN")
            kind = duty.get(f"{name}.{port}_{access}")
            if enable is None or kind is None:
                fail(f"no activity for {name}.{port}_MEN or {port}_{access}")
            per_row.append(f"{min(enable[1], kind[1]) * 512:.0f}")
        rows.append([name, cell.replace("RM_IHPSG13_2P_", "").replace("_c2_bm_bist", ""), per_row[1], per_row[0], mw(watts)])
    table(f"SRAMs (accesses in 512 cycles at {frequency:.0f} MHz)", ["instance", "size", "reads", "writes", "mW"], rows, out)

    open(args.out, "w").write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
