#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# worst static drop of a level, from a report whose layout is the current one
def level_drop(report_path, layout):
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no drop analysis")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the drop analysis in {report_path} ended as {check.get('status')}")
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise ValueError(f"{report_path} was not made from {layout}")
    if recorded != digest(layout):
        raise ValueError(f"{report_path} was made from an older {layout}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{report_path} has no figure ir_drop_pct")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT=LAYOUT")
    arguments = parser.parse_args()

    drops = []
    failures = []
    for level in arguments.level:
        name, report, layout = level.split("=", 2)
        try:
            drops.append((name, level_drop(report, layout)))
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")

    # the figure of each level is its worst supply net, so the sum bounds
    # the sum of every rail
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL ir_sum: {len(failures)} of {len(arguments.level)} levels without a drop figure")
        return 1
    total = sum(drop for _, drop in drops)
    parts = " + ".join(f"{name} {drop:.2f}%" for name, drop in drops)
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_sum: {parts} = {total:.2f}% of the supply (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
