#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHANNEL_LIMIT_UM = 8.0


# the slice targets script judges utilization against its target and tolerance
def utilization(log):
    lines = re.findall(r"^(PASS|FAIL) utilization (.*)$", log, re.M)
    if len(lines) != 1:
        return "FAIL", "no utilization figure in the floorplan check's log"
    return lines[0]


# the slice targets script judges the die's aspect against the slice's ratio;
# it marks the target OPEN where the pending list holds it for the slice
def aspect(log):
    lines = re.findall(r"^(PASS|OPEN|FAIL) aspect (.*)$", log, re.M)
    if len(lines) != 1:
        return "FAIL", "no aspect figure in the floorplan check's log"
    return lines[0]


# the top floorplan script measures each channel between the slices, and
# keeps every standard cell in the spine, so that the channels stay plain
def channels(log):
    widths = re.findall(r"^(ok  |FAIL) channel between (\S+) and (\S+) is (-?[\d.]+) um", log, re.M)
    plain = re.search(r"^ok   every standard cell lies in the spine$", log, re.M)
    faults = re.findall(r"^FAIL (.*)$", log, re.M)
    if len(widths) != 2:
        return "FAIL", f"{len(widths)} channel figures in the floorplan check's log, not 2"
    figure = ", ".join(f"{width} um between {west} and {east}" for _, west, east, width in widths)
    wide = [width for _, _, _, width in widths if not 0 < float(width) <= CHANNEL_LIMIT_UM]
    if wide or any(mark == "FAIL" for mark, *_ in widths):
        return "FAIL", f"{figure}, limit {CHANNEL_LIMIT_UM:.0f} um"
    if not plain:
        cells = [fault for fault in faults if "spine" in fault]
        return "FAIL", f"{figure}; channels not plain: {'; '.join(cells[:3]) or 'no figure'}"
    return "PASS", f"{figure}, at most {CHANNEL_LIMIT_UM:.0f} um, no standard cell in them"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=["utilization", "aspect", "channels"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    path = Path(arguments.log)
    if not path.exists():
        print(f"FAIL {arguments.target} {arguments.name}: no log {path}")
        return 1
    judge = {"utilization": utilization, "aspect": aspect, "channels": channels}[arguments.target]
    verdict, figure = judge(path.read_text(errors="replace"))
    print(f"{verdict} {arguments.target} {arguments.name}: {figure}")
    return 0 if verdict in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
