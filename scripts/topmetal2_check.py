#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    sys.exit(f"topmetal2_check: {message}")


def kit_file(*parts):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", *parts)
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return path


# Layer and datatype of a named layer in the kit's layer properties, such as TopMetal2.drawing
def kit_layer(name):
    for entry in ElementTree.parse(kit_file("sg13g2.lyp")).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == name:
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if not source:
                fail(f"layer {name} has no layer and datatype in the layer properties")
            return int(source.group(1)), int(source.group(2))
    fail(f"layer {name} is not in the kit's layer properties")


# TM2.bR from the kit's rule values: space, the width above which a line counts as wide, and the parallel run
def kit_rule():
    rules = json.load(open(kit_file("drc", "rule_decks", "sg13g2_tech_default.json")))["drc_rules"]
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        fail(f"the kit's rule values have no {missing}")


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.gds):
        fail(f"{arguments.gds} is missing")
    metal = kit_layer("TopMetal2.drawing")
    inductor = kit_layer("IND.drawing")
    space, width, run = kit_rule()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # CHECK
    # As the kit's recommended deck does: the wide parts are what survives shrinking and regrowing by half the width,
    # inductors aside, and every TopMetal2 edge is held to them over a projected run longer than the limit.
    shapes = region(layout, top, metal)
    drawn = shapes.count()
    shapes.merge()
    wide = (shapes - region(layout, top, inductor)).sized(-round(width / 2 / dbu)).sized(round(width / 2 / dbu))
    # Shielding is off: the wide parts overlap the lines that they come from, and would otherwise hide every pair.
    pairs = shapes.separation_check(wide, round(space / dbu), min_projection=round(run / dbu) + 1, shielded=False)
    violations = pairs.polygons().merged()

    outline = top.dbbox()
    print(f"{arguments.gds}: cell {top.name}, {outline.width():.1f} x {outline.height():.1f} um")
    print(f"TopMetal2 ({metal[0]}/{metal[1]}): {drawn} shapes, {shapes.count()} after merging, "
          f"{wide.count()} wider than {width:g} um")
    print(f"TM2.bR violations: {violations.count()} ({space:g} um beside a line wider than {width:g} um "
          f"over a run of more than {run:g} um)")
    for place in list(violations.each())[:20]:
        box = place.bbox()
        print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if violations.count():
        sys.exit(1)


if __name__ == "__main__":
    main()
