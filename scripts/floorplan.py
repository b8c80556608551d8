#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

GRID = 0.005


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


# Settings files in order, a later one overriding an earlier one
def read_settings(paths):
    if isinstance(paths, str):
        paths = [paths]
    settings = {}

    # A file may source another one first, as a level's trial settings source the level's own
    def read(path):
        text = open(path).read()
        for match in re.finditer(r"^(?:source\s+(\S+)|set\s+(\w+)\s+(\{.*?\}|\S+))", text, re.S | re.M):
            if match.group(1):
                read(match.group(1))
                continue
            value = match.group(3)
            if value.startswith("{"):
                value = value[1:-1]
            settings[match.group(2)] = " ".join(value.split())

    for path in paths:
        read(path)

    def expand(value):
        value = value.replace("$::env(PDK_ROOT)", os.environ["PDK_ROOT"])
        value = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
        return re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), m.group(0)), value)

    for _ in range(4):
        settings = {key: expand(value) for key, value in settings.items()}
    return settings


# The macro plan of the settings, as (label, instance key, master, strip, orientation)
def macro_plan(settings):
    words = settings["macro_plan"].split()
    if not words or len(words) % 5:
        sys.exit("floorplan: macro_plan is not a list of label, key, master, strip and orientation")
    return [tuple(words[index:index + 5]) for index in range(0, len(words), 5)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, masters):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def spread(names, start, end, pitch_min, step):
    count = len(names)
    pitch = (end - start) / (count + 1)
    if pitch < pitch_min:
        sys.exit(f"floorplan: {count} pins do not fit between {start:.1f} and {end:.1f} um at a pitch of {pitch_min} um")
    return [(name, snap(start + (index + 1) * pitch, step)) for index, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Orientations that turn a macro's pin edge towards the core, by strip
FACING = {"north": ("R0", "MY"), "south": ("MX", "R180")}


# The two south macros, west and east, that the clock channel lies between: the named pair, or the only two
def channel_pair(settings, south_labels):
    named = settings.get("clock_channel_pair", "").split()
    if not named:
        if len(south_labels) != 2:
            sys.exit(f"floorplan: {len(south_labels)} south macros need a clock_channel_pair")
        return tuple(south_labels)
    for west, east in zip(south_labels, south_labels[1:]):
        if [west, east] == named:
            return west, east
    sys.exit(f"floorplan: clock_channel_pair {' '.join(named)} is not two neighbouring south macros, west to east")


# Gaps between neighbouring macros of a strip, west to east: the clock channel or two halos
def strip_gaps(labels, pair, channel, halo):
    return [channel if (west, east) == pair else 2 * halo for west, east in zip(labels, labels[1:])]


# Gaps narrower than the sliver limit, between the core edges and the macro boxes of one strip, each as (left, right,
# low, high) where low and high span the macros on either side of it
def strip_slivers(boxes, core, sliver):
    boxes = sorted(boxes)
    slivers = []
    for index in range(len(boxes) + 1):
        left = boxes[index - 1][2] if index > 0 else core[0]
        right = boxes[index][0] if index < len(boxes) else core[2]
        if 0.01 < right - left < sliver:
            sides = boxes[max(index - 1, 0):index + 1]
            slivers.append((left, right, min(b[1] for b in sides), max(b[3] for b in sides)))
    return slivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sram_lefs = [f"{settings['sram_dir']}/lef/{name}.lef" for name in settings["sram_masters"].split()]
    sizes = read_lef_sizes([settings["cell_lef"]] + sram_lefs)
    twins = settings["scan_twins"].split()
    twin_of = dict(zip(twins[0::2], twins[1::2]))

    # CELL AREA
    # Flops count at the size of their scan twins, which replace them before placement.
    instances = read_netlist(args.netlist, set(sizes))
    cell_area = 0.0
    cell_count = 0
    macro_names = {}
    for master, name in instances:
        if master in settings["sram_masters"].split():
            macro_names.setdefault(master, []).append(name)
            continue
        width, height = sizes[twin_of.get(master, master)]
        cell_area += width * height
        cell_count += 1

    macros = []
    for label, key, master, side, orient in macro_plan(settings):
        found = [name for name in macro_names.get(master, []) if key in name.split(".")]
        if len(found) != 1:
            sys.exit(f"floorplan: expected one {master} under {key}, found {found}")
        if orient not in FACING.get(side, ()):
            sys.exit(f"floorplan: {label} on the {side} strip must be one of {' '.join(FACING.get(side, ()))}, not {orient}")
        width, height = sizes[master]
        macros.append({"label": label, "key": key, "master": master, "side": side, "orient": orient,
                       "name": found[0], "width": width, "height": height})
    macro_area = sum(m["width"] * m["height"] for m in macros)

    # OUTLINE
    utilization = float(settings["core_utilization"])
    aspect = float(settings["core_aspect"])
    halo = float(settings["macro_halo"])
    channel = float(settings["clock_channel"])
    pitch_x = float(settings["track_pitch_x"])
    pitch_y = float(settings["track_pitch_y"])
    row_height = 3.78
    margin_x = float(settings["die_margin_x"])
    margin_y = float(settings["die_margin_y"])
    pin_length = float(settings["pin_length"])
    pin_pitch = float(settings["pin_pitch_min"])

    north = [m for m in macros if m["side"] == "north"]
    south = [m for m in macros if m["side"] == "south"]
    pair = channel_pair(settings, [m["label"] for m in south])
    south_gaps = strip_gaps([m["label"] for m in south], pair, channel, halo)
    ring_pins = ["ring_clk", "ring_rst_n", "ring_si", "ring_shift", "ring_update", "ring_capture", "ring_so",
                 "test_mode", "scan_en"] + [pin for bit in range(9) for pin in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
    ring_room = (len(ring_pins) + 1) * pin_pitch + 2 * halo
    derived = settings.get("core_width", "derive") == "derive"
    if not derived:
        # The outline fixed at RTL freeze; later RTL changes must fit inside it
        width = float(settings["core_width"])
        height = float(settings["core_height"])
    else:
        core_target = (cell_area + macro_area) / utilization
        width = math.sqrt(core_target * aspect)
        width = max(width, sum(m["width"] for m in north) + (len(north) - 1) * 2 * halo,
                    sum(m["width"] for m in south) + sum(south_gaps) + ring_room)
        width = snap(width + pitch_x, pitch_x)
        height = snap(core_target / width + row_height, row_height)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))
    die_limit = settings.get("die_area_max", "")
    if die_limit and die[2] * die[3] > float(die_limit):
        sys.exit(f"floorplan: the die of {die[2]:.2f} x {die[3]:.2f} um exceeds {float(die_limit):.0f} um2")
    band_bottom = core[1] + max(m["height"] for m in south)
    band_top = core[3] - max(m["height"] for m in north)

    # MACROS
    # The north strip is packed from the west with the halos touching, and its east macro stands flush east, so any
    # width left over opens one notch of rows. In a core too narrow for that, the macros share out the width left and
    # the gaps between them are blocked. The south strip keeps two halos between its macros and the clock channel
    # between one pair, and stands flush east, centred or from a given x, with the ring pins west of it.
    north_gap = min(2 * halo, (width - sum(m["width"] for m in north)) / (len(north) - 1))
    if north_gap < 0:
        sys.exit(f"floorplan: the north macros need {sum(m['width'] for m in north):.1f} um of a {width:.1f} um core")
    x = core[0]
    for macro in north[:-1]:
        macro["x"] = on_grid(x)
        macro["y"] = on_grid(core[3] - macro["height"])
        x += macro["width"] + north_gap
    north[-1]["x"] = on_grid(core[2] - north[-1]["width"])
    north[-1]["y"] = on_grid(core[3] - north[-1]["height"])
    south_width = sum(m["width"] for m in south) + sum(south_gaps)
    align = settings.get("south_align", "east")
    if align == "east":
        x = core[2]
    elif align == "centre":
        x = (core[0] + core[2] + south_width) / 2
    else:
        x = float(align) + south_width
    if x - south_width < core[0] + ring_room - 0.01 or x > core[2] + 0.01:
        sys.exit(f"floorplan: the south strip ending at {x:.2f} um leaves the core or no room for the ring pins")
    for macro, gap in zip(reversed(south), reversed([0.0] + south_gaps)):
        x -= macro["width"]
        macro["x"] = on_grid(x)
        macro["y"] = on_grid(core[1])
        x -= gap
    for macro in macros:
        macro["box"] = (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])

    # KEEP-OUTS
    def clip(box):
        return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))

    hard = []
    partial = []
    band = float(settings["pin_edge_band"])
    density = int(settings["pin_edge_density"])
    sliver = float(settings["sliver_limit"])
    # The detailed placer takes every placement blockage as hard, whatever its density, and pushes the cells that the
    # global placer spread into a partial band out against its edge. A level may draw the band as hard blockages over
    # rows instead, so that both placers leave the same share of it free.
    stripes = settings["pin_edge_stripes"] == "1"
    blocked_share = 1.0 - density / 100.0

    def row_stripes(box):
        first = math.ceil((box[1] - core[1]) / row_height - 1e-6)
        last = math.floor((box[3] - core[1]) / row_height + 1e-6)
        boxes = []
        for row in range(first, last):
            if math.floor((row - first + 1) * blocked_share + 1e-9) > math.floor((row - first) * blocked_share + 1e-9):
                y = round(core[1] + row * row_height, 3)
                boxes.append((box[0], y, box[2], round(y + row_height, 3)))
        return boxes

    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        hard.append(clip((x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        if macro["side"] == "north":
            edge = clip((x1 - halo, y1 - halo - band, x2 + halo, y1 - halo))
        else:
            edge = clip((x1 - halo, y2 + halo, x2 + halo, y2 + halo + band))
        if stripes:
            hard.extend(row_stripes(edge))
        else:
            partial.append(edge + (density,))
    for strip in (north, south):
        for left, right, low, high in strip_slivers([m["box"] for m in strip], core, sliver):
            hard.append(clip((left, low - halo, right, high + halo)))

    # PINS
    # Inputs enter on the west edge beside the decomposition, results and records leave on the east edge, and the
    # clock and reset of the core come up through the clock channel of the south strip.
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    west = ["hi_tvalid", "lo_tvalid", "hi_tuser", "lo_tuser"]
    west += [pin for bit in range(24) for pin in (f"hi_tdata[{bit}]", f"lo_tdata[{bit}]")]
    east = ["px_tvalid", "px_tuser"] + bus("px_tdata", 40) + ["blob_valid", "blob_ready"] + bus("blob_data", 64)
    pins = []
    for name, y in spread(list(reversed(west)), band_bottom + halo, band_top - halo, pin_pitch, pitch_y):
        pins.append((name, horizontal, die[0] + pin_length / 2, y))
    for name, y in spread(list(reversed(east)), band_bottom + halo, band_top - halo, pin_pitch, pitch_y):
        pins.append((name, horizontal, die[2] - pin_length / 2, y))
    by_label = {m["label"]: m for m in south}
    south_west = min(south, key=lambda m: m["x"])
    for name, x in spread(ring_pins, core[0], south_west["box"][0] - halo, pin_pitch, pitch_x):
        pins.append((name, vertical, x, die[1] + pin_length / 2))
    middle = (by_label[pair[0]]["box"][2] + by_label[pair[1]]["box"][0]) / 2
    offset = float(settings["clock_reset_tracks"]) / 2 * pitch_x
    pins.append(("clk", vertical, snap(middle - offset, pitch_x), die[1] + pin_length / 2))
    pins.append(("rst_n", vertical, snap(middle + offset, pitch_x), die[1] + pin_length / 2))

    # OUTPUT
    with open(args.out, "w") as out:
        out.write(f"set die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}}\n")
        out.write(f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n\n")
        out.write("set macro_places {\n")
        for m in macros:
            out.write(f"    {{{m['master']} {m['key']} {m['x']} {m['y']} {m['orient']}}}\n")
        out.write("}\n\nset hard_blockages {\n")
        for box in hard:
            out.write("    {%.3f %.3f %.3f %.3f}\n" % box)
        out.write("}\n\nset partial_blockages {\n")
        for box in partial:
            out.write("    {%.3f %.3f %.3f %.3f %d}\n" % box)
        out.write("}\n\nset pin_places {\n")
        for name, layer, x, y in pins:
            out.write(f"    {{{name} {layer} {x} {y}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"standard cells        {cell_count}\n")
        report.write(f"cell area (scan)      {cell_area:.0f} um2\n")
        report.write(f"macro area            {macro_area:.0f} um2\n")
        report.write(f"core                  {width:.2f} x {height:.2f} um ({width * height:.0f} um2)\n")
        report.write(f"aspect                {width / height:.3f}\n")
        report.write(f"utilization           {100 * (cell_area + macro_area) / (width * height):.1f} %\n")
        report.write(f"middle band           {band_top - band_bottom:.1f} um\n")
        report.write(f"north macro gap       {north_gap:.2f} um\n")
        if derived:
            report.write(f"core target           {core_target:.0f} um2\n")
            report.write(f"die                   {die[2]:.2f} x {die[3]:.2f} um ({die[2] * die[3]:.0f} um2)\n")
        for m in macros:
            report.write(f"{m['label']} {m['name']:40s} {m['x']:9.3f} {m['y']:9.3f} {m['orient']}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
