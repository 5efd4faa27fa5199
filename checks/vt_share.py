#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--block", action="append", default=[], help="macro or block names, as patterns")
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
        failed += verdict == "FAIL"
        print(f"{verdict} vt_share {name}: {flavors['SL']:,} of {cells:,} cells SLVT, {share:.1f}% "
              f"(limit {LIMIT_PCT:.0f}%), LVT {flavors['L']:,}, RVT {flavors['R']:,}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
