import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import PictureError, cell_box, legend, new_picture, read_def, read_lef_list, rows_region, run, save_picture  # noqa: E402

import pya  # noqa: E402

ISLAND_CELL = re.compile(r"^spare_(\w+?)_\d+(?:_\d+)*_(?:tie|\d+)$")
TIE = re.compile(r"^TIE(HI|LO)")

# colors, as drawn over a black background
COLORS = {
    "rows": 0x383838,
    "cells": 0x8c8c8c,
    "macros": 0x27406b,
    "die": 0xb0b0b0,
    "pool": 0xff1ee6,
    "pool_ring": 0xff1ee6,
    "reserve": 0xffd200,
    "text": 0xffffff,
}

# spare cells are drawn grown by this much on every side, since a row is
# about two pixels high at the picture's width
MARKER_GROWTH_UM = 0.7
RING_GAP_UM = 2.0


def draw(settings):
    sizes, blocks, physical, sites = read_lef_list(settings["file_list"])
    design = read_def(settings["def_file"])
    dbu = design["dbu"]
    layout, top, numbers, layers = new_picture(dbu, COLORS)

    # rows
    top.shapes(layers["rows"]).insert(rows_region(design, sites, dbu))

    # cells by kind
    cells = pya.Region()
    macros = pya.Region()
    markers = {"pool": pya.Region(), "reserve": pya.Region()}
    counts = {}
    growth = int(round(MARKER_GROWTH_UM * dbu))
    for name, master, placement, x, y, orient in design["components"]:
        box = cell_box(sizes, name, master, x, y, orient, dbu)
        if name.startswith("spare_"):
            match = ISLAND_CELL.match(name)
            if not match:
                raise PictureError("spare cell %s is named after no island" % name)
            group = match.group(1).split("_")[0]
            kind = "reserve" if group == "reserve" else "pool"
            tally = counts.setdefault((kind, group), [0, 0])
            tally[1 if TIE.match(master) else 0] += 1
            markers[kind].insert(box.enlarged(growth, growth))
        elif master in blocks:
            macros.insert(box)
        elif master not in physical:
            cells.insert(box)
    top.shapes(layers["cells"]).insert(cells)
    top.shapes(layers["macros"]).insert(macros)
    for kind, region in markers.items():
        top.shapes(layers[kind]).insert(region.merged())

    # the pool is a few islands only, so each also gets a ring
    ring = int(round(RING_GAP_UM * dbu))
    for polygon in markers["pool"].merged().each():
        top.shapes(layers["pool_ring"]).insert(polygon.bbox().enlarged(ring, ring))

    # counts
    totals = {}
    for (kind, group), (logic, ties) in sorted(counts.items()):
        print("spare cells: %-7s spare_%s_*: %d (%d without ties, %d ties)" % (kind, group, logic + ties, logic, ties))
        total = totals.setdefault(kind, [0, 0])
        total[0] += logic
        total[1] += ties
    for kind in ("pool", "reserve"):
        logic, ties = totals.get(kind, [0, 0])
        print("spare cells: %-7s total: %d (%d without ties, %d ties)" % (kind, logic + ties, logic, ties))
    logic = sum(total[0] for total in totals.values())
    ties = sum(total[1] for total in totals.values())
    print("spare cells: all     total: %d (%d without ties, %d ties)" % (logic + ties, logic, ties))
    missing = [kind for kind in ("pool", "reserve") if sum(totals.get(kind, [0, 0])) == 0]
    if missing:
        raise PictureError("no spare cells of the %s in %s" % (
            " or the ".join({"pool": "directed pool", "reserve": "reserve islands"}[kind] for kind in missing),
            settings["def_file"]))

    # die and legend below it
    die = pya.Box(*design["die"])
    top.shapes(layers["die"]).insert(die)
    entries = [
        ("pool", "directed spare pool (%s), %d cells" % (
            ", ".join("spare_%s_*" % group for kind, group in sorted(counts) if kind == "pool"), sum(totals["pool"]))),
        ("reserve", "spare reserve islands (spare_reserve_*), %d cells" % sum(totals["reserve"])),
        ("macros", "SRAM macros"),
        ("cells", "standard cells"),
        ("rows", "cell rows, free sites"),
    ]
    caption = "%s, %s, spare cells drawn grown by %.1f um on each side" % (
        design["design"], settings["def_file"], MARKER_GROWTH_UM)
    frame = legend(top, layers, die, entries, caption, dbu)

    # picture
    frames = {"macros": 0x8fb4ea, "pool": 0x000000, "reserve": 0x000000}
    width = int(settings.get("width", 1200))
    height = save_picture(layout, numbers, COLORS, frames, ("die", "pool_ring"), {"pool_ring": 2}, frame,
                          settings["image"], width)
    print("spare picture: wrote %s, %d x %d pixels" % (settings["image"], width, height))


run("spare picture", draw, globals())
