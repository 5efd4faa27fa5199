"""Readers and drawing routines of the layout pictures that klayout draws
from a DEF and the LEF files of its layout: cells, macros and rows as boxes
in a picture, with a legend and a caption below the die."""
import os
import re
import sys

import pya

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s*SOURCE\s+\S+\s+)?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*;\s*$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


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


def read_lef_list(file_list):
    lefs = []
    with open(file_list) as listing:
        for line in listing:
            words = line.split()
            if words[:1] == ["lef"]:
                lefs.append(words[1])
    if not lefs:
        raise PictureError("%s: no LEF files" % file_list)
    return read_lefs(lefs)


def new_picture(dbu, colors):
    """A layout with one layer for each colour, by name."""
    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    numbers = {name: index + 1 for index, name in enumerate(colors)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
    return layout, top, numbers, layers


def rows_region(design, sites, dbu):
    rows = pya.Region()
    for site, x, y, orient, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            raise PictureError("no site %s in the LEF files" % site)
        width = int(round(sites[site][0] * dbu))
        height = int(round(sites[site][1] * dbu))
        x, y = int(x), int(y)
        columns, lines, step_x, step_y = int(columns), int(lines), int(step_x), int(step_y)
        rows.insert(pya.Box(x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return rows.merged()


def cell_box(sizes, name, master, x, y, orient, dbu):
    if master not in sizes:
        raise PictureError("cell %s: no master %s in the LEF files" % (name, master))
    width, height = (int(round(value * dbu)) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(int(x), int(y), int(x) + width, int(y) + height)


def legend(top, layers, die, entries, caption, dbu):
    """Swatches in two columns below the die, then the caption; returns the
    picture's frame."""
    line_height = int(round(3.6 * dbu))
    swatch = int(round(2.4 * dbu))
    left = die.left
    for index, (kind, label) in enumerate(entries):
        x = left + (index % 2) * (die.width() // 2)
        y = die.bottom - (index // 2 + 1) * line_height - int(round(1.5 * dbu))
        top.shapes(layers[kind]).insert(pya.Box(x, y, x + swatch, y + swatch))
        top.shapes(layers["text"]).insert(pya.Text(label, pya.Trans(pya.Vector(x + swatch + swatch // 2, y))))
    y = die.bottom - ((len(entries) + 1) // 2 + 1) * line_height - int(round(1.5 * dbu))
    top.shapes(layers["text"]).insert(pya.Text(caption, pya.Trans(pya.Vector(left, y))))
    frame = die.enlarged(int(round(1.0 * dbu)), int(round(1.0 * dbu)))
    frame.bottom = y - int(round(1.0 * dbu))
    return frame


def save_picture(layout, numbers, colors, frames, dithered, widths, frame, image, width):
    """Draws each layer in its colour over a black background, fills solid
    but for the dithered ones, and writes the frame as a PNG this wide."""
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
    for name, color in colors.items():
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % numbers[name]
        properties.fill_color = color
        properties.frame_color = frames.get(name, color)
        properties.text_color = color
        properties.dither_pattern = 1 if name in dithered else 0
        properties.width = widths.get(name, 1)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(image, width, height, 1, 1, 0, frame.to_dtype(layout.dbu), False)
    if not os.path.isfile(image) or os.path.getsize(image) == 0:
        raise PictureError("%s was not written" % image)
    return height


def run(label, draw, namespace):
    """Runs a picture's draw(settings) on the script's -rd settings, prints an
    error with the label, and ends klayout with 0, 1 for a fault of the input,
    or 2 for any other error."""
    settings = {name: namespace[name] for name in ("def_file", "file_list", "image", "width") if name in namespace}
    try:
        for name in ("def_file", "file_list", "image"):
            if name not in settings:
                raise PictureError("missing setting %s" % name)
        draw(settings)
        status = 0
    except PictureError as error:
        print("%s: ERROR, %s" % (label, error))
        status = 1
    except Exception as error:
        print("%s: ERROR, %s: %s" % (label, type(error).__name__, error))
        status = 2
    sys.exit(status)
