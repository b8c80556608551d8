#!/usr/bin/env python3
"""Counts the placed cells of a DEF by class: function, spare, clock tree, repair, antenna, fill and decap, macros."""

import argparse
import re
import sys

# Name prefixes that the layout tool gives the cells that it adds
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clone")
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "remap", "load_slew", "max_cap", "max_length", "wire", "split",
                   "input", "output", "port_buffer", "gain", "sizeup")
ORDER = ["function", "spare", "clock tree", "repair", "antenna", "fill and decap", "macro"]


def classify(name, master, spare):
    if master.startswith("RM_"):
        return "macro"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill and decap"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if re.match(spare, name):
        return "spare"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    return "function"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--spare", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    counts = dict.fromkeys(ORDER, 0)
    inside = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[classify(match.group(1).replace("\\", ""), match.group(2), re.escape(args.spare))] += 1
    if not any(counts.values()):
        sys.exit(f"cell classes: no component read from {args.def_file}")
    for name in ORDER:
        print(f"{name:16s} {counts[name]:7d}")
    print(f"{'placed':16s} {sum(counts[n] for n in ORDER if n not in ('fill and decap', 'macro')):7d}")


if __name__ == "__main__":
    main()
