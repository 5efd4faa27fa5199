#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# static drop of each supply net of a level, from a report whose layout and
# other products of the build folder are the current ones
def level_drops(report_path, layout, build):
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no drop analysis")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the drop analysis in {report_path} ended as {check.get('status')}")
    recorded = None
    for name, value in report.get("inputs", {}).items():
        if os.path.realpath(name) == os.path.realpath(layout):
            recorded = value
    if recorded is None:
        raise ValueError(f"{report_path} was not made from {layout}")
    if recorded != digest(layout):
        raise ValueError(f"{report_path} was made from an older {layout}")
    folder = os.path.realpath(build) + os.sep
    changed = [name for name, value in report["inputs"].items()
               if os.path.realpath(name).startswith(folder) and (not os.path.exists(name) or digest(name) != value)]
    if changed:
        raise ValueError(f"{report_path} was made from older products: {', '.join(changed)}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: unparsed drop of {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path} gives the drop of no supply net")

    # the worst net must be the level's figure, or the items were misread
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{report_path} has no figure ir_drop_pct")
    if abs(max(drops.values()) - figure) > 0.001:
        raise ValueError(f"{report_path}: worst net {max(drops.values())}% against the figure {figure}%")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT=LAYOUT")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    levels = []
    failures = []
    for level in arguments.level:
        name, report, layout = level.split("=", 2)
        try:
            levels.append((name, level_drops(report, layout, arguments.build)))
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL ir_sum: {len(failures)} of {len(arguments.level)} levels without drop figures")
        return 1

    rails = sorted(levels[0][1])
    for name, drops in levels:
        if sorted(drops) != rails:
            print(f"FAIL ir_sum: {name} has the supply nets {', '.join(sorted(drops))}, not {', '.join(rails)}")
            return 1
    sums = []
    for rail in rails:
        total = sum(drops[rail] for _, drops in levels)
        parts = " + ".join(f"{name} {drops[rail]:.2f}%" for name, drops in levels)
        sums.append((total, f"{rail} {parts} = {total:.2f}%"))
    worst = max(total for total, _ in sums)
    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_sum: {'; '.join(text for _, text in sums)} of the supply (limit {LIMIT_PCT:.0f}% a rail)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
