#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"view_bad_cases: {message}")


# The first pin on the east edge moves to the west edge
def bad_abstract(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width = float(size.group(1))
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
        if rect and abs(float(rect.group(3)) - width) < 0.001:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            start = pin.start(2) + rect.start()
            end = pin.start(2) + rect.end()
            moved = f"RECT  0 {y1:g} {x2 - x1:g} {y2:g}"
            print(f"pin {pin.group(1)} moved from the east edge to the west edge")
            return text[:start] + moved + text[end:]
    fail("no pin on the east edge")


# The first setup check of a data pin gets 100 ps more for a rising input
def bad_liberty(text):
    check = text.find("timing_type : setup_rising;")
    if check < 0:
        fail("no setup check in the model")
    table = text.find("rise_constraint", check)
    start = text.find("values(", table)
    end = text.find(");", start)
    if min(table, start, end) < 0:
        fail("no rise constraint after the first setup check")
    pin = re.findall(r'pin\("([^"]+)"\)', text[:check])[-1]
    shifted = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + 0.1:.5f}", text[start + 7:end])
    print(f"setup of {pin} for a rising input made 100 ps longer")
    return text[:start + 7] + shifted + text[end:]


# The first instance of the most used cell that has a twin with the same pins becomes that twin
def bad_netlist(text):
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pins = {}
    count = collections.Counter()
    first = {}
    for match in statement.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        count[master] += 1
        first.setdefault(master, match)
        pins.setdefault(master, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    for master, _ in count.most_common():
        twins = sorted(other for other in pins if other != master and pins[other] == pins[master] and pins[master])
        if twins:
            match = first[master]
            print(f"instance {match.group(2).strip()} changed from {master} to {twins[0]}")
            return text[:match.start(1)] + twins[0] + text[match.end(1):]
    fail("no two cells with the same pins")


# The first net with two or more instance pins loses one of them
def bad_parasitics(text):
    for net in re.finditer(r"^\*D_NET\s+(\S+).*?^\*CONN\s*$(.*?)^\*CAP", text, re.S | re.M):
        pins = list(re.finditer(r"^\*I\s+\S+.*\n", net.group(2), re.M))
        if len(pins) >= 2:
            drop = pins[-1]
            start = net.start(2) + drop.start()
            end = net.start(2) + drop.end()
            print(f"net {net.group(1)} lost the connection {drop.group(0).split()[1]}")
            return text[:start] + text[end:]
    fail("no net with two instance pins")


# The first late output delay grows by 1 ns
def bad_constraints(text):
    line = re.search(r"^set_output_delay\s+([\d.]+)\s+(.*-max.*)$", text, re.M)
    if not line:
        fail("no late output delay in the constraints")
    port = re.search(r"get_ports\s+\{([^}]+)\}", line.group(2))
    print(f"late output delay of {port.group(1) if port else 'a port'} made 1 ns longer")
    changed = f"set_output_delay {float(line.group(1)) + 1.0:.4f} {line.group(2)}"
    return text[:line.start()] + changed + text[line.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["abstract", "liberty", "netlist", "parasitics", "constraints"])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.source).read()
    make = {"abstract": bad_abstract, "liberty": bad_liberty, "netlist": bad_netlist, "parasitics": bad_parasitics,
            "constraints": bad_constraints}
    bad = make[args.view](text)
    with open(args.out, "w") as out:
        out.write(bad)


if __name__ == "__main__":
    main()
