import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

# port groups as the floorplan scripts place them
GROUPS = {
    "pse_slice": [
        ("requests", ["req_*"]),
        ("acks", ["ack_*"]),
        ("config", ["cfg_*"]),
        ("control", ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*"]),
        ("congest", ["cong_level*"]),
        ("decisions", ["dec_*"]),
    ],
    "pse_top": [
        ("requests 0", ["req0_*"]),
        ("requests 1", ["req1_*"]),
        ("acks 0", ["ack0_*"]),
        ("acks 1", ["ack1_*"]),
        ("clock and reset", ["clk", "rst_n", "axi_phase"]),
        ("decisions 0", ["dec0_*"]),
        ("decisions 1", ["dec1_*"]),
        ("axi4-lite", ["s_axi_*"]),
        ("scan", ["scan_*"]),
    ],
}

EDGE_ORDER = ["north", "east", "south", "west"]

HEADER = ["port", "direction", "edge", "group", "layer", "order", "position_um", "x_um", "y_um"]


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or pin section")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(shapes) != 1 or len(places) != 1:
            sys.exit(f"{path}: pin {name} is not one placed shape")
        layer, *box = shapes[0]
        _, x, y, orientation = places[0]
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer,
            "box": tuple(int(value) for value in box),
            "x": int(x),
            "y": int(y),
            "orientation": orientation,
        }
    if len(pins) == 0:
        sys.exit(f"{path}: no signal pins")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {
        "west": abs(pin["x"] - x0),
        "east": abs(x1 - pin["x"]),
        "south": abs(pin["y"] - y0),
        "north": abs(y1 - pin["y"]),
    }
    return min(EDGE_ORDER, key=lambda edge: distances[edge])


def group_of(level, name):
    for group, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    sys.exit(f"port {name} is in no group of {level}")


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_table(level, units, die, pins):
    rows = []
    for name, pin in pins.items():
        edge = edge_of(pin, die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        rows.append({
            "port": name,
            "direction": pin["direction"],
            "edge": edge,
            "group": group_of(level, name),
            "layer": pin["layer"],
            "along": along,
            "x": pin["x"],
            "y": pin["y"],
        })
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["along"], row["port"]))
    for edge in EDGE_ORDER:
        order = 0
        for row in rows:
            if row["edge"] == edge:
                order += 1
                row["order"] = order
    for row in rows:
        row["position_um"] = row["along"] / units
        row["x_um"] = row["x"] / units
        row["y_um"] = row["y"] / units
    return rows


def differences(first, second, keys, where_first, where_second):
    """Every difference between two tables keyed by port name."""
    faults = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            faults.append(f"{name}: not {where_second}")
        elif name not in first:
            faults.append(f"{name}: not {where_first}")
        else:
            for key in keys:
                if first[name][key] != second[name][key]:
                    faults.append(f"{name}: {key} {first[name][key]} {where_first}, {second[name][key]} {where_second}")
    return faults


def compare(first, second, where_first="at the floorplan", where_second="in the final layout"):
    """Every difference of die and pins between two read_pins results."""
    units, die, pins = first
    second_units, second_die, second_pins = second
    faults = []
    if (units, die) != (second_units, second_die):
        faults.append(f"die {die} at {units} per um {where_first}, {second_die} at {second_units} {where_second}")
    keys = ("direction", "layer", "box", "x", "y", "orientation")
    return faults + differences(pins, second_pins, keys, where_first, where_second)


def verdict(label, faults, failed, passed):
    for fault in faults[:20]:
        print(f"{label}: {fault}")
    if faults:
        print(f"FAIL {label}: {failed}")
        return 1
    print(f"{label}: {passed}")
    return 0


def write_table(rows, path):
    with open(path, "w") as out:
        out.write("\t".join(HEADER) + "\n")
        for row in rows:
            out.write("\t".join([
                row["port"], row["direction"], row["edge"], row["group"], row["layer"], str(row["order"]),
                f"{row['position_um']:.3f}", f"{row['x_um']:.3f}", f"{row['y_um']:.3f}",
            ]) + "\n")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"{path}: not a pin table")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            sys.exit(f"{path}: unreadable line {line!r}")
        row = dict(zip(HEADER, fields))
        row["order"] = int(row["order"])
        row["position_um"] = float(row["position_um"])
        rows.append(row)
    return rows


def table_faults(rows, reference):
    return differences({row["port"]: row for row in rows}, {row["port"]: row for row in reference},
                       HEADER[1:], "in the table", "in the reference")


def match(table, reference):
    rows = read_table(table)
    faults = table_faults(rows, read_table(reference))
    return verdict("pin order", faults, f"{len(faults)} differences between {table} and {reference}",
                   f"{len(rows)} pins, the same as in {reference}")


def port_matches(name, pattern):
    # NAME[LOW..HIGH] names those bits of a bus, any other pattern the whole port name
    ranged = re.fullmatch(r"(.*)\[(\d+)\.\.(\d+)\]", pattern)
    if not ranged:
        return fnmatch.fnmatchcase(name, pattern)
    bus, bit = bus_of(name)
    return bit is not None and fnmatch.fnmatchcase(bus, ranged.group(1)) \
        and int(ranged.group(2)) <= bit <= int(ranged.group(3))


def port_runs(names):
    # bits of a bus in runs of consecutive bits, as cong_level[64:127]
    buses = {}
    for name in names:
        bus, bit = bus_of(name)
        buses.setdefault(bus, []).append(bit)
    runs = []
    for bus, bits in buses.items():
        if None in bits:
            runs.append(bus)
            continue
        bits.sort()
        start = bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit == previous + 1:
                continue
            runs.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            start = bit
    return runs


def order_against(rows, reference):
    """Ports that only one of two tables has, ports on another edge, and the order of the shared pins on each edge."""
    ports = {row["port"]: row for row in rows}
    reference_ports = {row["port"]: row for row in reference}
    shared = [name for name in ports if name in reference_ports]
    added = sorted(name for name in ports if name not in reference_ports)
    absent = [row["port"] for row in reference if row["port"] not in ports]
    moved = differences({name: ports[name] for name in shared}, {name: reference_ports[name] for name in shared},
                        ("edge",), "in the table", "in the reference")
    edges = {}
    for edge in EDGE_ORDER:
        names = [name for name in shared if ports[name]["edge"] == edge == reference_ports[name]["edge"]]
        table_order = sorted(names, key=lambda name: ports[name]["order"])
        reference_order = sorted(names, key=lambda name: reference_ports[name]["order"])
        misplaced = [place for place, (first, second) in enumerate(zip(table_order, reference_order), 1) if first != second]
        edges[edge] = {
            "pins": sum(row["edge"] == edge for row in rows),
            "reference": sum(row["edge"] == edge for row in reference),
            "table_order": table_order,
            "reference_order": reference_order,
            "misplaced": misplaced,
        }
    return added, absent, moved, edges


def same_order(table, reference, allowed):
    added, absent, moved, edges = order_against(read_table(table), read_table(reference))
    faults = [f"{run}: not in the reference" for run in port_runs(added)] + moved
    for edge, entry in edges.items():
        if not entry["pins"] and not entry["reference"]:
            continue
        shared = len(entry["table_order"])
        print(f"sides and order: {edge} edge {entry['pins']} pins, {entry['reference']} in the reference, "
              f"{shared} shared, {shared - len(entry['misplaced'])} of these at their place in the reference's order")
        if entry["misplaced"]:
            faults.append(f"{edge}: {len(entry['misplaced'])} of {shared} shared pins out of the reference's order")
        for place in entry["misplaced"][:5]:
            faults.append(f"{edge}: place {place} of the shared pins holds {entry['table_order'][place - 1]} in the table, "
                          f"{entry['reference_order'][place - 1]} in the reference")
    allowed_absent = [name for name in absent if any(port_matches(name, pattern) for pattern in allowed)]
    if absent:
        print(f"sides and order: absent from the table: {', '.join(port_runs(absent))}")
    if allowed_absent:
        print(f"sides and order: allowed by {' '.join(allowed)}: {', '.join(port_runs(allowed_absent))}")
    faults += [f"{run}: not in the table, and no pattern allows it"
               for run in port_runs([name for name in absent if name not in allowed_absent])]
    return verdict("sides and order", faults, f"{len(faults)} faults in {table} against {reference}",
                   f"{sum(entry['pins'] for entry in edges.values())} pins on the edges and in the order of {reference}, "
                   f"{len(allowed_absent)} of its pins absent as allowed")


def port_rows(rows):
    # one row for each port of a group on one edge, in the order of its first pin
    result = {}
    for row in rows:
        bus, bit = bus_of(row["port"])
        key = (row["edge"], row["group"], bus)
        if key not in result:
            result[key] = {"edge": row["edge"], "group": row["group"], "bus": bus, "bits": [], "layers": [],
                           "orders": [], "positions": []}
        entry = result[key]
        entry["bits"].append(bit)
        if row["layer"] not in entry["layers"]:
            entry["layers"].append(row["layer"])
        entry["orders"].append(row["order"])
        entry["positions"].append(row["position_um"])
    return list(result.values())


def port_text(entry):
    bits = entry["bits"]
    if bits == [None]:
        return entry["bus"]
    if len(bits) == 1:
        return f"{entry['bus']}[{bits[0]}]"
    return f"{entry['bus']}[{min(bits)}:{max(bits)}]"


def span(low, high, form):
    return form.format(low) if low == high else (form + " to " + form).format(low, high)


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def level_section(title, subject, rows, underline="-"):
    edges = sorted({row["edge"] for row in rows}, key=EDGE_ORDER.index)
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} on the {edge} edge" for edge in edges)
    if len(edges) == 1:
        counts = f"all on the {edges[0]} edge"
    lines = [
        [entry["edge"], entry["group"], f"``{port_text(entry)}``", len(entry["orders"]), ", ".join(sorted(entry["layers"])),
         span(min(entry["orders"]), max(entry["orders"]), "{}"),
         span(min(entry["positions"]), max(entry["positions"]), "{:.3f}")]
        for entry in port_rows(rows)
    ]
    body = [
        title,
        underline * len(title),
        "",
        f"{subject} has {len(rows)} signal pins, {counts}.",
        "",
        rst_table(["Edge", "Group", "Ports", "Pins", "Layer", "Order", "Position (um)"], lines),
        "",
    ]
    return body


def order_text(level, rows, reference):
    # what the pins of one level of a derivative keep of release 1.0's, as the order check sees it
    added, absent, moved, edges = order_against(rows, reference)
    misplaced = [(edge, len(entry["misplaced"]), len(entry["table_order"])) for edge, entry in edges.items() if entry["misplaced"]]
    kept = not (added or moved or misplaced)
    sentences = [f"The pins of the {level} {'keep' if kept else 'do not keep'} release 1.0's sides and order."]
    if moved:
        sentences.append(f"{len(moved)} of them {'stands' if len(moved) == 1 else 'stand'} on another edge than in release 1.0.")
    for edge, count, shared in misplaced:
        sentences.append(f"On the {edge} edge, {count} of the {shared} pins that both have stand out of release 1.0's order.")
    if added:
        sentences.append(f"Release 1.0 has no {', '.join(f'``{run}``' for run in port_runs(added))}.")
    if absent:
        sentences.append(f"The {level} has no {', '.join(f'``{run}``' for run in port_runs(absent))}, which release 1.0 has.")
    return kept, sentences


def write_doc(slice_table, top_table, grades, derivative, path):
    text = [
        ".. generated by flow/handoff/pin_order.py from the pin tables of the hand-off; do not edit",
        "",
        "Pin order",
        "=========",
        "",
        "The floorplan stage places every signal pin of both levels, and the pins stay",
        "in place through routing and the ECO, so both revisions of a level have the",
        "same pins.  Each row below gives one port of a group on one edge, with the",
        "number of its pins, their layers, their places in the order along the edge",
        "and the span of their positions.  Order and position count from west to east",
        "on the north and south edges and from south to north on the east and west",
        "edges.  A position is the centre of a pin in um from the lower left corner of",
        "the die.  Where a row holds fewer pins than its span of places, the pins of",
        "its group interleave there, and the pin table of the hand-off gives the place",
        "of each pin.",
        "",
    ]
    for title, grade_slice, grade_top in grades:
        faults = table_faults(read_table(grade_slice), read_table(slice_table))
        faults += table_faults(read_table(grade_top), read_table(top_table))
        for fault in faults[:20]:
            print(f"pin order: {fault}")
        if faults:
            sys.exit(f"FAIL pin order: the {title} speed grade has {len(faults)} pins that differ from the tables")
        text += [
            f"The {title} speed grade is laid out in the same outlines with the same",
            "pins at both levels, and its pin tables match the ones below row for row.",
            "",
        ]
    text += level_section("Slice", "``pse_slice``", read_table(slice_table))
    text += level_section("Top", "``pse_top``", read_table(top_table))
    if derivative:
        title, derivative_slice, derivative_top = derivative
        slice_rows = read_table(derivative_slice)
        top_rows = read_table(derivative_top)
        heading = f"Derivative at {title}"
        slice_kept, slice_text = order_text("derivative's slice", slice_rows, read_table(slice_table))
        top_kept, top_text = order_text("derivative's top", top_rows, read_table(top_table))
        sentences = [f"The derivative at {title} is laid out in outlines of its own, and its pins are",
                     "placed afresh at both levels, as the tables below give them."]
        if slice_kept and top_kept:
            sentences.append("Every pin stands on the edge that release 1.0 gives its port, and the pins that a "
                             "level shares with release 1.0 keep their order along each edge.")
            slice_text = slice_text[1:]
            top_text = top_text[1:]
        text += [heading, "-" * len(heading), ""]
        text += textwrap.wrap("  ".join(sentences + slice_text + top_text), width=78)
        text.append("")
        text += level_section(f"Slice at {title}", "The derivative's slice", slice_rows, "~")
        text += level_section(f"Top at {title}", "The derivative's top", top_rows, "~")
    Path(path).write_text("\n".join(text))


def write_boxes(pins, source, path):
    with open(path, "w") as out:
        out.write(f"# generated by flow/handoff/pin_order.py from the pins of {source}: port, layer and box in database units\n")
        for name in sorted(pins):
            pin = pins[name]
            x0, y0, x1, y1 = pin["box"]
            out.write(f"{name} {pin['layer']} {pin['x'] + x0} {pin['y'] + y0} {pin['x'] + x1} {pin['y'] + y1}\n")


def same_place(reference, layout):
    first = read_pins(reference)
    faults = compare(first, read_pins(layout), "in the reference", "in the layout")
    return verdict("outline and pins", faults, f"{len(faults)} differences between {reference} and {layout}",
                   f"die and {len(first[2])} pins of {layout} the same as in {reference}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    boxes = commands.add_parser("boxes")
    boxes.add_argument("--def", dest="def_file", required=True)
    boxes.add_argument("--source", required=True)
    boxes.add_argument("--out", required=True)
    same = commands.add_parser("same")
    same.add_argument("--reference", required=True)
    same.add_argument("--layout", required=True)
    table = commands.add_parser("table")
    table.add_argument("--level", required=True, choices=sorted(GROUPS))
    table.add_argument("--placed", required=True)
    table.add_argument("--final", required=True)
    table.add_argument("--out", required=True)
    doc = commands.add_parser("doc")
    doc.add_argument("--slice", required=True)
    doc.add_argument("--top", required=True)
    doc.add_argument("--grade", nargs=3, action="append", default=[], metavar=("TITLE", "SLICE", "TOP"),
                     help="pin tables of a speed grade, which must match the others")
    doc.add_argument("--derivative", nargs=3, metavar=("TITLE", "SLICE", "TOP"),
                     help="pin tables of a derivative, held to the sides and order of the others")
    doc.add_argument("--out", required=True)
    match_command = commands.add_parser("match")
    match_command.add_argument("--table", required=True)
    match_command.add_argument("--reference", required=True)
    order = commands.add_parser("order")
    order.add_argument("--table", required=True)
    order.add_argument("--reference", required=True)
    order.add_argument("--absent", nargs="*", default=[], metavar="PATTERN",
                       help="ports of the reference that the table may lack, as a name pattern or BUS[LOW..HIGH]")
    arguments = parser.parse_args()

    if arguments.command == "doc":
        write_doc(arguments.slice, arguments.top, arguments.grade, arguments.derivative, arguments.out)
        return 0
    if arguments.command == "match":
        return match(arguments.table, arguments.reference)
    if arguments.command == "order":
        return same_order(arguments.table, arguments.reference, arguments.absent)
    if arguments.command == "boxes":
        write_boxes(read_pins(arguments.def_file)[2], arguments.source, arguments.out)
        return 0
    if arguments.command == "same":
        return same_place(arguments.reference, arguments.layout)

    placed = read_pins(arguments.placed)
    rows = pin_table(arguments.level, *placed)
    write_table(rows, arguments.out)
    faults = compare(placed, read_pins(arguments.final))
    return verdict(f"pin order of {arguments.level}", faults,
                   f"{len(faults)} differences between {arguments.placed} and {arguments.final}",
                   f"{len(rows)} pins, the same in {arguments.final}")

if __name__ == "__main__":
    sys.exit(main())
