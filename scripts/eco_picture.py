#!/usr/bin/env python3
"""Placement picture of an ECO's region or of the whole layout: cells in grey, macros in blue, marked cells in red."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
BASE = (175, 175, 175)
FILL = (232, 232, 232)
MACRO = (120, 150, 200)
ECO = (220, 20, 20)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(path):
    units = None
    cells = []
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    if units is None or not cells:
        sys.exit(f'eco picture: no placed component read from {path}')
    return cells


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    marks = parser.add_mutually_exclusive_group(required=True)
    marks.add_argument('--cells', help='file with the names of the cells to mark, one a line')
    marks.add_argument('--pattern', help='names of the cells to mark, with * as wildcard')
    parser.add_argument('--macro', help='the region is the marked cells and this macro; without it, the whole layout')
    parser.add_argument('--margin', type=float, default=30.0)
    parser.add_argument('--resolution', type=float, default=0.5, help='microns a pixel')
    parser.add_argument('--grow', type=int, default=0, help='pixels added around each marked cell')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_components(args.def_file)
    by_name = {cell[0]: cell for cell in cells}
    if args.cells:
        marked = {line.strip() for line in open(args.cells) if line.strip()}
    else:
        marked = {name for name in by_name if fnmatch.fnmatchcase(name, args.pattern)}
        if not marked:
            sys.exit(f'eco picture: no cell matches {args.pattern}')
    missing = [name for name in marked if name not in by_name]
    if args.macro and args.macro not in by_name:
        missing.append(args.macro)
    if missing:
        sys.exit(f'eco picture: not in the layout: {missing[:5]}')

    def box(cell):
        name, master, x, y, orient = cell
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x, y, x + width, y + height

    if args.macro:
        boxes = [box(by_name[name]) for name in marked] + [box(by_name[args.macro])]
    else:
        boxes = [box(cell) for cell in cells if cell[1] in sizes]
    left = min(b[0] for b in boxes) - args.margin
    bottom = min(b[1] for b in boxes) - args.margin
    right = max(b[2] for b in boxes) + args.margin
    top = max(b[3] for b in boxes) + args.margin
    width = int((right - left) / args.resolution) + 1
    height = int((top - bottom) / args.resolution) + 1
    rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def paint(cell_box, colour, grow):
        x0 = max(0, int((cell_box[0] - left) / args.resolution) - grow)
        x1 = min(width, int((cell_box[2] - left) / args.resolution) + grow)
        y0 = max(0, int((top - cell_box[3]) / args.resolution) - grow)
        y1 = min(height, int((top - cell_box[1]) / args.resolution) + grow)
        for row in range(y0, y1):
            rows[row][3 * x0:3 * max(x0, x1)] = bytes(colour) * max(0, x1 - x0)

    for cell in cells:
        if cell[0] in marked or cell[1] not in sizes:
            continue
        cell_box = box(cell)
        if cell_box[2] < left or cell_box[0] > right or cell_box[3] < bottom or cell_box[1] > top:
            continue
        if sizes[cell[1]][1] > 10:
            paint(cell_box, MACRO, 0)
        else:
            paint(cell_box, FILL if 'fill' in cell[1] or 'decap' in cell[1] else BASE, 0)
    for name in marked:
        paint(box(by_name[name]), ECO, args.grow)
    write_png(args.out, width, height, rows)
    print(f'eco picture: {len(marked)} cells marked in {right - left:.0f} x {top - bottom:.0f} um, {args.out}')


if __name__ == '__main__':
    main()
