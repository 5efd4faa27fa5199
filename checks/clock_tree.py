import argparse
import math
import pathlib
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SPREAD = ["sinks", "min_ps", "max_ps", "skew_ps"]
ARRIVAL = ["min_ps", "max_ps"]

# items that every session must give, with their numeric fields
EXPECTED = {
    "top": {("clk", group): SPREAD for group in ["all", "registers", "macros", "top"] + SLICES}
    | {("clk", slice + "_pin"): ARRIVAL for slice in SLICES}
    | {("axi_clk", "gate"): ARRIVAL, ("axi_clk", "sinks"): SPREAD},
    "slice": {("clk", group): SPREAD for group in ["all", "registers", "macros"]},
}


def read_session(path, level, mode, corner, failures):
    figures = {}
    if not path.is_file():
        log = path.with_suffix(".log")
        reason = "no log"
        if log.is_file():
            lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
            failed = [line for line in lines if line.startswith("FAIL")]
            reason = (failed or lines[-1:] or ["empty log"])[-1]
        failures.append(f"{level} {mode} {corner} not measured: {reason}")
        return figures
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 6 or words[:3] != [level, mode, corner]:
            failures.append(f"{path.name}:{number} unparsed: {line}")
            continue
        clock, item = words[3:5]
        values = {}
        for word in words[5:]:
            key, _, value = word.partition("=")
            if key in ("earliest", "latest"):
                values[key] = value
                continue
            try:
                values[key] = float(value)
            except ValueError:
                failures.append(f"{path.name}:{number} unparsed {key}: {value}")
                continue
            if not math.isfinite(values[key]):
                failures.append(f"{path.name}:{number} {key} is not finite")
        figures[(clock, item)] = values
    for key, fields in EXPECTED[level].items():
        if key not in figures:
            failures.append(f"{level} {mode} {corner}: no figure for {' '.join(key)}")
            continue
        values = figures[key]
        missing = [field for field in fields if field not in values]
        if missing:
            failures.append(f"{level} {mode} {corner} {' '.join(key)}: no {', '.join(missing)}")
            continue
        if values["min_ps"] <= 0 or values["min_ps"] > values["max_ps"]:
            failures.append(f"{level} {mode} {corner} {' '.join(key)}: arrivals out of order")
        if "sinks" in fields:
            if values["sinks"] < 1:
                failures.append(f"{level} {mode} {corner} {' '.join(key)}: no sinks")
            if abs(values["max_ps"] - values["min_ps"] - values["skew_ps"]) > 0.15:
                failures.append(f"{level} {mode} {corner} {' '.join(key)}: skew is not max minus min")
    return figures


def row(level, mode, corner, key, values):
    clock, item = key
    if "sinks" in values:
        return (f"  {level:5} {mode:5} {corner:4} {clock:7} {item:12} sinks {int(values['sinks']):6d}"
                f"  min {values['min_ps']:6.1f}  max {values['max_ps']:6.1f}  skew {values['skew_ps']:5.1f} ps")
    return (f"  {level:5} {mode:5} {corner:4} {clock:7} {item:12} arrival"
            f"       min {values['min_ps']:6.1f}  max {values['max_ps']:6.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--name", default="clock_tree")
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--period-ps", type=float, required=True, help="core period of the function mode")
    arguments = parser.parse_args()

    failures = []
    rows = []
    worst = {}
    counts = {}
    measured = {}
    for session in arguments.sessions:
        level, mode, corner = session.split("-")
        path = arguments.out / f"{session}.figures"
        figures = read_session(path, level, mode, corner, failures)
        measured[level, mode, corner] = figures
        period = figures.get(("clk", "period"), {}).get("period_ps")
        if mode == "func" and period is None and figures:
            failures.append(f"{level} {mode} {corner}: no clk period")
        elif mode == "func" and period is not None and abs(period - arguments.period_ps) > 0.5:
            failures.append(f"{level} {mode} {corner}: clk timed at {period:.1f} ps, not {arguments.period_ps:.0f} ps")
        for key, fields in EXPECTED[level].items():
            if any(field not in figures.get(key, {}) for field in fields):
                continue
            values = figures[key]
            rows.append(row(level, mode, corner, key, values))
            if "sinks" not in values:
                continue
            counts.setdefault((level, key), set()).add(values.get("sinks"))
            if key in (("clk", "all"), ("axi_clk", "sinks")):
                label = f"{level} {key[0]}"
                if label not in worst or values["skew_ps"] > worst[label][0]:
                    worst[label] = (values["skew_ps"], f"{mode} {corner}")
    for (level, key), found in counts.items():
        if len(found) > 1:
            failures.append(f"{level} {' '.join(key)}: sink count differs between sessions")

    # every slice of the flat top holds the sinks of the slice alone
    for (level, mode, corner), figures in measured.items():
        alone = measured.get(("slice", mode, corner), {}).get(("clk", "all"), {}).get("sinks")
        if level != "top" or alone is None:
            continue
        for slice in SLICES:
            found = figures.get(("clk", slice), {}).get("sinks")
            if found is not None and found != alone:
                failures.append(f"top {mode} {corner}: {slice} has {found:.0f} sinks, the slice alone {alone:.0f}")

    # the specification states no bound on skew, so the spread is reported
    # and not judged
    periods = sorted({f"{figures[('clk', 'period')]['period_ps']:.0f} ps" for (level, mode, corner), figures
                      in measured.items() if mode == "func" and "period_ps" in figures.get(("clk", "period"), {})})
    lines = rows + ["  skew: no bound stated in the specification, reported without one",
                    f"  clk period in func: {', '.join(periods) or 'none'}, expected {arguments.period_ps:.0f} ps"]
    figure = ", ".join(f"{label} skew {skew:.1f} ps ({session})" for label, (skew, session) in sorted(worst.items()))
    took = f", {arguments.seconds} s" if arguments.seconds is not None else ""
    if failures:
        lines += [f"  {failure}" for failure in failures]
        lines.append(f"FAIL {arguments.name}: {len(failures)} faults{took}")
    else:
        lines.append(f"PASS {arguments.name}: {len(rows)} figures, worst {figure}{took}")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
