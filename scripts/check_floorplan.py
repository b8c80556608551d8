#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

from floorplan import channel_pair, macro_plan, read_lef_sizes, read_settings, strip_slivers

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
IGNORED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(), "routed_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        halo = re.search(r"\+\s*HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\w+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }

    for item in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" not in item:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        partial = re.search(r"\+\s*PARTIAL\s+([\d.]+)", item)
        design["blockages"].append({
            "box": tuple(int(v) / scale for v in rect.groups()),
            "density": float(partial.group(1)) if partial else None,
            "soft": "SOFT" in item,
        })

    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
    for item in statements(section(text, "SPECIALNETS")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|LAYER)\s+(\w+)", item))
    return design


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def core_of(die, settings):
    return (die[0] + float(settings["die_margin_x"]), die[1] + float(settings["die_margin_y"]),
            die[2] - float(settings["die_margin_x"]), die[3] - float(settings["die_margin_y"]))


def find_macro(design, key, master):
    return [name for name, c in design["components"].items()
            if c["master"] == master and key in re.split(r"[./]", name.replace("\\", ""))]


def macro_box(component, sizes):
    x, y, _ = component["place"]
    width, height = sizes[component["master"]]
    return (x, y, x + width, y + height)


# Boxes of the planned macros that are found once and placed, by label
def macro_boxes(design, settings, sizes):
    boxes = {}
    for label, key, master, _, _ in macro_plan(settings):
        found = find_macro(design, key, master)
        if len(found) == 1 and design["components"][found[0]]["place"] is not None:
            boxes[label] = macro_box(design["components"][found[0]], sizes)
    return boxes


def check_macros(design, settings, sizes, core, check):
    halo = float(settings["macro_halo"])
    band = float(settings["pin_edge_band"])
    density = float(settings["pin_edge_density"])
    macros = {}
    for label, key, master, side, orient in macro_plan(settings):
        found = find_macro(design, key, master)
        check.expect(len(found) == 1, f"{label} {master} under {key}: one instance")
        if len(found) != 1:
            continue
        component = design["components"][found[0]]
        check.expect(component["place"] is not None, f"{label} is placed")
        if component["place"] is None:
            continue
        placed = component["place"][2]
        box = macro_box(component, sizes)
        macros[label] = box
        planned = ORIENT.get(orient, orient)
        check.expect(placed == planned, f"{label} orientation {placed}, planned {planned} (pins face the core)")
        if side == "north":
            check.expect(abs(box[3] - core[3]) < 0.01, f"{label} stands on the north edge of the core")
        else:
            check.expect(abs(box[1] - core[1]) < 0.01, f"{label} stands on the south edge of the core")
        check.expect(component["halo"] == (halo,) * 4, f"{label} halo {component['halo']}, planned {halo} um")

        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        hard = [b for b in design["blockages"] if b["density"] is None and not b["soft"]]
        check.expect(any(covers(b["box"], ring) for b in hard), f"{label} keep-out of {halo} um is blocked")
        if side == "north":
            edge = (ring[0], ring[1] - band, ring[2], ring[1])
        else:
            edge = (ring[0], ring[3], ring[2], ring[3] + band)
        if settings["pin_edge_stripes"] == "1":
            # Every row of the band either lies under a hard blockage or is free, in the planned shares
            row_height = 3.78
            first = math.ceil((edge[1] - core[1]) / row_height - 1e-6)
            last = math.floor((edge[3] - core[1]) / row_height + 1e-6)
            rows = [(edge[0], core[1] + row * row_height, edge[2], core[1] + (row + 1) * row_height)
                    for row in range(first, last)]
            blocked = [row for row in rows if any(covers(b["box"], row) for b in hard)]
            share = len(blocked) / len(rows) if rows else 0.0
            check.expect(len(rows) >= 2 and abs(share - (1 - density / 100)) <= 0.1,
                         f"{label} pin edge has {len(blocked)} of {len(rows)} rows blocked, planned "
                         f"{100 - density:.0f} %")
        else:
            partial = [b for b in design["blockages"] if b["density"] == density]
            check.expect(any(covers(b["box"], edge) for b in partial),
                         f"{label} pin edge has a partial blockage at {density:.0f} %")
    return macros


def check_slivers(design, settings, macros, core, check):
    sliver = float(settings["sliver_limit"])
    hard = [b["box"] for b in design["blockages"] if b["density"] is None and not b["soft"]]
    for side in ("north", "south"):
        boxes = [macros[label] for label, _, _, s, _ in macro_plan(settings) if s == side and label in macros]
        for left, right, low, high in strip_slivers(boxes, core, sliver):
            gap = (left, max(low, core[1]), right, min(high, core[3]))
            check.expect(any(covers(b, gap) for b in hard), f"sliver {left:.1f}..{right:.1f} um on the {side} strip is blocked")


# Which ports go on which edge and layer: patterns, edge, a test of the pin's centre, layer
def pin_rules(design, settings, macros, core):
    die = design["die"]
    reach = float(settings["pin_length"])
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    plan = macro_plan(settings)
    south = sorted((macros[label][0], label) for label, _, _, side, _ in plan if side == "south" and label in macros)
    north = [label for label, _, _, side, _ in plan if side == "north" and label in macros]
    south_top = max(macros[label][3] for _, label in south) if south else core[1]
    north_bottom = min(macros[label][1] for label in north) if north else core[3]
    rules = [
        (["hi_*", "lo_*"], "west", lambda x, y: x <= die[0] + reach and south_top < y < north_bottom, horizontal),
        (["px_*", "blob_*"], "east", lambda x, y: x >= die[2] - reach and south_top < y < north_bottom, horizontal),
    ]
    planned_south = [label for label, _, _, side, _ in plan if side == "south"]
    if south and len(south) == len(planned_south):
        west = south[0][1]
        rules.append((["ring_*", "scan_*", "test_mode"], f"south, west of {west}",
                      lambda x, y: y <= die[1] + reach and x < macros[west][0], vertical))
        left, right = channel_pair(settings, planned_south)
        rules.append((["clk", "rst_n"], f"south, between {left} and {right}",
                      lambda x, y: y <= die[1] + reach and macros[left][2] < x < macros[right][0], vertical))
    return rules


def check_pins(design, settings, macros, core, check):
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for patterns, side, rule, layer in pin_rules(design, settings, macros, core):
        names = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        claimed.update(names)
        wrong = [n for n in names if signals[n]["place"] is None or not rule(*signals[n]["place"])]
        check.expect(names and not wrong, f"{len(names)} pins {' '.join(patterns)} on the {side} edge"
                     + (f"; misplaced: {' '.join(sorted(wrong)[:6])}" if wrong else ""))
        other = [n for n in names if signals[n]["layer"] != layer]
        check.expect(names and not other, f"{len(names)} pins {' '.join(patterns)} on {layer}"
                     + (f"; other layers: {' '.join(sorted(other)[:6])}" if other else ""))
    stray = sorted(set(signals) - claimed)
    check.expect(not stray, "every signal pin has a planned edge" + (f"; unplanned: {' '.join(stray[:6])}" if stray else ""))
    placed = [signals.get(name, {}).get("place") for name in ("clk", "rst_n")]
    planned = float(settings["clock_reset_tracks"]) * float(settings["track_pitch_x"])
    apart = abs(placed[1][0] - placed[0][0]) if all(placed) else None
    check.expect(apart is not None and abs(apart - planned) < 0.01,
                 f"clk and rst_n {'unplaced' if apart is None else f'{apart:.2f} um'} apart, planned {planned:.2f} um")


# Pin places of another floorplan, as floorplan.py writes them or from its DEF: a level that takes another's place in the chip keeps
# every pin of it, and only the named pins may move, by at most the given distance
def read_pin_places(path):
    if path.endswith(".def"):
        pins = read_def(path)["pins"]
        return {name: (pin["layer"], *pin["place"]) for name, pin in pins.items()
                if pin["use"] not in ("POWER", "GROUND") and pin["place"]}
    text = open(path).read()
    body = re.search(r"set pin_places \{(.*?)\n\}", text, re.S)
    if not body:
        sys.exit(f"check_floorplan: {path} has no pin_places")
    places = {}
    for line in body.group(1).strip().splitlines():
        match = re.fullmatch(r"\s*\{(\S+) (\w+) (-?[\d.]+) (-?[\d.]+)\}\s*", line)
        if not match:
            sys.exit(f"check_floorplan: unparsed pin place in {path}: {line.strip()}")
        places[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    return places


def check_pin_reference(design, reference, movable, move_max, check):
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check.expect(set(signals) == set(reference), f"{len(signals)} signal pins, {len(reference)} in the reference")
    moved = []
    for name in sorted(set(signals) & set(reference)):
        layer, x, y = reference[name]
        place = signals[name]["place"]
        distance = math.hypot(place[0] - x, place[1] - y) if place else math.inf
        if distance > 0.005 or signals[name]["layer"] != layer:
            moved.append((name, distance))
            print(f"      pin {name} moved {distance:.3f} um from ({x:.3f}, {y:.3f}) to "
                  + (f"({place[0]:.3f}, {place[1]:.3f})" if place else "no place"))
    unplanned = [name for name, distance in moved if name not in movable or distance > move_max]
    check.expect(not unplanned, f"every pin at its reference place except {' '.join(movable)}, which move at most "
                 f"{move_max:.2f} um" + (f"; also moved: {' '.join(unplanned[:6])}" if unplanned else ""))


def check_layers(design, settings, check):
    top = LAYERS.index(settings["signal_layer_max"])
    check.expect(settings["signal_layer_max"] == "Metal5", f"signal routing ends at {settings['signal_layer_max']}, planned Metal5")
    check.expect(settings["top_supply_layer"] == "TopMetal1", f"supply pins on {settings['top_supply_layer']}, planned TopMetal1")
    high = [n for n, p in design["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and (p["layer"] not in LAYERS or LAYERS.index(p["layer"]) > top)]
    check.expect(not high, "signal pins on Metal5 or below" + (f"; above: {' '.join(high[:6])}" if high else ""))
    above = [l for l in design["routed_layers"] if l not in LAYERS or LAYERS.index(l) > top]
    check.expect(not above, "signal wires on Metal5 or below" + (f"; found {' '.join(above)}" if above else ""))
    check.expect("TopMetal2" not in design["special_layers"], "no supply wire on TopMetal2")


def check_utilization(design, settings, sizes, macros, core, check):
    cells = 0.0
    unknown = set()
    for c in design["components"].values():
        if c["master"].startswith(IGNORED):
            continue
        if c["master"] not in sizes:
            unknown.add(c["master"])
            continue
        cells += sizes[c["master"]][0] * sizes[c["master"]][1]
    check.expect(not unknown, "every master has a LEF size" + (f"; unknown: {' '.join(sorted(unknown))}" if unknown else ""))
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cells / area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {100 * utilization:.1f} % (cells and macros over core), target {100 * target:.0f} +- {100 * tolerance:.0f} %")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    planned = float(settings["core_aspect"])
    check.expect(abs(aspect - planned) <= float(settings["aspect_tolerance"]),
                 f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, aspect {aspect:.2f}, planned {planned}")


def check_chains(design, settings, check):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    loads = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
            if component != "PIN" and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((component, pin))
    inputs = [n for n in design["pins"] if n.startswith("scan_in[")]
    stitched = [n for n in inputs if loads.get(pin_net.get(("PIN", n)))]
    if not stitched:
        print("      scan chains not stitched yet: chain count not judged")
        return
    wanted = settings["scan_chains"].split()
    wanted = dict(zip(wanted[0::2], (int(v) for v in wanted[1::2])))
    first_stage = settings["synchronizer_first_stage"]

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            driver = [(c, p) for c, p in nets.get(net, []) if c == "PIN" or p in OUTPUT_PINS]
            if not driver:
                return None
            c, p = driver[0]
            if c == "PIN":
                return p
            net = pin_net.get((c, "CLK" if p == "GCLK" else "A"))
        return None

    found = {}
    chained = set()
    for port in sorted(inputs):
        net = pin_net.get(("PIN", port))
        flops = []
        end = None
        for _ in range(100000):
            if any(c == "PIN" and p.startswith("scan_out[") for c, p in nets.get(net, [])):
                end = [p for c, p in nets[net] if c == "PIN"][0]
                break
            # The next flop may sit behind buffers that repair put on a busy output
            frontier = [net]
            following = None
            seen = set()
            while frontier and following is None:
                current = frontier.pop()
                seen.add(current)
                if any(c == "PIN" and p.startswith("scan_out[") for c, p in nets.get(current, [])):
                    following = "PORT"
                    break
                for c, p in loads.get(current, []):
                    if p == "SCD":
                        following = c
                    elif components[c]["master"].startswith(("sg13g2_buf", "sg13g2_inv")):
                        out = pin_net.get((c, "X"), pin_net.get((c, "Y")))
                        if out and out not in seen:
                            frontier.append(out)
            if following is None:
                break
            if following == "PORT":
                end = [p for c, p in nets[current] if c == "PIN"][0]
                break
            flops.append(following)
            net = pin_net.get((following, "Q"))
        chained.update(flops)
        clocks = {clock_of(f) for f in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        ok = end is not None and clock is not None and flops
        check.expect(ok, f"chain {port} -> {end}: {len(flops)} flops on {clock or 'mixed clocks'}")
        if flops:
            last = flops[-1].replace("\\", "")
            check.expect(not fnmatch.fnmatchcase(last, first_stage), f"chain {port} does not end on a synchronizer's first stage")
        if ok:
            found[clock] = found.get(clock, 0) + 1
    check.expect(found == wanted, f"chains by clock {found}, planned {wanted}")
    spare = settings["spare_pattern"]
    scan_flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdf") and not fnmatch.fnmatchcase(n, spare)]
    spares = [n for n in chained if fnmatch.fnmatchcase(n, spare)]
    check.expect(len(chained) == len(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops lie on a chain")
    check.expect(not spares, f"no spare flop lies on a chain" + (f"; found {' '.join(spares[:6])}" if spares else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", help="the floorplan report, printed beside the checks")
    parser.add_argument("--pin-reference", help="pin places of the floorplan whose place in the chip this one takes")
    parser.add_argument("--pin-moves", nargs="*", default=[], help="pins that may move from the reference")
    parser.add_argument("--pin-move-max", type=float, default=0.0, help="their largest move in um")
    parser.add_argument("--pins-only", action="store_true", help="only the pins against the reference, as on a final DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{m}.lef" for m in settings["sram_masters"].split()]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    core = core_of(design["die"], settings)
    if args.outline:
        print(open(args.outline).read(), end="")

    check = Check()
    if args.pins_only:
        if not args.pin_reference:
            sys.exit("check_floorplan: --pins-only needs --pin-reference")
        check_pin_reference(design, read_pin_places(args.pin_reference), args.pin_moves, args.pin_move_max, check)
        if check.failures:
            sys.exit(f"pin check: {check.failures} failures in {args.def_file}")
        print(f"pin check: passed on {args.def_file}")
        return
    macros = check_macros(design, settings, sizes, core, check)
    check_slivers(design, settings, macros, core, check)
    check_pins(design, settings, macros, core, check)
    if args.pin_reference:
        check_pin_reference(design, read_pin_places(args.pin_reference), args.pin_moves, args.pin_move_max, check)
    check_layers(design, settings, check)
    check_utilization(design, settings, sizes, macros, core, check)
    check_chains(design, settings, check)
    if check.failures:
        print(f"floorplan check: {check.failures} failures in {args.def_file}")
        sys.exit(1)
    print(f"floorplan check: passed on {args.def_file}")


if __name__ == "__main__":
    main()
