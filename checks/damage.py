#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import Netlist, new_flops, read_lengths, stage_list  # noqa: E402


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        raise ValueError(f"found no {what} to damage")
    return changed


# the first scan flop of the netlist captures its functional input in shift
def scan_enable_low(netlist):
    return replace_once(netlist, r"(SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)", r"\g<1>1'b0)",
                        "scan flop")


# chain 3 loses its first flop: the net on its scan input drives the second
def chain_skip(path):
    netlist = Netlist(path)
    text = Path(path).read_text()
    stops = netlist.next_stops("scan_in[3]", None)
    if len(stops) != 1 or stops[0][0] != "flop":
        raise ValueError("chain 3 starts on no scan flop")
    first = stops[0][1]
    stops = netlist.next_stops(netlist.pin_net(first, "QN"), None)
    if len(stops) != 1 or stops[0][0] != "flop":
        raise ValueError("the first flop of chain 3 is followed by no scan flop")
    second = netlist.instances[stops[0][1]][1]
    source = netlist.pin_net(first, "SI")
    written = re.escape(second if re.fullmatch(r"[\w$]+", second) else "\\" + second + " ")
    source = source if re.fullmatch(r"[\w$]+(\[\d+\])?", source) else "\\" + source + " "
    return replace_once(text, r"(^\s*\w+\s+" + written + r"\s*\([^;]*?\.SI\()[^)]*\)",
                        lambda match: match.group(1) + source + ")", "second flop of chain 3")


def net_text(name):
    return name if re.fullmatch(r"[\w$]+(\[\d+\])?", name) else "\\" + name + " "


def instance_text(name):
    return name if re.fullmatch(r"[\w$]+", name) else "\\" + name + " "


# the first new register leaves its chain: its successor takes its scan input,
# its own scan input is tied low, and the chain list counts one flop less, so
# that every chain still shifts clean at its listed length
def new_flop_dropped(path, chains_path, config):
    netlist = Netlist(path)
    name, index = sorted(new_flops(netlist, config).items())[0]
    return flop_dropped(netlist, path, chains_path, name, index)


def flop_dropped(netlist, path, chains_path, name, index):
    text = Path(path).read_text()
    lengths = read_lengths(chains_path)
    chain = None
    for number in lengths:
        if index in netlist.trace(number)[3]:
            chain = number
    if chain is None:
        raise ValueError(f"new register {name} is on no chain")
    stops = netlist.next_stops(netlist.pin_net(index, "QN"), None)
    if len(stops) != 1 or stops[0][0] != "flop":
        raise ValueError(f"new register {name} is followed by no scan flop")
    successor = netlist.instances[stops[0][1]][1]
    source = net_text(netlist.pin_net(index, "SI"))
    text = replace_once(text, r"(^\s*\w+\s+" + re.escape(instance_text(successor)) + r"\s*\([^;]*?\.SI\()[^)]*\)",
                        lambda match: match.group(1) + source + ")", f"successor of {name}")
    text = replace_once(text, r"(^\s*\w+\s+" + re.escape(instance_text(name)) + r"\s*\([^;]*?\.SI\()[^)]*\)",
                        lambda match: match.group(1) + "1'b0)", f"new register {name}")
    lengths[chain] -= 1
    listing = "".join(f"{number} {length}\n" for number, length in sorted(lengths.items()))
    return text, listing, name, chain


# the first used spare flop of a metal stage's list on another chain, or on
# the clock leaf of another flop
def wrong_chain(path, chains):
    lines = Path(path).read_text().splitlines()
    first = re.match(r"^(\S+\s+)(\d+)(\s.*)$", lines[0])
    if not first:
        raise ValueError(f"the first line of {path} gives no chain")
    chain = (int(first.group(2)) + 1) % chains
    lines[0] = f"{first.group(1)}{chain}{first.group(3)}"
    return "\n".join(lines) + "\n", first.group(1).strip(), chain


def wrong_leaf(netlist, path):
    lines = Path(path).read_text().splitlines()
    first = re.match(r"^(\S+\s+\S+\s+)(\S+)(\s.*)$", lines[0])
    if not first:
        raise ValueError(f"the first line of {path} gives no clock leaf")
    for cell, _, pins in netlist.instances:
        leaf = (pins.get("CLK") or [None])[0]
        if cell.startswith("SDFH") and leaf and leaf.startswith("clknet_leaf") and leaf != first.group(2):
            lines[0] = f"{first.group(1)}{leaf}{first.group(3)}"
            return "\n".join(lines) + "\n", first.group(1).split()[0], leaf
    raise ValueError(f"no other clock leaf than {first.group(2)}")


# two of every five LVT cells become SLVT
def more_slvt(netlist):
    count = 0
    def swap(match):
        nonlocal count
        count += 1
        if match.group(1).startswith(("FILLER", "DECAP", "TAPCELL")) or count % 5 >= 2:
            return match.group(0)
        return f"{match.group(1)}_ASAP7_75t_SL "
    return re.sub(r"^(\s*\w+?)_ASAP7_75t_L ", swap, netlist, flags=re.M)


# one more row far north of the die stretches the core
def far_row(definition):
    row = re.search(r"^ROW \S+ (\S+) (\d+) \d+ (\S+) (DO .*)$", definition, re.M)
    die = re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", definition, re.M)
    if not row or not die:
        raise ValueError("found no row or die area to damage")
    extra = f"ROW ROW_far {row.group(1)} {row.group(2)} {3 * int(die.group(1))} {row.group(3)} {row.group(4)}\n"
    return definition[:row.start()] + extra + definition[row.start():]


# the die 10% wider than it is, its core and rows as they are
def wide_die(definition):
    def widen(match):
        return f"{match.group(1)}{int(match.group(2)) * 11 // 10}{match.group(3)}"
    changed, count = re.subn(r"^(DIEAREA \( \d+ \d+ \) \( )(\d+)( \d+ \))", widen, definition, flags=re.M)
    if count != 1:
        raise ValueError("found no die area to widen")
    return changed


# the east slices move 2 um further east, which widens both channels
def wide_channel(definition):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 2000}{match.group(3)}"
    changed, count = re.subn(r"^(\s*- u_slice[23] \S+ \+ FIXED \( )(\d+)( \d+ \))", shift, definition, flags=re.M)
    if count != 2:
        raise ValueError(f"found {count} east slices to move, not 2")
    return changed


# the slice's parasitics cut after the first net that ends past the middle
def short_parasitics(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    for number in range(len(lines) // 2, len(lines)):
        if lines[number].startswith("*END"):
            return "".join(lines[:number + 1])
    raise ValueError(f"found no net end past the middle of {path}")


# the access state's pending write has no reset, so that the write address
# channel's ready stays unknown
def pending_write_unreset(folder, out):
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    sources = sorted(Path(folder).glob("*.sv"))
    if not sources:
        raise ValueError(f"no RTL in {folder}")
    for source in sources:
        text = source.read_text()
        if source.name == "pse_regs.sv":
            text = replace_once(text, r"^[ \t]*aw_pending <= 1'b0;\n", "", "reset of the pending write")
        (out / source.name).write_text(text)


# the top's core period far below its own, the other constraints as they are
def short_top_period(folder, out):
    out.mkdir(exist_ok=True)
    for name in ("pse_top_shift.sdc", "pse_slice_func.sdc", "pse_slice_shift.sdc"):
        shutil.copy(Path(folder) / name, out)
    function = (Path(folder) / "pse_top_func.sdc").read_text()
    (out / "pse_top_func.sdc").write_text(
        replace_once(function, r"^set core_period 952$", "set core_period 600", "core period"))
    return out


# the slice's core period far below its own
def short_slice_period(folder, out, period):
    out.mkdir(parents=True, exist_ok=True)
    flow = (Path(folder) / "pse_slice_flow.sdc").read_text()
    flow = replace_once(flow, r"^set core_period 952$", f"set core_period {period}", "core period")
    function = (Path(folder) / "pse_slice_func.sdc").read_text()
    function = replace_once(function, r"^source constraints/pse_slice_flow\.sdc$", lambda match: flow,
                            "source of the flow's constraints")
    (out / "pse_slice_func.sdc").write_text(function)


# the slice's setup uncertainty raised, at its own core period
def more_uncertainty(folder, out, added_ps):
    out.mkdir(parents=True, exist_ok=True)
    flow = (Path(folder) / "pse_slice_flow.sdc").read_text()
    flow = replace_once(flow, r"^set_clock_uncertainty -setup (\d+) ",
                        lambda match: f"set_clock_uncertainty -setup {int(match.group(1)) + added_ps} ",
                        "setup uncertainty")
    function = (Path(folder) / "pse_slice_func.sdc").read_text()
    function = replace_once(function, r"^source constraints/pse_slice_flow\.sdc$", lambda match: flow,
                            "source of the flow's constraints")
    (out / "pse_slice_func.sdc").write_text(function)


# the worst stage slack of a stage slack log that is newer than its inputs
def worst_stage(log, inputs):
    path = Path(log)
    if not path.exists():
        raise ValueError(f"no stage slack log {log}; the stage slack check runs first")
    stale = [name for name in inputs if Path(name).stat().st_mtime > path.stat().st_mtime]
    if stale:
        raise ValueError(f"{log} is older than {', '.join(stale)}; the stage slack check runs first")
    text = path.read_text()
    slacks = [float(value) for value in re.findall(r"^stage_\w+_ps (-?\d+(?:\.\d+)?) \d+ ", text, re.M)]
    if not slacks or not re.search(r"^PASS$", text, re.M):
        raise ValueError(f"{log} holds no passing stage slack figures")
    return min(slacks)


# drops at each level within its share, whose sum on VDD is over the limit
def drop_report(path, layout, drops):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{drop} % (at most 2.5)"} for net, drop in drops.items()]
    report = {
        "checks": {"ir": {"status": "pass", "items": items}},
        "figures": {"ir_drop_pct": max(drops.values())},
        "inputs": {layout: digest(layout)},
    }
    Path(path).write_text(json.dumps(report, indent=1) + "\n")


def base_cases(arguments, out):
    slice_netlist = Path(arguments.slice_netlist).read_text()
    (out / "slice_scan_enable.v").write_text(scan_enable_low(slice_netlist))
    (out / "slice_chain_skip.v").write_text(chain_skip(arguments.slice_netlist))
    (out / "slice_slvt.v").write_text(more_slvt(slice_netlist))
    (out / "slice_far_row.def").write_text(far_row(Path(arguments.slice_def).read_text()))
    (out / "empty_pending").write_text("")
    (out / "top_wide_channel.def").write_text(wide_channel(Path(arguments.top_def).read_text()))

    constraints = short_top_period(arguments.sdc_dir, out / "constraints")

    drop_report(out / "slice_report.json", arguments.slice_def, {"VDD": 0.5, "VSS": 0.4})
    drop_report(out / "top_report.json", arguments.top_def, {"VDD": 2.6, "VSS": 1.9})
    return [
        ("scan_shift, a slice flop with its scan enable tied low", "scan-shift-slice",
         f"CHECK_SLICE_NETLIST={out}/slice_scan_enable.v", "chain [0-9]+: [0-9]+ of 96 bits wrong"),
        ("scan_shift, slice chain 3 one flop short at the top", "scan-shift-top",
         f"CHECK_SLICE_NETLIST={out}/slice_chain_skip.v", "FAIL scan_shift pse_top: pse_slice chain 3 "),
        ("flat_timing, clk at 600 ps", "flat-timing", f"CHECK_SDC_DIR={constraints}", "clk timed at 600.0 ps"),
        ("vt_share, two of every five LVT cells of the slice made SLVT", "vt-share",
         f"CHECK_SLICE_NETLIST={out}/slice_slvt.v", "FAIL vt_share pse_slice: "),
        ("utilization, a slice row far north of the die", "utilization", f"CHECK_SLICE_DEF={out}/slice_far_row.def",
         "FAIL utilization pse_slice: "),
        ("aspect, the slice judged with an empty pending list", "aspect", f"CHECK_PENDING={out}/empty_pending",
         "FAIL aspect pse_slice: die "),
        ("channels, east slices 2 um further east", "channels", f"CHECK_TOP_DEF={out}/top_wide_channel.def",
         "FAIL channels pse_top: 9.992 um"),
        ("ir_sum, VDD 0.5% in the slice and 2.6% at the top", "ir-sum",
         f"CHECK_SLICE_REPORT={out}/slice_report.json CHECK_TOP_REPORT={out}/top_report.json", "FAIL ir_sum: VDD .*= 3.10%"),
    ]


def eco_cases(arguments, out):
    netlist, listing, dropped, chain = new_flop_dropped(arguments.eco_slice_netlist, arguments.eco_slice_chains,
                                                       arguments.new_flops)
    (out / "eco_slice_dropped.v").write_text(netlist)
    (out / "eco_slice_dropped_scan.txt").write_text(listing)
    dropped_inputs = f"CHECK_SLICE_NETLIST={out}/eco_slice_dropped.v CHECK_SLICE_CHAINS={out}/eco_slice_dropped_scan.txt"
    return [
        (f"scan_shift eco, new register {dropped} out of slice chain {chain}", "scan-shift-slice",
         f"REVISION=eco {dropped_inputs}"),
        (f"scan_shift eco, new register {dropped} out of slice chain {chain}, at the top", "scan-shift-top",
         f"REVISION=eco {dropped_inputs}"),
    ]


def grade_cases(arguments, out):
    (out / "grade_slice_slvt.v").write_text(more_slvt(Path(arguments.grade_slice_netlist).read_text()))
    return [("vt_share grade, two of every five LVT cells of the grade's slice made SLVT", "vt-share",
             f"REVISION=grade CHECK_SLICE_NETLIST={out}/grade_slice_slvt.v")]


def p8_cases(arguments, out):
    slice_netlist = Path(arguments.p8_slice_netlist).read_text()
    (out / "p8_slice_scan_enable.v").write_text(scan_enable_low(slice_netlist))
    (out / "p8_slice_chain_skip.v").write_text(chain_skip(arguments.p8_slice_netlist))
    (out / "p8_slice_slvt.v").write_text(more_slvt(slice_netlist))
    (out / "p8_slice_far_row.def").write_text(far_row(Path(arguments.p8_slice_def).read_text()))
    (out / "p8_slice_wide_die.def").write_text(wide_die(Path(arguments.p8_slice_def).read_text()))
    (out / "p8_top_wide_channel.def").write_text(wide_channel(Path(arguments.p8_top_def).read_text()))

    # the clock tree reads final.v and final.spef from one folder
    short = out / "p8_short_parasitics"
    short.mkdir(exist_ok=True)
    (short / "final.spef").write_text(short_parasitics(arguments.p8_slice_spef))
    link = short / "final.v"
    link.unlink(missing_ok=True)
    link.symlink_to(Path(arguments.p8_slice_netlist).resolve())

    constraints = short_top_period(arguments.sdc_dir, out / "constraints")
    short_slice_period(arguments.sdc_dir, out / "p8_slice_constraints", 600)
    pending_write_unreset(arguments.p8_rtl, out / "p8_rtl_unreset")

    drop_report(out / "p8_slice_report.json", arguments.p8_slice_def, {"VDD": 0.5, "VSS": 0.4})
    drop_report(out / "p8_top_report.json", arguments.p8_top_def, {"VDD": 2.6, "VSS": 1.9})

    # stage slack runs on the layout flow's parasitics here, so that it can
    # fail on its constraints before the whole run has extracted its own
    return [
        ("scan_shift p8, a slice flop with its scan enable tied low", "scan-shift-slice",
         f"REVISION=p8 CHECK_SLICE_NETLIST={out}/p8_slice_scan_enable.v", "chain [0-9]+: [0-9]+ of 96 bits wrong"),
        ("scan_shift p8, slice chain 3 one flop short", "scan-shift-slice",
         f"REVISION=p8 CHECK_SLICE_NETLIST={out}/p8_slice_chain_skip.v", "FAIL scan_shift pse_slice_p8: chain 3 "),
        ("scan_shift p8, slice chain 3 one flop short at the top", "scan-shift-top",
         f"REVISION=p8 CHECK_SLICE_NETLIST={out}/p8_slice_chain_skip.v", "FAIL scan_shift pse_top_p8: pse_slice chain 3 "),
        ("flat_timing p8, clk at 600 ps at the top", "flat-timing", f"REVISION=p8 CHECK_SDC_DIR={constraints}",
         "clk timed at 600.0 ps"),
        ("stage_slack p8, slice clk at 600 ps", "stage-slack",
         f"REVISION=p8 CHECK_SDC_DIR={out}/p8_slice_constraints CHECK_STAGE_SPEF={arguments.p8_slice_spef}",
         "clk timed at 600.0 ps, not 952 ps; stage T keeps -"),
        ("stage_slack p8, slice parasitics cut short", "stage-slack",
         f"REVISION=p8 CHECK_STAGE_SPEF={short}/final.spef", "FAIL: [0-9]+ loaded nets without parasitics"),
        ("vt_share p8, two of every five LVT cells of the slice made SLVT", "vt-share",
         f"REVISION=p8 CHECK_SLICE_NETLIST={out}/p8_slice_slvt.v", "FAIL vt_share pse_slice_p8: "),
        ("utilization p8, a slice row far north of the die", "utilization",
         f"REVISION=p8 CHECK_SLICE_DEF={out}/p8_slice_far_row.def", "FAIL utilization pse_slice_p8: "),
        ("aspect p8, the slice's die 10% wider", "aspect",
         f"REVISION=p8 CHECK_SLICE_DEF={out}/p8_slice_wide_die.def", "FAIL aspect pse_slice_p8: die "),
        ("channels p8, east slices 2 um further east", "channels",
         f"REVISION=p8 CHECK_TOP_DEF={out}/p8_top_wide_channel.def", "FAIL channels pse_top_p8: 9.992 um"),
        ("ir_sum p8, VDD 0.5% in the slice and 2.6% at the top", "ir-sum",
         f"REVISION=p8 CHECK_SLICE_REPORT={out}/p8_slice_report.json CHECK_TOP_REPORT={out}/p8_top_report.json",
         "FAIL ir_sum: VDD .*= 3.10%"),
        ("clock_tree p8, slice parasitics cut short", "clock-tree-p8",
         f"CLOCK_P8_SLICE_LAYOUT= CLOCK_P8_TOP_LAYOUT= CLOCK_P8_SLICE={short} CLOCK_P8_OUT={out}/p8_clock_tree",
         "not measured: FAIL clock_tree slice func slow: [0-9]+ loaded nets without parasitics"),
        ("xcheck p8, the pending write without reset", "sim-xcheck-p8",
         f"XCHECK_P8_RTL={out}/p8_rtl_unreset XCHECK_P8_LOG={out}/p8_xcheck.log",
         "MISMATCH cycle [0-9]+: unknown AXI handshake: awready x"),
    ]


def spare_cases(arguments, out):
    slice_netlist = Path(arguments.spare_slice_netlist).read_text()
    (out / "spare_slice_chain_skip.v").write_text(chain_skip(arguments.spare_slice_netlist))
    (out / "spare_slice_slvt.v").write_text(more_slvt(slice_netlist))
    (out / "spare_slice_far_row.def").write_text(far_row(Path(arguments.spare_slice_def).read_text()))
    (out / "spare_top_wide_channel.def").write_text(wide_channel(Path(arguments.spare_top_def).read_text()))
    short_slice_period(arguments.sdc_dir, out / "spare_slice_constraints", 600)

    # The uncertainty is raised until the worst stage keeps 9 to 10 ps, under
    # the spare base's reserve but over zero, where a check at zero would
    # pass. The amount comes from the check's own run on the same layout and
    # parasitics, since the stages' slack moves with every layout.
    inputs = [arguments.spare_slice_def, arguments.spare_stage_spef] + \
        [str(Path(arguments.sdc_dir) / name) for name in ("pse_slice_func.sdc", "pse_slice_flow.sdc")]
    worst = worst_stage(arguments.spare_stage_log, inputs)
    if worst < 20:
        raise ValueError(f"the spare base's worst stage keeps {worst:.1f} ps, already under its reserve")
    added = math.ceil(worst - 10)
    more_uncertainty(arguments.sdc_dir, out / "spare_slice_uncertainty", added)

    drop_report(out / "spare_slice_report.json", arguments.spare_slice_def, {"VDD": 0.5, "VSS": 0.4})
    drop_report(out / "spare_top_report.json", arguments.spare_top_def, {"VDD": 2.6, "VSS": 1.9})
    return [
        ("scan_shift spare, slice chain 3 one flop short", "scan-shift-slice",
         f"REVISION=spare CHECK_SLICE_NETLIST={out}/spare_slice_chain_skip.v",
         "FAIL scan_shift pse_slice_spare: chain 3 "),
        ("scan_shift spare, slice chain 3 one flop short at the top", "scan-shift-top",
         f"REVISION=spare CHECK_SLICE_NETLIST={out}/spare_slice_chain_skip.v",
         "FAIL scan_shift pse_top_spare: pse_slice chain 3 "),
        ("stage_slack spare, slice clk at 600 ps", "stage-slack",
         f"REVISION=spare CHECK_SDC_DIR={out}/spare_slice_constraints", "clk timed at 600.0 ps, not 952 ps; stage T keeps -"),
        (f"stage_slack spare, slice setup uncertainty {added} ps more", "stage-slack",
         f"REVISION=spare CHECK_SDC_DIR={out}/spare_slice_uncertainty", "FAIL: stage [A-Za-z_]+ keeps [0-9][0-9.]* ps, under 20 ps"),
        ("vt_share spare, two of every five LVT cells of the slice made SLVT", "vt-share",
         f"REVISION=spare CHECK_SLICE_NETLIST={out}/spare_slice_slvt.v", "FAIL vt_share pse_slice_spare: "),
        ("utilization spare, a slice row far north of the die", "utilization",
         f"REVISION=spare CHECK_SLICE_DEF={out}/spare_slice_far_row.def", "FAIL utilization pse_slice_spare: "),
        ("channels spare, east slices 2 um further east", "channels",
         f"REVISION=spare CHECK_TOP_DEF={out}/spare_top_wide_channel.def", "FAIL channels pse_top_spare: 9.992 um"),
        ("ir_sum spare, VDD 0.5% in the slice and 2.6% at the top", "ir-sum",
         f"REVISION=spare CHECK_SLICE_REPORT={out}/spare_slice_report.json CHECK_TOP_REPORT={out}/spare_top_report.json",
         "FAIL ir_sum: VDD .*= 3.10%"),
    ]


def metal_cases(arguments, out):
    netlist = Netlist(arguments.metal_slice_netlist)
    listed = stage_list(netlist, arguments.metal_flop_list, True)
    name = sorted(listed)[0]
    chains = len(read_lengths(arguments.metal_slice_chains))
    dropped, listing, _, chain = flop_dropped(netlist, arguments.metal_slice_netlist, arguments.metal_slice_chains,
                                              name, listed[name][0])
    (out / "metal_slice_dropped.v").write_text(dropped)
    (out / "metal_slice_dropped_scan.txt").write_text(listing)
    dropped_inputs = f"CHECK_SLICE_NETLIST={out}/metal_slice_dropped.v CHECK_SLICE_CHAINS={out}/metal_slice_dropped_scan.txt"
    text, _, other = wrong_chain(arguments.metal_flop_list, chains)
    (out / "metal_wrong_chain.flops").write_text(text)
    text, _, leaf = wrong_leaf(netlist, arguments.metal_flop_list)
    (out / "metal_wrong_leaf.flops").write_text(text)
    (out / "metal_empty.flops").write_text("")
    (out / "metal_empty.registers").write_text("")
    connected = len(stage_list(netlist, arguments.metal_connected_list, False))

    slice_netlist = Path(arguments.metal_slice_netlist).read_text()
    (out / "metal_slice_slvt.v").write_text(more_slvt(slice_netlist))
    (out / "metal_slice_far_row.def").write_text(far_row(Path(arguments.metal_slice_def).read_text()))
    (out / "metal_top_wide_channel.def").write_text(wide_channel(Path(arguments.metal_top_def).read_text()))
    short_slice_period(arguments.sdc_dir, out / "metal_slice_constraints", 600)
    constraints = short_top_period(arguments.sdc_dir, out / "constraints")

    # the clock tree reads final.v and final.spef from one folder
    short = out / "metal_short_parasitics"
    short.mkdir(exist_ok=True)
    (short / "final.spef").write_text(short_parasitics(arguments.metal_slice_spef))
    link = short / "final.v"
    link.unlink(missing_ok=True)
    link.symlink_to(Path(arguments.metal_slice_netlist).resolve())

    drop_report(out / "metal_slice_report.json", arguments.metal_slice_def, {"VDD": 0.5, "VSS": 0.4})
    drop_report(out / "metal_top_report.json", arguments.metal_top_def, {"VDD": 2.6, "VSS": 1.9})
    return [
        (f"scan_shift metal, used spare flop {name} out of slice chain {chain}", "scan-shift-slice",
         f"REVISION=metal {dropped_inputs}", f"FAIL scan_shift pse_slice_metal: new register {name} is on 0 chains"),
        (f"scan_shift metal, used spare flop {name} out of slice chain {chain}, at the top", "scan-shift-top",
         f"REVISION=metal {dropped_inputs}", f"FAIL scan_shift pse_top_metal: new register {name} is on 0 chains"),
        (f"scan_shift metal, the list puts {name} on chain {other}", "scan-shift-slice",
         f"REVISION=metal CHECK_NEW_FLOP_LIST={out}/metal_wrong_chain.flops",
         f"FAIL scan_shift pse_slice_metal: new register {name} .* is on chain {chain}, its list gives {other}"),
        (f"scan_shift metal, the list puts {name} on chain {other}, at the top", "scan-shift-top",
         f"REVISION=metal CHECK_NEW_FLOP_LIST={out}/metal_wrong_chain.flops",
         f"FAIL scan_shift pse_top_metal: new register {name} .* is on pse_slice chain {chain}, its list gives {other}"),
        (f"scan_shift metal, the list puts {name} on clock leaf {leaf}", "scan-shift-slice",
         f"REVISION=metal CHECK_NEW_FLOP_LIST={out}/metal_wrong_leaf.flops",
         f"FAIL scan_shift pse_slice_metal: .* {name} is clocked by \\S+, the list gives {leaf}"),
        ("scan_shift metal, an empty list of used spare flops", "scan-shift-slice",
         f"REVISION=metal CHECK_NEW_FLOP_LIST={out}/metal_empty.flops",
         f"FAIL scan_shift pse_slice_metal: .* lists 0 used spare flops, the stage used {len(listed)}"),
        ("scan_shift metal, an empty list of connected registers", "scan-shift-slice",
         f"REVISION=metal CHECK_CONNECTED_LIST={out}/metal_empty.registers",
         f"FAIL scan_shift pse_slice_metal: .* gives 0 connected registers, the stage connected {connected}"),
        ("flat_timing metal, clk at 600 ps at the top", "flat-timing", f"REVISION=metal CHECK_SDC_DIR={constraints}",
         "clk timed at 600.0 ps"),
        ("stage_slack metal, slice clk at 600 ps", "stage-slack",
         f"REVISION=metal CHECK_SDC_DIR={out}/metal_slice_constraints", "clk timed at 600.0 ps, not 952 ps; stage T keeps -"),
        ("stage_slack metal, slice parasitics cut short", "stage-slack",
         f"REVISION=metal CHECK_STAGE_SPEF={short}/final.spef", "FAIL: [0-9]+ loaded nets without parasitics"),
        ("vt_share metal, two of every five LVT cells of the slice made SLVT", "vt-share",
         f"REVISION=metal CHECK_SLICE_NETLIST={out}/metal_slice_slvt.v", "FAIL vt_share pse_slice_metal: "),
        ("utilization metal, a slice row far north of the die", "utilization",
         f"REVISION=metal CHECK_SLICE_DEF={out}/metal_slice_far_row.def", "FAIL utilization pse_slice_metal: "),
        ("channels metal, east slices 2 um further east", "channels",
         f"REVISION=metal CHECK_TOP_DEF={out}/metal_top_wide_channel.def", "FAIL channels pse_top_metal: 9.992 um"),
        ("ir_sum metal, VDD 0.5% in the slice and 2.6% at the top", "ir-sum",
         f"REVISION=metal CHECK_SLICE_REPORT={out}/metal_slice_report.json CHECK_TOP_REPORT={out}/metal_top_report.json",
         "FAIL ir_sum: VDD .*= 3.10%"),
        ("clock_tree metal, slice parasitics cut short", "clock-tree-metal",
         f"CLOCK_METAL_SLICE_LAYOUT= CLOCK_SPARE_TOP_LAYOUT= CLOCK_METAL_SLICE={short} CLOCK_METAL_OUT={out}/metal_clock_tree",
         "not measured: FAIL clock_tree slice func slow: [0-9]+ loaded nets without parasitics"),
    ]


# the flag alone with its list of used spare flops emptied
def loss_flag_cases(arguments, out):
    netlist = Netlist(arguments.metal_loss_flag_slice_netlist)
    used = len(stage_list(netlist, arguments.metal_loss_flag_flop_list, True))
    (out / "metal_loss_flag_empty.flops").write_text("")
    return [
        ("scan_shift metal_loss_flag, an empty list of used spare flops", "scan-shift-slice",
         f"REVISION=metal_loss_flag CHECK_NEW_FLOP_LIST={out}/metal_loss_flag_empty.flops",
         f"FAIL scan_shift pse_slice_metal_loss_flag: .* lists 0 used spare flops, the stage used {used}"),
    ]


# the tie-break alone with an unused spare flop listed as used, and with a
# connected register on another chain
def tie_break_cases(arguments, out):
    netlist = Netlist(arguments.metal_tie_break_slice_netlist)
    if stage_list(netlist, arguments.metal_tie_break_flop_list, True):
        raise ValueError(f"{arguments.metal_tie_break_flop_list} lists a used spare flop")
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if cell.startswith("SDFH") and name.startswith("spare_"):
            spare = name
            leaf = netlist.pin_net(index, "CLK")
            break
    else:
        raise ValueError(f"{netlist.module} holds no spare flop")
    (out / "metal_tie_break_unused.flops").write_text(f"{spare} none {leaf} {{unused}}\n")
    chains = len(read_lengths(arguments.metal_tie_break_slice_chains))
    text, name, other = wrong_chain(arguments.metal_tie_break_connected_list, chains)
    (out / "metal_tie_break_wrong_chain.registers").write_text(text)
    name = name.strip("{}")
    return [
        (f"scan_shift metal_tie_break, the unused spare flop {spare} listed as used", "scan-shift-slice",
         f"REVISION=metal_tie_break CHECK_NEW_FLOP_LIST={out}/metal_tie_break_unused.flops",
         "FAIL scan_shift pse_slice_metal_tie_break: .* lists 1 used spare flops, the stage used 0"),
        (f"scan_shift metal_tie_break, the list puts {name} on chain {other}", "scan-shift-slice",
         f"REVISION=metal_tie_break CHECK_CONNECTED_LIST={out}/metal_tie_break_wrong_chain.registers",
         f"FAIL scan_shift pse_slice_metal_tie_break: new register {re.escape(name)} .* its list gives {other}"),
    ]


# the cases of each revision and the arguments that they need
REVISIONS = {
    "base": (base_cases, ["slice_netlist", "slice_chains", "top_netlist", "slice_def", "top_def"]),
    "eco": (eco_cases, ["eco_slice_netlist", "eco_slice_chains", "new_flops"]),
    "grade": (grade_cases, ["grade_slice_netlist"]),
    "p8": (p8_cases, ["p8_slice_netlist", "p8_slice_def", "p8_slice_spef", "p8_top_def", "p8_rtl"]),
    "spare": (spare_cases, ["spare_slice_netlist", "spare_slice_def", "spare_top_def", "spare_stage_log",
                            "spare_stage_spef"]),
    "metal": (metal_cases, ["metal_slice_netlist", "metal_slice_chains", "metal_flop_list", "metal_slice_def",
                            "metal_slice_spef", "metal_top_def", "metal_connected_list", "metal_stage_figures"]),
    "metal_loss_flag": (loss_flag_cases, ["metal_loss_flag_slice_netlist", "metal_loss_flag_slice_chains", "metal_loss_flag_flop_list",
                                          "metal_loss_flag_connected_list", "metal_loss_flag_stage_figures"]),
    "metal_tie_break": (tie_break_cases, ["metal_tie_break_slice_netlist", "metal_tie_break_slice_chains",
                                          "metal_tie_break_flop_list", "metal_tie_break_connected_list",
                                          "metal_tie_break_stage_figures"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--revisions", nargs="+", choices=list(REVISIONS), default=list(REVISIONS))
    parser.add_argument("--sdc-dir", required=True)
    for _, needed in REVISIONS.values():
        for name in needed:
            parser.add_argument("--" + name.replace("_", "-"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = []
    for revision, (make_cases, needed) in REVISIONS.items():
        if revision not in arguments.revisions:
            continue
        missing = ["--" + name.replace("_", "-") for name in needed if not getattr(arguments, name)]
        try:
            if missing:
                raise ValueError(f"no {', '.join(missing)}")
            cases += make_cases(arguments, out)
        except (OSError, ValueError) as error:
            print(f"FAIL damaged inputs of {revision}: {error}")
            return 1

    # label, target, overrides, and the reason that the log must give
    with open(out / "cases.txt", "w") as listing:
        for label, target, overrides, *reason in cases:
            listing.write("\t".join([label, target, overrides] + reason) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
