#!/usr/bin/env python3
import argparse
import re
import sys

from scan_shift_sim import Design, Netlist, read_liberty, read_plan, read_spare_pattern

# The scan input of the flop in the middle of the chain is tied low, so the chain is cut there (cut), or its scan
# enable is, so it takes its functional input while the others shift (enable).
FAULT_PIN = {"cut": "test_scan_in", "enable": "test_scan_enable"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fault", choices=sorted(FAULT_PIN), required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    design = Design(Netlist(arguments.netlist), cells)
    plan = read_plan(arguments.settings)
    chains = design.chains(sum(count for clock, count in plan), read_spare_pattern(arguments.settings))
    chain = chains[arguments.chain]["flops"]
    flop = chain[len(chain) // 2]
    pin = cells[design.scan_flops[flop]]["scan"][FAULT_PIN[arguments.fault]]

    text = open(arguments.netlist).read()
    name = re.escape(flop) + r"\s" if flop.startswith("\\") else r"\b" + re.escape(flop) + r"\b"
    start = re.search(r"\b%s\s+%s\s*\(" % (re.escape(design.scan_flops[flop]), name), text)
    if not start:
        sys.exit(f"scan_fault_netlist: instance {flop} not found in the text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"scan_fault_netlist: {flop} has no pin {pin}")
    open(arguments.out, "w").write(text[:start.start()] + statement + text[end:])
    print(f"{arguments.fault}: {flop}/{pin} tied low, flop {len(chain) // 2 + 1} of {len(chain)} on chain {arguments.chain}")


if __name__ == "__main__":
    main()
