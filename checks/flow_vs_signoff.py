import argparse
import hashlib
import json
import os
import sys

# slack differences below this are rounding, in ps
SAME_PS = 0.05
FIGURE_TOLERANCE_PS = 0.1
PERIOD_TOLERANCE_PS = 0.5


def read_session(name, failures):
    session = {"period": None, "worst": {}, "count": {}, "ends": {}, "held": set()}
    if not os.path.exists(name):
        failures.append(f"no end list {name}")
        return session
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "end" and len(fields) == 5:
                    check, pin, slack, start = fields[1:]
                    session["ends"].setdefault(check, {})[pin] = (float(slack), start)
                elif kind == "worst" and len(fields) == 3:
                    session["worst"][fields[1]] = float(fields[2])
                elif kind == "ends" and len(fields) == 3:
                    session["count"][fields[1]] = int(fields[2])
                elif kind == "period" and len(fields) == 2:
                    session["period"] = float(fields[1])
                elif kind == "held" and len(fields) == 2:
                    session["held"].add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                failures.append(f"{name}:{number}: unread line")
    return session


def checked_session(name, checks, period, failures):
    session = read_session(name, failures)
    if session["period"] is None:
        failures.append(f"no clk period in {name}")
    elif abs(session["period"] - period) > PERIOD_TOLERANCE_PS:
        failures.append(f"{name} timed clk at {session['period']:.1f} ps, not {period} ps")
    for check in checks:
        ends = session["ends"].get(check, {})
        if check not in session["worst"] or check not in session["count"]:
            failures.append(f"no {check} summary in {name}")
        elif session["count"][check] != len(ends) or not ends:
            failures.append(f"{name} lists {len(ends)} {check} ends of {session['count'][check]}")
    return session


def sign_off_figures(report, layouts, failures):
    if not os.path.exists(report):
        failures.append(f"no sign-off report {report}")
        return None
    with open(report) as text:
        data = json.load(text)
    inputs = {os.path.realpath(name): digest for name, digest in data.get("inputs", {}).items()}
    for layout in layouts:
        if os.path.realpath(layout) not in inputs:
            failures.append(f"{report} was not made from {layout}")
            continue
        with open(layout, "rb") as text:
            if hashlib.sha256(text.read()).hexdigest() != inputs[os.path.realpath(layout)]:
                failures.append(f"{report} was made from an older {layout}")
    return data.get("figures", {})


def compare(check, bounds, sign_off, flow, held, lines, failures):
    sign_off_ends = sign_off["ends"].get(check, {})
    flow_ends = flow["ends"].get(check, {})
    missing = sorted(set(sign_off_ends) - set(flow_ends))
    extra = sorted(set(flow_ends) - set(sign_off_ends) - held)
    for pins, side in ((missing, "the flow"), (extra, "sign-off")):
        if pins:
            failures.append(f"{len(pins)} {check} ends missing from {side}, first {pins[0]}")
    common = sorted(set(sign_off_ends) & set(flow_ends))
    excess = {pin: flow_ends[pin][0] - sign_off_ends[pin][0] for pin in common}

    lines.append(f"  {check}: {len(common)} ends on both sides, "
                 f"{len(set(flow_ends) - set(sign_off_ends))} more in the flow held constant in sign-off's mode")
    for bound in bounds + [None]:
        near = [pin for pin in common if bound is None or sign_off_ends[pin][0] < bound]
        higher = [pin for pin in near if excess[pin] > SAME_PS]
        label = "all" if bound is None else f"under {bound:g} ps"
        text = f"    {label:<14} {len(near):>7} ends, flow higher at {len(higher):>6}"
        if higher:
            pin = max(higher, key=lambda one: excess[one])
            text += (f", largest {excess[pin]:+.2f} ps at {pin}"
                     f" (sign-off {sign_off_ends[pin][0]:+.2f}, flow {flow_ends[pin][0]:+.2f})")
        lines.append(text)
    for side, ends, other in (("sign-off", sign_off_ends, flow_ends), ("flow", flow_ends, sign_off_ends)):
        for pin in sorted(ends, key=lambda one: ends[one][0])[:3]:
            slack, start = ends[pin]
            there = f"{other[pin][0]:+.2f}" if pin in other else "none"
            lines.append(f"    worst in {side:<8} {slack:+8.2f} ps (other {there}) {start} -> {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--setup", required=True, help="sign-off's ends at the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off's ends at the fast corner")
    parser.add_argument("--flow", required=True, help="the final stage's ends at both corners")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", action="append", required=True, help="a product that sign-off read, by name")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-bounds", type=float, nargs="+", default=[100, 200])
    parser.add_argument("--hold-bounds", type=float, nargs="+", default=[15, 40])
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    failures = []
    sessions = {
        "setup": checked_session(arguments.setup, ["setup"], arguments.period, failures),
        "hold": checked_session(arguments.hold, ["hold"], arguments.period, failures),
    }
    flow = checked_session(arguments.flow, ["setup", "hold"], arguments.period, failures)
    figures = sign_off_figures(arguments.report, arguments.layout, failures)

    lines = [f"{arguments.name}, clk at {arguments.period:g} ps"]
    for check, corner, bounds in (("setup", "SS", arguments.setup_bounds), ("hold", "FF", arguments.hold_bounds)):
        session = sessions[check]
        figure = f"{check}_slack_func_{corner}_ns"
        if check in session["worst"] and figures is not None:
            worst = session["worst"][check]
            if figure not in figures:
                failures.append(f"no {figure} in {arguments.report}")
            else:
                reported = 1000.0 * figures[figure]
                lines.append(f"  {check} at {corner}: sign-off {worst:+.2f} ps (report {reported:+.2f}), "
                             f"flow {flow['worst'].get(check, float('nan')):+.2f} ps")
                if abs(worst - reported) > FIGURE_TOLERANCE_PS:
                    failures.append(f"{check} at {corner} reads {worst:+.2f} ps, sign-off's report {reported:+.2f} ps")
        compare(check, bounds, session, flow, session["held"], lines, failures)

    for failure in failures:
        lines.append(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    worst = ", ".join(f"{check} {flow['worst'][check] - sessions[check]['worst'][check]:+.2f} ps"
                      for check in ("setup", "hold") if check in flow["worst"] and check in sessions[check]["worst"])
    lines.append(f"{verdict} flow_vs_signoff {arguments.name}: worst flow minus sign-off {worst or 'none'}")
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
