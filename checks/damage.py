#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import Netlist, new_flops, read_lengths  # noqa: E402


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
    text = Path(path).read_text()
    name, index = sorted(new_flops(netlist, config).items())[0]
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


# the cases of each revision and the arguments that they need
REVISIONS = {
    "base": (base_cases, ["slice_netlist", "slice_chains", "top_netlist", "slice_def", "top_def"]),
    "eco": (eco_cases, ["eco_slice_netlist", "eco_slice_chains", "new_flops"]),
    "grade": (grade_cases, ["grade_slice_netlist"]),
    "p8": (p8_cases, ["p8_slice_netlist", "p8_slice_def", "p8_slice_spef", "p8_top_def", "p8_rtl"]),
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
