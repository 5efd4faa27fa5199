import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path


def locked_clocks(config_path):
    # the [[timing.clock]] tables of the limits that the configuration includes
    config = tomllib.loads(Path(config_path).read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    clocks = []
    for include in includes:
        limits = tomllib.loads(Path(include).read_text())
        clocks += limits.get("timing", {}).get("clock", [])
    return clocks


def read_periods(path):
    periods = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unreadable line {line!r}")
        periods[fields[0]] = float(fields[1])
    if not periods:
        raise ValueError(f"{path}: no clocks")
    return periods


def check_mode(mode, periods, clocks):
    faults = []
    covered = []
    limits = [clock for clock in clocks if mode in clock.get("modes", [])]
    if not limits:
        faults.append(f"the limits give no clock in mode {mode}")
    for limit in limits:
        names = limit["name"] if isinstance(limit["name"], list) else [limit["name"]]
        expected = limit["period_ns"] * 1000.0
        for pattern in names:
            matched = [name for name in periods if fnmatch.fnmatchcase(name, pattern) and name not in covered]
            if not matched and not any(character in pattern for character in "*?["):
                faults.append(f"{mode}: no clock {pattern}")
            for name in matched:
                covered.append(name)
                if abs(periods[name] - expected) > 0.001:
                    faults.append(f"{mode}: {name} has period {periods[name]:g} ps, the limits {expected:g} ps")
    faults += [f"{mode}: clock {name} is in no limit" for name in periods if name not in covered]
    text = ", ".join(f"{name} {periods[name]:g} ps" for name in covered)
    return faults, f"{mode} {text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration, whose included limits give the periods")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=FILE pairs, each file holding clock and period in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    summary = []
    try:
        clocks = locked_clocks(arguments.config)
        for pair in arguments.mode:
            mode, path = pair.split("=", 1)
            mode_faults, text = check_mode(mode, read_periods(path), clocks)
            faults += mode_faults
            summary.append(text)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        faults.append(str(error))

    if faults:
        text = "fail " + "; ".join(faults)
    else:
        text = "pass " + "; ".join(summary) + f", as the limits of {arguments.config} give them"
    Path(arguments.out).write_text(text + "\n")
    print(f"clocks: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
