#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\b.*?\+\s*(PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+")


def main():
    parser = argparse.ArgumentParser(description="move one placed cell of a DEF along its row")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("--instance", help="the cell to move, by default the first placed netlist cell")
    options = parser.parse_args()

    lines = Path(options.def_file).read_text().splitlines(keepends=True)
    steps = {int(match.group(1)) for match in map(ROW.match, lines) if match}
    if len(steps) != 1:
        sys.exit(f"move_cell: {options.def_file}: rows with {len(steps)} site widths, expected one")
    shift = options.sites * steps.pop()

    # fill and taps carry SOURCE DIST or FIXED, macros and spares are FIXED
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line.rstrip("\n"))
        if not match:
            continue
        name, master = match.group(2), match.group(3)
        if options.instance:
            if name != options.instance:
                continue
        elif "SOURCE DIST" in line or match.group(4) != "PLACED":
            continue
        x, y = int(match.group(5)), int(match.group(7))
        lines[number] = f"{match.group(1)}{x + shift}{match.group(6)}{y}{match.group(8)}\n"
        Path(options.out).write_text("".join(lines))
        print(f"moved {name} ({master}) by {options.sites} sites, from ({x}, {y}) to ({x + shift}, {y}) in DEF units")
        return
    sys.exit(f"move_cell: {options.def_file}: no placed cell {options.instance or 'of the netlist'}")


if __name__ == "__main__":
    main()
