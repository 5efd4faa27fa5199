"""Picture of a gated level's layout: the flops behind each kind of register
clock gate in a colour of their own, the gates as white markers, other cells
in grey. A kind is a gate's instance name without its indices. Each gate's
flops are found by following its GCLK net through the leaf buffers of its
branch to their CLK pins; the picture fails when a gate drives no flop or a
branch reaches a pin that is neither."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import PictureError, cell_box, legend, new_picture, read_def, read_lef_list, rows_region, run, save_picture  # noqa: E402

import pya  # noqa: E402

GATE_NAME = re.compile(r"u_gate_")
INDEX = re.compile(r"\\?\[\d+\\?\]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# colors, as drawn over a black background; the kinds take theirs in order
COLORS = {
    "rows": 0x383838,
    "cells": 0x6e6e6e,
    "macros": 0x27406b,
    "die": 0xb0b0b0,
    "gates": 0xffffff,
    "text": 0xffffff,
}
KIND_COLORS = [0xe6194b, 0x3cb44b, 0xffe119, 0x42d4f4, 0xf58231, 0xf032e6, 0xbfef45,
               0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xfffac8, 0xaaffc3]

# gates are drawn grown by this much on every side
MARKER_GROWTH_UM = 0.7


def read_nets(path):
    """The connections of every net of the DEF, by net name."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise PictureError("%s: no NETS section" % path)
    nets = {}
    for statement in text[text.index("\n", start + 1):end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise PictureError("%s: unread net statement: %s" % (path, statement[:80]))
        words = statement.split(None, 2)
        if len(words) < 2:
            raise PictureError("%s: net without a name" % path)
        connections = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY)", statement, maxsplit=1)[0]
        nets[words[1]] = CONNECTION.findall(connections)
    if not nets:
        raise PictureError("%s: no nets" % path)
    return nets


def gate_flops(gate, pins, masters):
    """The flops that the gate's GCLK reaches through buffers."""
    flops = []
    seen = set()
    todo = [(gate, "GCLK")]
    while todo:
        driver = todo.pop()
        if driver in seen:
            continue
        seen.add(driver)
        net = pins.get(driver)
        if net is None:
            raise PictureError("%s/%s is on no net" % driver)
        for instance, pin in net:
            if (instance, pin) == driver or instance == "PIN":
                continue
            master = masters.get(instance, "")
            if pin == "CLK" and master.startswith(("SDF", "DFF")):
                flops.append(instance)
            elif pin == "A" and master.startswith("BUF"):
                todo.append((instance, "Y"))
            else:
                raise PictureError("the branch of %s reaches %s/%s (%s), neither a flop's clock nor a buffer"
                                   % (gate, instance, pin, master or "no cell"))
    return flops


def tally_text(tally):
    gates, flops = tally
    return "%d gate%s, %d flops" % (gates, "" if gates == 1 else "s", flops)


def draw(settings):
    sizes, blocks, physical, sites = read_lef_list(settings["file_list"])
    design = read_def(settings["def_file"])
    dbu = design["dbu"]
    masters = {name: master for name, master, placement, x, y, orient in design["components"]}
    gates = sorted(name for name, master in masters.items() if master.startswith("ICG") and GATE_NAME.search(name))
    if not gates:
        raise PictureError("no register clock gate in %s" % settings["def_file"])

    # each gate's flops, by the net on each driver pin
    pins = {}
    for name, connections in read_nets(settings["def_file"]).items():
        for instance, pin in connections:
            pins[(instance, pin)] = connections
    kinds = {}
    flop_kind = {}
    for gate in gates:
        flops = gate_flops(gate, pins, masters)
        if not flops:
            raise PictureError("clock gate %s drives no flop" % gate)
        kind = INDEX.sub("[*]", gate).replace("\\", "")
        kind = re.sub(r"\.u_icg$", "", kind)
        tally = kinds.setdefault(kind, [0, 0])
        tally[0] += 1
        tally[1] += len(flops)
        for flop in flops:
            flop_kind[flop] = kind
    if len(kinds) > len(KIND_COLORS):
        raise PictureError("%d kinds of gate, colours for %d" % (len(kinds), len(KIND_COLORS)))
    colors = dict(COLORS)
    order = sorted(kinds)
    for index, kind in enumerate(order):
        colors["kind%d" % index] = KIND_COLORS[index]
    layout, top, numbers, layers = new_picture(dbu, colors)
    top.shapes(layers["rows"]).insert(rows_region(design, sites, dbu))

    # cells by kind
    regions = {name: pya.Region() for name in colors if name not in ("rows", "die", "text")}
    growth = int(round(MARKER_GROWTH_UM * dbu))
    for name, master, placement, x, y, orient in design["components"]:
        box = cell_box(sizes, name, master, x, y, orient, dbu)
        if name in flop_kind:
            regions["kind%d" % order.index(flop_kind[name])].insert(box)
        elif name in gates:
            regions["gates"].insert(box.enlarged(growth, growth))
        elif master in blocks:
            regions["macros"].insert(box)
        elif master not in physical:
            regions["cells"].insert(box)
    for name, region in regions.items():
        top.shapes(layers[name]).insert(region.merged() if name == "gates" else region)

    # counts
    for kind in order:
        print("gates picture: %s: %s" % (kind, tally_text(kinds[kind])))
    print("gates picture: all: %d gates, %d flops" % (len(gates), len(flop_kind)))

    # die and legend below it
    die = pya.Box(*design["die"])
    top.shapes(layers["die"]).insert(die)
    entries = [("kind%d" % index, "%s: %s" % (kind, tally_text(kinds[kind])))
               for index, kind in enumerate(order)]
    entries += [
        ("gates", "register clock gates, %d" % len(gates)),
        ("macros", "SRAM macros"),
        ("cells", "other cells"),
        ("rows", "cell rows, free sites"),
    ]
    caption = "%s, %s, %d of its flops behind gates, gates drawn grown by %.1f um on each side" % (
        design["design"], settings["def_file"], len(flop_kind), MARKER_GROWTH_UM)
    frame = legend(top, layers, die, entries, caption, dbu)

    width = int(settings.get("width", 1200))
    height = save_picture(layout, numbers, colors, {"macros": 0x8fb4ea, "gates": 0x000000}, ("die",), {},
                          frame, settings["image"], width)
    print("gates picture: wrote %s, %d x %d pixels" % (settings["image"], width, height))


run("gates picture", draw, globals())
