#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import LAYERS, Check, check_pins, core_of, macro_boxes, read_def
from floorplan import read_lef_sizes, read_settings

# A pin centre may sit this far from the layout's, in microns: half the 5 nm grid of both files
PLACE_TOLERANCE = 0.0025


def read_lef_macro(path, name):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit(f"check_lef_view: {path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"check_lef_view: macro {name} in {path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    def shapes(block):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                found.append((layer, (x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])))
            elif words and words[0] not in ("END", "PORT", "CLASS"):
                sys.exit(f"check_lef_view: unread line in a port or obstruction of {name}: {line.strip()}")
        return found

    macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": []}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M)
        macro["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [shape for port in ports for shape in shapes(port)],
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        macro["obstructions"] = shapes(obstruction.group(1))
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the abstract was written from")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{m}.lef" for m in settings["sram_masters"].split()]
    sizes = read_lef_sizes(lefs)
    layout = read_def(args.def_file)
    macro = read_lef_macro(args.lef, settings["design"])
    check = Check()

    # OUTLINE
    die = layout["die"]
    width, height = macro["size"]
    check.expect(abs(width - (die[2] - die[0])) < 0.001 and abs(height - (die[3] - die[1])) < 0.001,
                 f"abstract {width} x {height} um, layout {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # PINS AGAINST THE LAYOUT
    lef_names = set(macro["pins"])
    def_names = set(layout["pins"])
    check.expect(lef_names == def_names, f"{len(lef_names)} abstract pins, {len(def_names)} layout pins"
                 + (f"; only in the abstract: {' '.join(sorted(lef_names - def_names)[:6])}" if lef_names - def_names else "")
                 + (f"; only in the layout: {' '.join(sorted(def_names - lef_names)[:6])}" if def_names - lef_names else ""))
    pins = {}
    moved = []
    turned = []
    shapeless = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            shapeless.append(name)
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        pins[name] = {"layer": layer, "place": centre, "use": pin["use"]}
        placed = layout["pins"].get(name)
        if placed is None:
            continue
        if (placed["place"] is None or placed["layer"] != layer or abs(placed["place"][0] - centre[0]) > PLACE_TOLERANCE
                or abs(placed["place"][1] - centre[1]) > PLACE_TOLERANCE):
            moved.append(name)
        if placed["direction"] != pin["direction"]:
            turned.append(name)
    check.expect(not shapeless, "every signal pin has one shape" + (f"; not so: {' '.join(shapeless[:6])}" if shapeless else ""))
    check.expect(not moved, f"{len(pins)} signal pins at the layout's place and layer"
                 + (f"; elsewhere: {' '.join(moved[:6])}" if moved else ""))
    check.expect(not turned, "pin directions as in the layout" + (f"; differ: {' '.join(turned[:6])}" if turned else ""))

    # PINS AGAINST THE FLOORPLAN
    # The floorplan check's own rules, on the abstract's outline and the layout's macros
    design = {"die": (0.0, 0.0, width, height), "pins": pins}
    check_pins(design, settings, macro_boxes(layout, settings, sizes), core_of(design["die"], settings), check)

    # SUPPLY PINS
    supply_layer = settings["top_supply_layer"]
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        inside = all(0 <= box[0] and 0 <= box[1] and box[2] <= width and box[3] <= height for _, box in pin["shapes"])
        check.expect(layers == [supply_layer] and inside,
                     f"{pin['use'].lower()} pin {name}: {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}, "
                     f"planned {supply_layer}" + ("" if inside else ", some outside the outline"))

    # OBSTRUCTIONS
    # Every layer up to the supply layer is closed over the whole block, and the layers above stay free for the chip.
    top = LAYERS.index(supply_layer)
    for layer in LAYERS[:top + 1]:
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                    for found, box in macro["obstructions"] if found == layer)
        check.expect(whole, f"{layer} obstructed over the whole block")
    above = sorted({layer for layer, _ in macro["obstructions"]} - set(LAYERS[:top + 1])
                   | {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]} - set(LAYERS[:top + 1]))
    check.expect(not above, f"no shape above {supply_layer}" + (f"; found {' '.join(above)}" if above else ""))

    if check.failures:
        print(f"abstract check: {check.failures} failures in {args.lef}")
        sys.exit(1)
    print(f"abstract check: passed on {args.lef}")


if __name__ == "__main__":
    main()
