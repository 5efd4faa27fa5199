#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import Netlist  # noqa: E402

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")

# cells that the layout flow names, by the step that added them
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_macro_buffer_|cts_|delaybuf)")
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_length|max_cap|wire|split)\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_out_buffer_\d+)$")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
SPECIAL_ROWS = ["level's own registers", "clock tree", "repair buffers", "port buffers", "tie cells", "spare cells",
                "unattributed"]


def count(path, blocks):
    flavors = Counter()
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if words[0] == "module":
            modules += 1
            continue
        cell = words[0]
        if PHYSICAL.match(cell):
            continue
        match = STANDARD.match(cell)
        if match:
            flavors[match.group(1)] += 1
        elif not any(re.fullmatch(block, cell) for block in blocks):
            raise ValueError(f"{path}: instance of an unknown cell {cell}")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules")
    return flavors


# output pins of every standard cell of the kit
def output_pins(lefs):
    outputs = {}
    for lef in lefs:
        cell = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
                outputs.setdefault(cell, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and cell and pin:
                outputs[cell].add(pin)
    if not outputs:
        raise ValueError(f"no cells in {', '.join(lefs)}")
    return outputs


# The synthesized netlist is flat, and most logic cells carry no name of
# their unit, so such a cell counts to the unit of the nearest named cell
# that its output reaches, or failing that of the nearest named cell that
# drives it. Buffers of the layout flow keep rows of their own.
def units(path, blocks, outputs):
    netlist = Netlist(path)
    kinds = []
    for cell, name, _ in netlist.instances:
        if PHYSICAL.match(cell):
            kinds.append(("physical", None))
        elif not STANDARD.match(cell):
            if not any(re.fullmatch(block, cell) for block in blocks):
                raise ValueError(f"{path}: instance of an unknown cell {cell}")
            kinds.append(("block", None))
        elif cell not in outputs:
            raise ValueError(f"{path}: {cell} is not in the kit's cell views")
        elif TIE.match(cell):
            kinds.append(("row", "tie cells"))
        elif CLOCK_TREE.match(name):
            kinds.append(("row", "clock tree"))
        elif SPARE.match(name):
            kinds.append(("row", "spare cells"))
        elif REPAIR.match(name):
            kinds.append(("passed", "repair buffers"))
        elif PORT_BUFFER.match(name):
            kinds.append(("passed", "port buffers"))
        elif "." in name or "/" in name:
            kinds.append(("named", re.split(r"[./\[]", name, maxsplit=1)[0]))
        elif ANONYMOUS.match(name):
            kinds.append(("passed", None))
        else:
            kinds.append(("named", "level's own registers"))

    drivers = {}
    for index, (cell, _, pins) in enumerate(netlist.instances):
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = index
    sources = {}
    for source, driven in netlist.aliases.items():
        for net in driven:
            sources[net] = source

    def driver(net):
        seen = set()
        while net not in drivers and net in sources and net not in seen:
            seen.add(net)
            net = sources[net]
        return drivers.get(net)

    def loads(net):
        found = []
        pending = [net]
        while pending:
            net = pending.pop()
            found.extend(index for index, _, _ in netlist.loads.get(net, []))
            pending.extend(netlist.aliases.get(net, []))
        return found

    owner = {index: unit for index, (kind, unit) in enumerate(kinds) if kind == "named"}

    # backward from every named cell through the cells it reads
    queue = deque(owner)
    while queue:
        index = queue.popleft()
        cell, _, pins = netlist.instances[index]
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            for net in nets:
                source = driver(net) if net is not None else None
                if source is not None and kinds[source][0] == "passed" and source not in owner:
                    owner[source] = owner[index]
                    queue.append(source)

    # forward for what reaches no named cell, such as logic before the ports
    queue = deque(owner)
    while queue:
        index = queue.popleft()
        cell, _, pins = netlist.instances[index]
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                for load in loads(net) if net is not None else []:
                    if kinds[load][0] == "passed" and load not in owner:
                        owner[load] = owner[index]
                        queue.append(load)

    rows = {}
    for index, (kind, unit) in enumerate(kinds):
        if kind in ("physical", "block"):
            continue
        label = unit or owner.get(index, "unattributed")
        flavor = STANDARD.match(netlist.instances[index][0]).group(1)
        rows.setdefault(label, Counter())[flavor] += 1
    return rows


def unit_lines(name, rows, slvt):
    named = sorted((label for label in rows if label not in SPECIAL_ROWS), key=lambda label: -rows[label]["SL"])
    lines = []
    for label in named + [label for label in SPECIAL_ROWS if label in rows]:
        flavors = rows[label]
        cells = sum(flavors.values())
        lines.append(f"  {name} {label:22} {flavors['SL']:6,} of {cells:6,} cells SLVT, "
                     f"{100.0 * flavors['SL'] / cells:5.1f}% of the unit, "
                     f"{100.0 * flavors['SL'] / slvt if slvt else 0.0:5.1f}% of the level's SLVT")
    return lines



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--block", action="append", default=[], help="macro or block names, as patterns")
    parser.add_argument("--units", action="store_true", help="SLVT by unit, from the kit's cell views")
    parser.add_argument("--lef", action="append", default=[], help="cell views of the kit, for --units")
    arguments = parser.parse_args()

    failed = 0
    for level in arguments.level:
        name, netlist = level.split("=", 1)
        try:
            flavors = count(netlist, arguments.block)
        except (OSError, ValueError) as error:
            print(f"FAIL vt_share {name}: {error}")
            failed += 1
            continue
        cells = sum(flavors.values())
        if cells == 0:
            print(f"FAIL vt_share {name}: no standard cells in {netlist}")
            failed += 1
            continue
        share = 100.0 * flavors["SL"] / cells
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        if arguments.units:
            try:
                rows = units(netlist, arguments.block, output_pins(arguments.lef))
            except (OSError, ValueError) as error:
                rows = {}
                print(f"  {name}: no SLVT by unit: {error}")
                verdict = "FAIL"
            for line in unit_lines(name, rows, flavors["SL"]):
                print(line)
            counted = sum(rows.values(), Counter())
            if rows and counted != flavors:
                print(f"  {name}: the units hold {counted['SL']:,} SLVT of {sum(counted.values()):,} cells, "
                      f"the level {flavors['SL']:,} of {cells:,}")
                verdict = "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} vt_share {name}: {flavors['SL']:,} of {cells:,} cells SLVT, {share:.1f}% "
              f"(limit {LIMIT_PCT:.0f}%), LVT {flavors['L']:,}, RVT {flavors['R']:,}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
