#!/usr/bin/env python3

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
GROUP = re.compile(r"^spare_(\d+)_")
BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                match = MACRO.match(line)
                if match:
                    master = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("no cell sizes in the LEF files")
    return sizes


def read_cells(path, sizes):
    units = None
    cells = []
    blockages = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            if line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "BLOCKAGES":
                match = BLOCKAGE.match(line)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))
                continue
            if section != "COMPONENTS" or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"{path}: unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"{path}: no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            cells.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if not cells:
        sys.exit(f"{path}: no placed components")
    return cells, blockages


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="um around each group's cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, blockages = read_cells(args.def_file, read_sizes(args.lef))
    groups = {}
    for name, _, box in cells:
        match = GROUP.match(name)
        if match:
            group = groups.setdefault(int(match.group(1)), list(box))
            group[0], group[1] = min(group[0], box[0]), min(group[1], box[1])
            group[2], group[3] = max(group[2], box[2]), max(group[3], box[3])
    if not groups:
        sys.exit(f"{args.def_file}: no spare groups")

    # Standard cells other than fill count as used; macros and placement blockages, which overlap, are taken out of
    # the area on a grid of 0.5 um
    step = 0.5
    rows = []
    for group, box in sorted(groups.items()):
        window = (box[0] - args.margin, box[1] - args.margin, box[2] + args.margin, box[3] + args.margin)
        obstacles = [cell for _, master, cell in cells if not master.startswith("sg13g2_") and overlap(window, cell)]
        obstacles += [blockage for blockage in blockages if overlap(window, blockage)]
        points = 0
        free_points = 0
        y = window[1] + step / 2
        while y < window[3]:
            x = window[0] + step / 2
            while x < window[2]:
                points += 1
                if not any(o[0] <= x < o[2] and o[1] <= y < o[3] for o in obstacles):
                    free_points += 1
                x += step
            y += step
        free = (window[2] - window[0]) * (window[3] - window[1]) * free_points / points
        used = sum(overlap(window, cell) for _, master, cell in cells
                   if master.startswith("sg13g2_") and not master.startswith("sg13g2_fill"))
        rows.append((group, box[0], box[1], 100.0 * used / free if free > 0 else 100.0))

    densities = [row[3] for row in rows]
    lines = [
        f"Cell density within {args.margin:.0f} um of each spare group (fill left out, macros and placement blockages taken",
        "out of the area).",
        "",
        f"{'group':>5} {'x um':>8} {'y um':>8} {'density %':>10}",
    ]
    lines += [f"{group:>5} {x:>8.1f} {y:>8.1f} {density:>10.1f}" for group, x, y, density in rows]
    lines += ["", f"{len(rows)} groups: density median {statistics.median(densities):.1f}%, highest {max(densities):.1f}%, "
              f"lowest {min(densities):.1f}%"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
