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


# drops at each level within its share, whose sum on VDD is over the limit
def drop_report(path, layout, drops):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{drop} % (at most 2.5)"} for net, drop in drops.items()]
    report = {
        "checks": {"ir": {"status": "pass", "items": items}},
        "figures": {"ir_drop_pct": max(drops.values())},
        "inputs": {layout: digest(layout)},
    }
    Path(path).write_text(json.dumps(report, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--eco-slice-netlist", required=True)
    parser.add_argument("--eco-slice-chains", required=True)
    parser.add_argument("--new-flops", required=True)
    parser.add_argument("--grade-slice-netlist", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        slice_netlist = Path(arguments.slice_netlist).read_text()
        (out / "slice_scan_enable.v").write_text(scan_enable_low(slice_netlist))
        (out / "slice_chain_skip.v").write_text(chain_skip(arguments.slice_netlist))
        (out / "slice_slvt.v").write_text(more_slvt(slice_netlist))
        (out / "grade_slice_slvt.v").write_text(more_slvt(Path(arguments.grade_slice_netlist).read_text()))
        (out / "slice_far_row.def").write_text(far_row(Path(arguments.slice_def).read_text()))
        (out / "top_wide_channel.def").write_text(wide_channel(Path(arguments.top_def).read_text()))

        constraints = out / "constraints"
        constraints.mkdir(exist_ok=True)
        for name in ("pse_top_shift.sdc", "pse_slice_func.sdc", "pse_slice_shift.sdc"):
            shutil.copy(Path(arguments.sdc_dir) / name, constraints)
        function = (Path(arguments.sdc_dir) / "pse_top_func.sdc").read_text()
        (constraints / "pse_top_func.sdc").write_text(
            replace_once(function, r"^set core_period 952$", "set core_period 600", "core period"))

        netlist, listing, dropped, chain = new_flop_dropped(arguments.eco_slice_netlist, arguments.eco_slice_chains,
                                                           arguments.new_flops)
        (out / "eco_slice_dropped.v").write_text(netlist)
        (out / "eco_slice_dropped_scan.txt").write_text(listing)

        drop_report(out / "slice_report.json", arguments.slice_def, {"VDD": 0.5, "VSS": 0.4})
        drop_report(out / "top_report.json", arguments.top_def, {"VDD": 2.6, "VSS": 1.9})
    except (OSError, ValueError) as error:
        print(f"FAIL damaged inputs: {error}")
        return 1

    cases = [
        ("scan_shift, a slice flop with its scan enable tied low", "scan-shift-slice",
         f"CHECK_SLICE_NETLIST={out}/slice_scan_enable.v"),
        ("scan_shift, slice chain 3 one flop short at the top", "scan-shift-top",
         f"CHECK_SLICE_NETLIST={out}/slice_chain_skip.v"),
        ("flat_timing, clk at 600 ps", "flat-timing", f"CHECK_SDC_DIR={constraints}"),
        ("vt_share, two of every five LVT cells of the slice made SLVT", "vt-share",
         f"CHECK_SLICE_NETLIST={out}/slice_slvt.v"),
        ("utilization, a slice row far north of the die", "utilization", f"CHECK_SLICE_DEF={out}/slice_far_row.def"),
        ("channels, east slices 2 um further east", "channels", f"CHECK_TOP_DEF={out}/top_wide_channel.def"),
        ("ir_sum, VDD 0.5% in the slice and 2.6% at the top", "ir-sum",
         f"CHECK_SLICE_REPORT={out}/slice_report.json CHECK_TOP_REPORT={out}/top_report.json"),
    ]
    dropped_inputs = f"CHECK_SLICE_NETLIST={out}/eco_slice_dropped.v CHECK_SLICE_CHAINS={out}/eco_slice_dropped_scan.txt"
    cases += [
        (f"scan_shift eco, new register {dropped} out of slice chain {chain}", "scan-shift-slice",
         f"REVISION=eco {dropped_inputs}"),
        (f"scan_shift eco, new register {dropped} out of slice chain {chain}, at the top", "scan-shift-top",
         f"REVISION=eco {dropped_inputs}"),
    ]
    cases.append(("vt_share grade, two of every five LVT cells of the grade's slice made SLVT", "vt-share",
                  f"REVISION=grade CHECK_SLICE_NETLIST={out}/grade_slice_slvt.v"))
    with open(out / "cases.txt", "w") as listing:
        for label, target, overrides in cases:
            listing.write(f"{label}\t{target}\t{overrides}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
