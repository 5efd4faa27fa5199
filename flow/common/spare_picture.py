import os
import re
import sys

import pya

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s*SOURCE\s+\S+\s+)?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*;\s*$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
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


class PictureError(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    blocks = set()
    physical = set()
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PictureError("%s: cannot be read (%s)" % (path, error.strerror))
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise PictureError("%s: %s %s has no SIZE" % (path, kind, name))
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            category = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            words = category.group(1).split() if category else []
            if words[:1] == ["BLOCK"]:
                blocks.add(name)
            if words[1:2] in (["SPACER"], ["WELLTAP"]):
                physical.add(name)
    return sizes, blocks, physical, sites


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError("%s: cannot be read (%s)" % (path, error.strerror))
    header = {"rows": [], "components": []}
    expected = None
    section = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    header["dbu"] = int(line.split()[3])
                elif line.startswith("DESIGN "):
                    header["design"] = line.split()[1]
                elif line.startswith("DIEAREA"):
                    match = DIEAREA.match(line)
                    if not match:
                        raise PictureError("%s:%d: DIEAREA is not a rectangle" % (path, number))
                    header["die"] = tuple(int(value) for value in match.groups())
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match:
                        raise PictureError("%s:%d: unread row: %s" % (path, number, line.strip()))
                    header["rows"].append(match.groups())
                elif line.startswith("COMPONENTS "):
                    expected = int(line.split()[1])
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.strip():
                continue
            match = COMPONENT.match(line)
            if not match:
                raise PictureError("%s:%d: unread component: %s" % (path, number, line.strip()))
            header["components"].append(match.groups())
    for key in ("dbu", "design", "die"):
        if key not in header:
            raise PictureError("%s: no %s" % (path, key.upper()))
    if expected is None:
        raise PictureError("%s: no COMPONENTS section" % path)
    if len(header["components"]) != expected:
        raise PictureError("%s: COMPONENTS names %d cells, %d read" % (path, expected, len(header["components"])))
    if not header["rows"]:
        raise PictureError("%s: no rows" % path)
    return header


def draw(settings):
    lefs = []
    with open(settings["file_list"]) as listing:
        for line in listing:
            words = line.split()
            if words[:1] == ["lef"]:
                lefs.append(words[1])
    if not lefs:
        raise PictureError("%s: no LEF files" % settings["file_list"])
    sizes, blocks, physical, sites = read_lefs(lefs)
    design = read_def(settings["def_file"])
    dbu = design["dbu"]

    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    numbers = {name: index + 1 for index, name in enumerate(COLORS)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

    # rows
    rows = pya.Region()
    for site, x, y, orient, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            raise PictureError("no site %s in the LEF files" % site)
        width = int(round(sites[site][0] * dbu))
        height = int(round(sites[site][1] * dbu))
        x, y = int(x), int(y)
        columns, lines, step_x, step_y = int(columns), int(lines), int(step_x), int(step_y)
        rows.insert(pya.Box(x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    top.shapes(layers["rows"]).insert(rows.merged())

    # cells by kind
    cells = pya.Region()
    macros = pya.Region()
    markers = {"pool": pya.Region(), "reserve": pya.Region()}
    counts = {}
    growth = int(round(MARKER_GROWTH_UM * dbu))
    for name, master, placement, x, y, orient in design["components"]:
        if master not in sizes:
            raise PictureError("cell %s: no master %s in the LEF files" % (name, master))
        width, height = (int(round(value * dbu)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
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
    line_height = int(round(3.6 * dbu))
    swatch = int(round(2.4 * dbu))
    left = die.left
    entries = [
        ("pool", "directed spare pool (%s), %d cells" % (
            ", ".join("spare_%s_*" % group for kind, group in sorted(counts) if kind == "pool"), sum(totals["pool"]))),
        ("reserve", "spare reserve islands (spare_reserve_*), %d cells" % sum(totals["reserve"])),
        ("macros", "SRAM macros"),
        ("cells", "standard cells"),
        ("rows", "cell rows, free sites"),
    ]
    for index, (kind, label) in enumerate(entries):
        x = left + (index % 2) * (die.width() // 2)
        y = die.bottom - (index // 2 + 1) * line_height - int(round(1.5 * dbu))
        top.shapes(layers[kind]).insert(pya.Box(x, y, x + swatch, y + swatch))
        top.shapes(layers["text"]).insert(pya.Text(label, pya.Trans(pya.Vector(x + swatch + swatch // 2, y))))
    caption = "%s, %s, spare cells drawn grown by %.1f um on each side" % (
        design["design"], settings["def_file"], MARKER_GROWTH_UM)
    y = die.bottom - ((len(entries) + 1) // 2 + 1) * line_height - int(round(1.5 * dbu))
    top.shapes(layers["text"]).insert(pya.Text(caption, pya.Trans(pya.Vector(left, y))))
    frame = die.enlarged(int(round(1.0 * dbu)), int(round(1.0 * dbu)))
    frame.bottom = y - int(round(1.0 * dbu))

    # picture
    view = pya.LayoutView()
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "2.4")
    view.set_config("apply-text-trans", "true")
    frames = {"macros": 0x8fb4ea, "pool": 0x000000, "reserve": 0x000000}
    for name, color in COLORS.items():
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % numbers[name]
        properties.fill_color = color
        properties.frame_color = frames.get(name, color)
        properties.text_color = color
        properties.dither_pattern = 1 if name in ("die", "pool_ring") else 0
        properties.width = 2 if name == "pool_ring" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = int(settings.get("width", 1200))
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(settings["image"], width, height, 1, 1, 0, frame.to_dtype(layout.dbu), False)
    if not os.path.isfile(settings["image"]) or os.path.getsize(settings["image"]) == 0:
        raise PictureError("%s was not written" % settings["image"])
    print("spare picture: wrote %s, %d x %d pixels" % (settings["image"], width, height))


settings = {name: globals()[name] for name in ("def_file", "file_list", "image", "width") if name in globals()}
try:
    for name in ("def_file", "file_list", "image"):
        if name not in settings:
            raise PictureError("missing setting %s" % name)
    draw(settings)
    status = 0
except PictureError as error:
    print("spare picture: ERROR, %s" % error)
    status = 1
except Exception as error:
    print("spare picture: ERROR, %s: %s" % (type(error).__name__, error))
    status = 2
sys.exit(status)
