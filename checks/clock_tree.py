import argparse
import math
import pathlib
import re
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SPREAD = ["sinks", "min_ps", "max_ps", "skew_ps"]
ARRIVAL = ["min_ps", "max_ps"]
SLEW = ["pins", "slew_ps"]
WORDS = ("earliest", "latest", "pin", "kind")
SINKS_NAMED = 10

# items that every session must give, with their numeric fields
EXPECTED = {
    "top": {("clk", group): SPREAD for group in ["all", "registers", "macros", "top"] + SLICES}
    | {("clk", slice + "_pin"): ARRIVAL for slice in SLICES}
    | {("axi_clk", "gate"): ARRIVAL, ("axi_clk", "sinks"): SPREAD},
    "slice": {("clk", group): SPREAD for group in ["all", "registers", "macros"]},
}

# slew of the tree in every session, and the groups of a revision with
# register gates
TREE = {("clk", "slew_free"): SLEW}
GATED = {("clk", "gated"): SPREAD, ("clk", "free"): SPREAD,
         ("clk", "slew_gated"): SLEW, ("clk", "slew_gates"): SLEW}
LIMIT = {("clk", "slew_limit"): ["limit_ps", "pins", "over", "slew_ps"]}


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
            if key in WORDS:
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


def require(figures, expected, level, mode, corner, failures):
    for key, fields in expected.items():
        values = figures.get(key)
        if values is None:
            failures.append(f"{level} {mode} {corner}: no figure for {' '.join(key)}")
            continue
        missing = [field for field in fields if field not in values]
        if missing:
            failures.append(f"{level} {mode} {corner} {' '.join(key)}: no {', '.join(missing)}")
            continue
        if "sinks" in fields:
            if values["sinks"] < 1 or values["min_ps"] <= 0 or values["min_ps"] > values["max_ps"]:
                failures.append(f"{level} {mode} {corner} {' '.join(key)}: no sinks or arrivals out of order")
            elif abs(values["max_ps"] - values["min_ps"] - values["skew_ps"]) > 0.15:
                failures.append(f"{level} {mode} {corner} {' '.join(key)}: skew is not max minus min")
        if "slew_ps" in fields and (values["pins"] < 1 or values["slew_ps"] <= 0 or "pin" not in values):
            failures.append(f"{level} {mode} {corner} {' '.join(key)}: no pins or no slew")


def reference_skew(path, failures):
    """worst skew of each level from the PASS line of release 1.0's summary"""
    if not path.is_file():
        failures.append(f"no reference summary {path}")
        return {}
    passed = [line for line in path.read_text().splitlines() if line.startswith("PASS ")]
    if not passed:
        failures.append(f"reference summary {path} did not pass")
        return {}
    return {level: float(skew) for level, skew in re.findall(r"(top|slice) clk skew ([0-9.]+) ps", passed[-1])}


def gated_rows(level, mode, corner, figures, reference, failures):
    """gated and free groups, the loop's skew of gated against free, and the gates' branches"""
    gated = figures[("clk", "gated")]
    free = figures[("clk", "free")]
    everything = figures.get(("clk", "all"), {})
    if gated["sinks"] + free["sinks"] != everything.get("sinks"):
        failures.append(f"{level} {mode} {corner}: gated and free sinks do not add up to all sinks")
    rows = [row(level, mode, corner, ("clk", group), figures[("clk", group)]) for group in ("gated", "free")]

    # the bound holds between the loop's gated and free registers, whose skew
    # stage T and W slack pays for; the rest is reported
    loop_gated = figures.get(("clk", "loop_gated"))
    loop_free = figures.get(("clk", "loop_free"))
    if loop_gated is None or loop_free is None:
        failures.append(f"{level} {mode} {corner}: no gated or no free registers of the loop")
        return rows, 0.0, 0
    rows += [row(level, mode, corner, ("clk", group), figures[("clk", group)]) for group in ("loop_gated", "loop_free")]
    between = max(gated["max_ps"] - free["min_ps"], free["max_ps"] - gated["min_ps"])
    loop = max(loop_gated["max_ps"] - loop_free["min_ps"], loop_free["max_ps"] - loop_gated["min_ps"])
    bound = reference.get(level)
    bound_text = f"{bound:.1f} ps" if bound is not None else "none"
    rows.append(f"  {level:5} {mode:5} {corner:4} clk     gated-free   skew {between:5.1f} ps, loop {loop:5.1f} ps, "
                f"release 1.0 {bound_text}")
    if bound is None:
        failures.append(f"{level} {mode} {corner}: release 1.0's summary gives no {level} clk skew")
    elif loop > bound + 0.05:
        failures.append(f"{level} {mode} {corner}: gated against free skew of the loop {loop:.1f} ps exceeds release 1.0's "
                        f"{bound:.1f} ps (gated {loop_gated['min_ps']:.1f} to {loop_gated['max_ps']:.1f} ps, "
                        f"free {loop_free['min_ps']:.1f} to {loop_free['max_ps']:.1f} ps)")

    gates = {key[1][5:]: values for key, values in figures.items() if key[1].startswith("gate:")}
    branch_fields = ["output_min_ps", "output_max_ps"] + SPREAD
    for gate, values in gates.items():
        if any(field not in values for field in branch_fields):
            failures.append(f"{level} {mode} {corner} gate {gate}: figures missing")
            return rows, loop, len(gates)
    if not gates:
        failures.append(f"{level} {mode} {corner}: no register gate branches")
        return rows, loop, 0
    if sum(values["sinks"] for values in gates.values()) != gated["sinks"]:
        failures.append(f"{level} {mode} {corner}: the gates' branches do not add up to the gated sinks")
    widest = max(gates, key=lambda gate: gates[gate]["skew_ps"])
    rows.append(f"  {level:5} {mode:5} {corner:4} clk     gates {len(gates):6d}"
                f"  output min {min(values['output_min_ps'] for values in gates.values()):6.1f}"
                f"  max {max(values['output_max_ps'] for values in gates.values()):6.1f} ps,"
                f" widest branch {gates[widest]['skew_ps']:.1f} ps ({widest})")
    return rows, loop, len(gates)


def slew_rows(level, mode, corner, figures, kinds, limit, failures):
    """the worst slew of each kind of branch, and every pin over the limit"""
    rows = []
    for kind in kinds:
        values = figures[("clk", "slew_" + kind)]
        rows.append(f"  {level:5} {mode:5} {corner:4} slew    {kind:12} pins {int(values['pins']):7d}"
                    f"  worst {values['slew_ps']:5.1f} ps at {values['pin']}")
    if limit is None:
        return rows
    values = figures[("clk", "slew_limit")]
    if abs(values["limit_ps"] - limit) > 0.05:
        failures.append(f"{level} {mode} {corner}: measured against {values['limit_ps']:.1f} ps, not {limit:.1f} ps")
    over = {key[1][5:]: entry for key, entry in figures.items() if key[1].startswith("over:")}
    if len(over) != values["over"] or (values["slew_ps"] > limit) != bool(over):
        failures.append(f"{level} {mode} {corner}: {len(over)} pins listed and {values['over']:.0f} counted above the limit")
    rows.append(f"  {level:5} {mode:5} {corner:4} slew    limit        pins {int(values['pins']):7d}"
                f"  worst {values['slew_ps']:5.1f} ps at {values['pin']}, {len(over)} over {limit:.1f} ps")

    # every gate output over the limit is named, and the worst sinks
    sinks = 0
    for pin, entry in over.items():
        if entry.get("kind") == "sink":
            sinks += 1
            if sinks > SINKS_NAMED:
                continue
        failures.append(f"{level} {mode} {corner}: slew {entry.get('slew_ps', math.nan):.1f} ps over the limit "
                        f"{limit:.1f} ps at {pin} ({entry.get('kind', 'pin').replace('_', ' ')})")
    if sinks > SINKS_NAMED:
        failures.append(f"{level} {mode} {corner}: {sinks - SINKS_NAMED} more sinks over the limit, "
                        f"each named in {level}-{mode}-{corner}.figures")
    return rows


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
    parser.add_argument("--gated", action="store_true", help="the revision has register clock gates")
    parser.add_argument("--reference", type=pathlib.Path, help="release 1.0's summary, whose skew bounds gated against free")
    parser.add_argument("--slew-limit-ps", type=float, help="clock slew limit at every sink and gate output")
    parser.add_argument("--failures", type=pathlib.Path, help="file for the faults, one a line")
    arguments = parser.parse_args()

    failures = []
    rows = []
    worst = {}
    counts = {}
    measured = {}
    tree_rows = []
    worst_slew = {}
    worst_between = {}
    gate_counts = {}
    reference = {}
    if arguments.gated:
        if arguments.reference is None:
            failures.append("no reference summary for the skew of gated against free sinks")
        else:
            reference = reference_skew(arguments.reference, failures)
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
        if not figures:
            continue

        # gated and free groups, and the slew of the tree
        expected = dict(TREE)
        kinds = ["free"]
        if arguments.gated:
            expected |= GATED
            kinds += ["gated", "gates"]
        elif any(key in figures for key in GATED):
            failures.append(f"{level} {mode} {corner}: register gates found in a revision without them")
        if arguments.slew_limit_ps is not None:
            expected |= LIMIT
        before = len(failures)
        require(figures, expected, level, mode, corner, failures)
        if len(failures) > before:
            continue
        if arguments.gated:
            found, loop, gates = gated_rows(level, mode, corner, figures, reference, failures)
            tree_rows += found
            gate_counts.setdefault(level, set()).add(gates)
            if level not in worst_between or loop > worst_between[level][0]:
                worst_between[level] = (loop, f"{mode} {corner}")
        tree_rows += slew_rows(level, mode, corner, figures, kinds, arguments.slew_limit_ps, failures)
        for kind in kinds:
            values = figures[("clk", "slew_" + kind)]
            if kind not in worst_slew or values["slew_ps"] > worst_slew[kind][0]:
                worst_slew[kind] = (values["slew_ps"], f"{values['pin']}, {level} {mode} {corner}")
    for level, found in gate_counts.items():
        if len(found) > 1:
            failures.append(f"{level}: number of register gates differs between sessions")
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
    lines = rows + tree_rows + ["  skew: no bound stated in the specification, reported without one",
                                f"  clk period in func: {', '.join(periods) or 'none'}, expected {arguments.period_ps:.0f} ps"]
    if arguments.gated:
        bounds = ", ".join(f"{level} {skew:.1f} ps" for level, skew in sorted(reference.items()))
        lines.append(f"  gated against free skew of the loop's registers: at most release 1.0's worst skew of the level ({bounds or 'none read'})")
    limit = f", limit {arguments.slew_limit_ps:.1f} ps at every sink and gate output" \
        if arguments.slew_limit_ps is not None else ", no limit"
    lines.append("  clock slew: " + ", ".join(f"worst {kind} {slew:.1f} ps ({where})"
                                            for kind, (slew, where) in worst_slew.items()) + limit)
    figure = ", ".join(f"{label} skew {skew:.1f} ps ({session})" for label, (skew, session) in sorted(worst.items()))
    if arguments.gated:
        figure += "".join(f", {level} loop gated against free {skew:.1f} ps ({session})"
                          for level, (skew, session) in sorted(worst_between.items()))
        figure += ", gate outputs " + (f"{worst_slew['gates'][0]:.1f} ps" if "gates" in worst_slew else "none")
    took = f", {arguments.seconds} s" if arguments.seconds is not None else ""
    if failures:
        lines += [f"  {failure}" for failure in failures]
        lines.append(f"FAIL {arguments.name}: {len(failures)} faults{took}")
    else:
        lines.append(f"PASS {arguments.name}: {len(rows)} figures, worst {figure}{took}")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    if arguments.failures is not None:
        arguments.failures.write_text("".join(f"{failure}\n" for failure in failures))
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
