#!/usr/bin/env python3

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
NET = re.compile(r"\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SINK_MASTERS = re.compile(r"^(sg13g2_s?dfr\w*|sg13g2_dl[hl]\w*|RM_\w+)$")
GATE_MASTERS = re.compile(r"^sg13g2_s?lgcp\w*$")
TREE_NAMES = re.compile(r"^clkbuf_")
# Repair takes names of cells that it removed for new ones, so its cells are left out with fill, taps and spares
SKIPPED = re.compile(r"^(FILLER_|TAP_|decap_|PHY_|spare_|rebuffer|fanout|hold|remap|split|load_slew|clone)")


def read_places(path):
    units = None
    places = {}
    pins = {}
    section = None
    net_text = []
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed component line: {line.strip()}")
                name, master, _, x, y = match.groups()
                places[name] = (master, int(x), int(y))
            elif section == "NETS":
                net_text.append(line)
    if units is None or not places:
        sys.exit(f"{path}: no units or no placed components")
    for net in "".join(net_text).split(";"):
        match = NET.match(net)
        if not match:
            continue
        for cell, pin in PIN.findall(net):
            pins.setdefault(cell, set()).add((pin, match.group(1)))
    if not pins:
        sys.exit(f"{path}: no nets")
    return units, places, pins


def moves(before, after, units):
    places_before, pins_before = before
    places_after, pins_after = after
    kept = [name for name in places_before if name in places_after and not SKIPPED.search(name)]
    rows = []
    rebuilt = []
    unheld = 0
    for name in kept:
        master, x0, y0 = places_before[name]
        _, x1, y1 = places_after[name]
        tree = bool(SINK_MASTERS.match(master) or GATE_MASTERS.match(master) or TREE_NAMES.match(name))
        unheld += not tree
        distance = (abs(x1 - x0) + abs(y1 - y0)) / units
        if not tree and pins_before.get(name) != pins_after.get(name):
            rebuilt.append((distance, name, master))
            continue
        if distance > 0:
            rows.append((distance, name, master))
    return len(kept), unheld, sorted(rebuilt, reverse=True), sorted(rows, reverse=True)


def summary(rows):
    if not rows:
        return "0", "-", "-"
    distances = [row[0] for row in rows]
    return str(len(rows)), f"{max(distances):.2f}", f"{statistics.median(distances):.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="stages in flow order, the clock tree's places first")
    parser.add_argument("--sink-limit", type=float, required=True,
                        help="largest move of a clock sink, clock gate or tree buffer, um")
    parser.add_argument("--moved-limit", type=float, required=True,
                        help="largest share of the other cells that a stage may move, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.stage) < 2:
        sys.exit("at least two stages are needed")

    stages = []
    for name, path in args.stage:
        units, places, pins = read_places(path)
        stages.append((name, units, (places, pins)))

    lines = [
        "Moves of the cells placed when the clock tree was built, stage by stage (Manhattan distance, um).",
        "Fill, taps, decap, spare cells and the cells that repair adds are left out, and a cell whose connections",
        "changed counts as rebuilt, not moved, since repair gives the names of removed cells to new logic.",
        "Clock sinks are registers, latches and SRAMs; the tree is the clock gates and the tree's buffers.",
        "",
        f"{'stage':<10} {'cells':>7} {'rebuilt':>8} {'moved':>7} {'largest':>8} {'median':>7} {'sinks moved':>12} "
        f"{'largest':>8} {'median':>7} {'tree moved':>11} {'largest':>8}",
    ]
    worst_sink = 0.0
    worst_name = "-"
    worst_share = 0.0
    worst_stage = "-"
    unheld_lines = []
    for (_, units, before), (name, _, after) in zip(stages, stages[1:]):
        kept, unheld, rebuilt_rows, rows = moves(before, after, units)
        rebuilt = len(rebuilt_rows)
        rebuilt_moved = [row for row in rebuilt_rows if row[0] > 0]
        sinks = [row for row in rows if SINK_MASTERS.match(row[2])]
        tree = [row for row in rows if GATE_MASTERS.match(row[2]) or TREE_NAMES.match(row[1])]
        others = [row for row in rows if row not in sinks and row not in tree]
        count, largest, median = summary(others)
        sink_count, sink_largest, sink_median = summary(sinks)
        tree_count, tree_largest, _ = summary(tree)
        lines.append(f"{name:<10} {kept:>7} {rebuilt:>8} {count:>7} {largest:>8} {median:>7} {sink_count:>12} "
                     f"{sink_largest:>8} {sink_median:>7} {tree_count:>11} {tree_largest:>8}")
        for row in sinks[:1] + tree[:1]:
            if row[0] > worst_sink:
                worst_sink = row[0]
                worst_name = f"{row[1]} in {name}"
        share = 100.0 * len(others) / kept
        moved_count, moved_largest, moved_median = summary(rebuilt_moved)
        unheld_lines.append(f"{name:<10} {unheld:>7} {moved_count:>14} {moved_largest:>8} {moved_median:>7} "
                            f"{100.0 * (len(others) + len(rebuilt_moved)) / unheld:>12.1f}")
        if share > worst_share:
            worst_share = share
            worst_stage = name

    lines.append("")
    lines.append("Cells not held by the tree, and the rebuilt cells among them that also moved; the last column is the")
    lines.append("share of the unheld cells that moved, rebuilt or not (a report, with no limit).")
    lines.append("")
    lines.append(f"{'stage':<10} {'unheld':>7} {'rebuilt moved':>14} {'largest':>8} {'median':>7} {'moved share':>12}")
    lines.extend(unheld_lines)
    lines.append("")
    lines.append(f"largest move of a sink or tree cell {worst_sink:.2f} um ({worst_name}), limit {args.sink_limit:.2f} um")
    lines.append(f"largest share of other cells moved {worst_share:.1f}% ({worst_stage}), limit {args.moved_limit:.1f}%")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if worst_sink > args.sink_limit:
        sys.exit(f"a clock sink or tree cell moved {worst_sink:.2f} um after the tree was built, over the "
                 f"{args.sink_limit:.2f} um limit")
    if worst_share > args.moved_limit:
        sys.exit(f"{worst_stage} moved {worst_share:.1f}% of the other cells after the tree was built, over the "
                 f"{args.moved_limit:.1f}% limit")


if __name__ == "__main__":
    main()
