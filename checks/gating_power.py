#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# register groups of the gating plan, with the share of workload cycles in
# which each is expected to load; the sustained workload gives every slice
# one operation a cycle, half decisions and half acknowledgments
DECISION = 0.5
ACK = 0.5
SLICE_GROUPS = [
    ("stage C results", "narrowed", r"g_cost\[\d+\]\.g_column\.u_cost\.(cost|eligible|sum|label|newest_mark)\b", DECISION),
    ("tree leaves", "narrowed", r"u_tree\.leaf_", DECISION),
    ("update entry, rate and exponent", "held", r"u_update\.(t_entry|t_exponent|w_entry|w_rate)\b", DECISION + ACK),
    ("write and bypass registers", "held", r"u_update\.(p1_|p2_|bypass_|rate_bypass_)", DECISION + ACK),
    ("decision counter", "held", r"u_status\.decision_count\b", DECISION),
    ("blocked counter and flag", "held", r"u_status\.(blocked_count|loss_saturated)\b", 0.0),
    ("request buffer entries", "held", r"u_issue\.u_request\.entry\b", DECISION / 8),
    ("acknowledgment buffer entries", "held", r"u_issue\.u_ack\.entry\b", ACK / 8),
    ("decision queue entries", "held", r"u_update\.u_decision\.entry\b", DECISION + DECISION / 6),
    ("configuration registers", "held", r"u_issue\.config_(address|data|mask)\b|u_update\.cfg_rdata\b", 0.0),
]
TOP_GROUPS = [
    ("request staging entries", "held", r"u_ingress\.gen_slice\[\d\]\.u_request_queue\.staging_word\b", DECISION / 4),
    ("acknowledgment staging entries", "held", r"u_ingress\.gen_slice\[\d\]\.u_ack_queue\.staging_word\b", ACK / 4),
    ("merge buffer entries", "held", r"u_merge\.gen_slice\[\d\]\.buffer_word\b", DECISION / 8),
    ("bridge registers", "held", r"u_regs\.u_bridge\.(cfg_addr|cfg_write|data|mask_bytes|read_data|target)\b", 0.0),
    ("register file addresses and data", "held", r"u_regs\.(write_address|write_data|write_strobe|read_address)\b", 0.0),
    ("event counters", "held", r"u_regs\.(decision_count|ack_count)\b", 1.0),
    ("drop counter", "held", r"u_regs\.drop_count\b", 0.0),
]
GROUPS = {"slice": SLICE_GROUPS, "top": TOP_GROUPS}
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFH)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\?\S+?)\s*\)")


def read_instances(path):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power = float(row["total_w"])
            except (KeyError, ValueError):
                raise ValueError(f"{path}: unparsed row {row}")
            rows.append((row["instance"].replace("\\", ""), row["cell"], power))
    if not rows:
        raise ValueError(f"{path} lists no instance")
    return rows


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ValueError(f"the report has no figure {name}")
    return float(value)


def logic_parts(report):
    parts = {name: figure(report, f"{name}_power_mw") for name in ("clock", "sequential", "combinational")}
    logic = figure(report, "power_mw") - figure(report, "macro_power_mw")
    if abs(sum(parts.values()) - logic) > 0.01 * logic:
        raise ValueError(f"clock, sequential and combinational power ({sum(parts.values()):.3f} mW) "
                         f"do not add up to the logic power ({logic:.3f} mW)")
    return logic, parts


# the clock pin's share of a flop's power, from the flops of a group that the
# workload never loads
def clock_pin_power(rows, pattern):
    idle = [power for name, cell, power in rows if FLOP.match(cell) and re.search(pattern, name)]
    if not idle:
        raise ValueError(f"no flop matches {pattern}")
    return sum(idle) / len(idle)


def group_share(name, groups):
    for _, _, pattern, share in groups:
        if re.search(pattern, name):
            return min(share, 1.0)
    return 1.0


# the clock buffers that drive flops directly, each with its sinks; a gate
# takes over such a branch, so its buffer then toggles only when it opens
def leaf_branches(netlist):
    drivers = {}
    sinks = {}
    for cell, name, pins in INSTANCE.findall(Path(netlist).read_text()):
        connections = dict(PIN.findall(pins))
        name = name.replace("\\", "")
        if FLOP.match(cell) and "CLK" in connections:
            sinks.setdefault(connections["CLK"], []).append(name)
        elif cell.startswith("BUF") and "Y" in connections:
            drivers[connections["Y"]] = name
    branches = {drivers[net]: names for net, names in sinks.items() if net in drivers}
    if not branches:
        raise ValueError(f"{netlist}: no clock buffer drives a flop")
    return branches


def budget(arguments):
    report = json.loads(Path(arguments.report).read_text())
    rows = read_instances(arguments.instances)
    logic, parts = logic_parts(report)
    flops = [(name, power) for name, cell, power in rows if FLOP.match(cell)]
    pin_power = clock_pin_power(rows, arguments.idle_pattern)

    print(f"logic power {logic:.3f} mW: clock {parts['clock']:.3f}, sequential {parts['sequential']:.3f}, "
          f"combinational {parts['combinational']:.3f}")
    print(f"{len(flops)} flops, {sum(power for _, power in flops) * 1e3:.3f} mW; "
          f"a flop that never loads draws {pin_power * 1e6:.3f} uW")
    print(f"{'group':34s} {'kind':9s} {'flops':>6s} {'mW':>7s} {'loads':>6s} {'saved mW':>9s}")
    saved = 0.0
    gated = 0
    for name, kind, pattern, share in GROUPS[arguments.level]:
        members = [power for flop, power in flops if re.search(pattern, flop)]
        if not members:
            raise ValueError(f"group {name} matches no flop")
        saving = sum(min(power, pin_power) for power in members) * (1.0 - min(share, 1.0))
        saved += saving
        gated += len(members)
        print(f"{name:34s} {kind:9s} {len(members):6d} {sum(members) * 1e3:7.3f} {min(share, 1.0):6.3f} {saving * 1e3:9.3f}")
    power = {name: value for name, cell, value in rows}
    groups = GROUPS[arguments.level]
    branches = leaf_branches(arguments.netlist)
    leaf_power = sum(power.get(buffer, 0.0) for buffer in branches)
    tree = sum(power.get(buffer, 0.0) * sum(1.0 - group_share(sink, groups) for sink in sinks) / len(sinks)
               for buffer, sinks in branches.items())
    gates = arguments.gates * arguments.gate_uw * 1e-6
    net = saved + tree - gates
    print(f"{gated} flops in groups, {saved * 1e3:.3f} mW saved at the flops' clock pins")
    print(f"{len(branches)} leaf buffers draw {leaf_power * 1e3:.3f} mW, "
          f"{tree * 1e3:.3f} mW of it in the cycles that their gated sinks would not load")
    print(f"{gates * 1e3:.3f} mW for {arguments.gates} gates at {arguments.gate_uw} uW")
    print(f"expected saving {net * 1e3:.3f} mW, {100 * net * 1e3 / logic:.1f}% of the logic power")
    return 0


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GATE_INDEX = re.compile(r"\[\d+\]")


# the activity file sets one entry for each pin, then applies them all in
# one loop at its end
def read_activity(path):
    rates = {}
    lines = Path(path).read_text().splitlines()
    end = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None:
        raise ValueError(f"{path} does not end with the loop that applies the activity")
    for number, line in enumerate(lines[:end], 1):
        match = ACTIVITY.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if any(ACTIVITY.match(line) for line in lines[end:]):
        raise ValueError(f"{path} sets activity after its loop")
    return rates


def power_check(report, path):
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise ValueError(f"{path}: the power check ended as {check.get('status')}")
    texts = " ".join(item.get("text", "") for item in check.get("items", []))
    if "test=workload" not in texts or "corner TT" not in texts:
        raise ValueError(f"{path}: the power is not the workload's at TT")


# register clock gates of a netlist with the flops on each one's branch,
# through the buffers that the tree builder put below it
def netlist_gates(netlist):
    gates = {}
    flops = {}
    buffers = {}
    for cell, name, pins in INSTANCE.findall(Path(netlist).read_text()):
        connections = dict(PIN.findall(pins))
        name = name.replace("\\", "")
        if cell.startswith("ICG") and "u_gate_" in name:
            gates[name] = connections.get("GCLK")
        elif FLOP.match(cell) and "CLK" in connections:
            flops.setdefault(connections["CLK"], []).append(name)
        elif cell.startswith(("BUF", "INV")) and "A" in connections and "Y" in connections:
            buffers.setdefault(connections["A"], []).append(connections["Y"])
    counts = {}
    for name, net in gates.items():
        count = 0
        nets = [net]
        while nets:
            net = nets.pop()
            count += len(flops.get(net, []))
            nets.extend(buffers.get(net, []))
        counts[name] = count
    return counts


def compare(arguments):
    reports = {}
    for revision, path in (("eco", arguments.eco_report), ("gated", arguments.gated_report)):
        report = json.loads(Path(path).read_text())
        power_check(report, path)
        reports[revision] = logic_parts(report)
    gates = netlist_gates(arguments.gated_netlist)
    if not gates:
        raise ValueError(f"{arguments.gated_netlist} holds no register clock gate")
    rates = read_activity(arguments.activity)
    clock = rates.get(arguments.clock)
    if not clock:
        raise ValueError(f"{arguments.activity} gives no activity of {arguments.clock}")

    groups = {}
    for name, flops in gates.items():
        if not flops:
            raise ValueError(f"clock gate {name} drives no flop")
        rate = None
        for key in (f"{name}.GCLK", f"{name}/GCLK"):
            if key in rates:
                rate = rates[key]
        if rate is None:
            raise ValueError(f"{arguments.activity} gives no activity of {name}/GCLK")
        group = GATE_INDEX.sub("[*]", name.rsplit(".u_icg", 1)[0])
        entry = groups.setdefault(group, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += flops
        entry[2] += flops * rate / clock

    eco, eco_parts = reports["eco"]
    gated, gated_parts = reports["gated"]
    saving = 100.0 * (eco - gated) / eco
    print(f"{'part':14s} {'ECO mW':>8s} {'gated mW':>9s}")
    for part in ("clock", "sequential", "combinational"):
        print(f"{part:14s} {eco_parts[part]:8.3f} {gated_parts[part]:9.3f}")
    print(f"{'logic':14s} {eco:8.3f} {gated:9.3f}")
    print(f"{len(gates)} gates, {sum(entry[1] for entry in groups.values())} gated flops")
    print(f"{'group':60s} {'gates':>5s} {'flops':>6s} {'enabled':>8s}")
    for group, (count, flops, weighted) in sorted(groups.items()):
        print(f"{group:60s} {count:5d} {flops:6d} {weighted / flops:8.3f}")
    verdict = "PASS" if saving >= arguments.target_pct else "FAIL"
    print(f"{verdict} gating power {arguments.level}: logic power {saving:.1f}% below the ECO revision's "
          f"(target {arguments.target_pct:.0f}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("budget")
    plan.add_argument("--level", choices=sorted(GROUPS), required=True)
    plan.add_argument("--report", required=True)
    plan.add_argument("--instances", required=True)
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--idle-pattern", required=True)
    plan.add_argument("--gates", type=int, required=True)
    plan.add_argument("--gate-uw", type=float, required=True)
    result = commands.add_parser("compare")
    result.add_argument("--level", choices=sorted(GROUPS), required=True)
    result.add_argument("--eco-report", required=True)
    result.add_argument("--gated-report", required=True)
    result.add_argument("--gated-netlist", required=True)
    result.add_argument("--activity", required=True)
    result.add_argument("--clock", default="clk")
    result.add_argument("--target-pct", type=float, default=15.0)
    arguments = parser.parse_args()
    try:
        return budget(arguments) if arguments.command == "budget" else compare(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL gating power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
