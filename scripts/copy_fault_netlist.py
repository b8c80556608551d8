#!/usr/bin/env python3
import argparse
import re
import sys

# The first copy takes its data input from the register that the next line of the list copies, so it no longer
# follows its own register.


def instance(text, name):
    start = re.search(r"\\%s\s+\(" % re.escape(name), text)
    if not start:
        sys.exit(f"copy_fault_netlist: instance {name} not found in the text")
    return start.start(), text.index(";", start.end())


def data_net(statement, name):
    match = re.search(r"\.D\s*\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"copy_fault_netlist: {name} has no data input")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pairs = [line.split()[:2] for line in open(arguments.copies) if line.strip() and not line.startswith("#")]
    others = [register for register, copy in pairs if register != pairs[0][0]] if pairs else []
    if not others:
        sys.exit(f"copy_fault_netlist: {arguments.copies} needs copies of two registers")
    register, copy = pairs[0]

    text = open(arguments.netlist).read()
    start, end = instance(text, others[0])
    wrong = data_net(text[start:end], others[0])
    start, end = instance(text, copy)
    statement = text[start:end]
    right = data_net(statement, copy)
    statement = re.sub(r"\.D\s*\([^()]*\)", f".D({wrong})", statement, count=1)
    open(arguments.out, "w").write(text[:start] + statement + text[end:])
    print(f"{copy}: data input {right} replaced by {wrong}, the data input of {others[0]}")


if __name__ == "__main__":
    main()
