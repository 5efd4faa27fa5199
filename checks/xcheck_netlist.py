#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import FLAVORS, kit_cells

# control outputs that the four-state bench judges, in its own order
OUTPUTS = ["req0_ready", "req1_ready", "ack0_ready", "ack1_ready", "dec0_valid", "dec1_valid",
           "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"]
# status fields that it judges while their valid is high
FIELDS = {"dec0_status": ("dec0_valid", "dec0_data[45:44]"), "dec1_status": ("dec1_valid", "dec1_data[45:44]"),
          "s_axi_bresp": ("s_axi_bvalid", "s_axi_bresp"), "s_axi_rresp": ("s_axi_rvalid", "s_axi_rresp")}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_TO_OUTPUT_NS = 0.001
SLICES = 4
BENCH = "pse_xcheck_tb"
WATCH = "xcheck_netlist_watch"
TIMED_OUT = 124


def modules(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def only_module(path):
    names = modules(path)
    if len(names) != 1:
        raise ValueError(f"{path} holds {len(names)} modules, not one")
    return names[0]


def ports(path):
    text = Path(path).read_text(errors="replace")
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, re.sub(r"\s+", "", width))
    return found


def check_netlists(arguments):
    for path in (arguments.top_netlist, arguments.slice_netlist):
        if not Path(path).is_file():
            raise ValueError(f"no netlist {path}")
    top = only_module(arguments.top_netlist)
    block = only_module(arguments.slice_netlist)
    if top != "pse_top" or block != "pse_slice":
        raise ValueError(f"the netlists hold {top} and {block}, not pse_top and pse_slice")
    text = Path(arguments.top_netlist).read_text(errors="replace")
    instances = re.findall(r"^\s*pse_slice\s+(\\?\S+)\s*\(", text, re.M)
    if len(instances) != SLICES:
        raise ValueError(f"{arguments.top_netlist} holds {len(instances)} slices, not {SLICES}")
    gates = [len(re.findall(r"^\s*ICG\w+\s", Path(path).read_text(errors="replace"), re.M))
             for path in (arguments.top_netlist, arguments.slice_netlist)]
    print(f"xcheck_netlist {arguments.name}: clock gates, {gates[0]} in the top and {gates[1]} in each slice")


# The ECO top is the base top's routed database with the ECO slice's views:
# its folder holds no netlist, its DEF is the base top's and its layout takes
# the slice of the netlist that is simulated with it.
def check_kept_top(arguments):
    kept = Path(arguments.kept_top)
    base = Path(arguments.top_netlist).parent
    slice_folder = Path(arguments.slice_netlist).parent.name
    if (kept / "final.v").exists():
        raise ValueError(f"{kept} holds a netlist of its own, the check takes {arguments.top_netlist}")
    if not (kept / "final.def").is_file() or (kept / "final.def").read_bytes() != (base / "final.def").read_bytes():
        raise ValueError(f"{kept}/final.def is not the DEF of {base}")
    layout = (kept / "layout_files.txt").read_text().split("\n")
    for kind, view in (("lef", "views/pse_slice.lef"), ("gds", "final.gds")):
        wanted = f"/{slice_folder}/{view}"
        if not any(line.startswith(f"{kind} ") and line.endswith(wanted) for line in layout):
            raise ValueError(f"{kept}/layout_files.txt takes no {kind} of {slice_folder}")
    if arguments.base_slice_netlist:
        if ports(arguments.base_slice_netlist) != ports(arguments.slice_netlist):
            raise ValueError(f"{arguments.slice_netlist} has other ports than {arguments.base_slice_netlist}")


# The kit's models under the flavour names that the netlists use, less the
# cells that the project models itself. Without delays a clock gate and its
# branch bring a gated flop's edge some evaluation steps after a free flop's,
# so the gated flop would take the data of the next cycle; every flop and
# latch output therefore changes 1 ps after its edge, when every clock edge of
# the tree has arrived.
def write_cells(kit, models, out):
    own = {name for model in models for name in modules(model)}
    primitives, bodies = kit_cells(kit)
    for name, body in bodies.items():
        if SEQUENTIAL.match(name):
            body, count = re.subn(r"^(\s*)buf \((QN?), (\w+)\);", rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2, \3);", body, flags=re.M)
            if count != 1:
                raise ValueError(f"{name} of the kit drives its output {count} times through a buffer, not once")
            bodies[name] = body
    with open(out, "w") as cells:
        cells.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            cells.write(body + "\n")
        for flavor in FLAVORS:
            for name, body in bodies.items():
                renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavor}", name)
                if renamed not in own:
                    cells.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body) + "\n")


# the last cycle in which each control output was unknown, at the edge where
# the bench samples them, overall and while the bench judges; for each status
# field the cycles in which it was valid and the last in which it was unknown
# while valid
def write_watch(out):
    declarations = []
    samples = []
    reports = []
    for name in OUTPUTS:
        declarations.append(f"  int {name}_unknown = -1;\n  int {name}_judged = -1;")
        samples.append(f"    if ($isunknown({BENCH}.{name})) begin\n"
                       f"      {name}_unknown = {BENCH}.cycle;\n"
                       f"      if ({BENCH}.judge) {name}_judged = {BENCH}.cycle;\n"
                       f"    end")
        reports.append(f'    $display("- watch {name} unknown %0d judged %0d now %b", '
                       f"{name}_unknown, {name}_judged, {BENCH}.{name});")
    for name, (valid, field) in FIELDS.items():
        declarations.append(f"  int {name}_valid = 0;\n  int {name}_unknown = -1;\n  int {name}_judged = -1;")
        samples.append(f"    if ({BENCH}.{valid} === 1'b1) begin\n"
                       f"      {name}_valid++;\n"
                       f"      if ($isunknown({BENCH}.{field})) begin\n"
                       f"        {name}_unknown = {BENCH}.cycle;\n"
                       f"        if ({BENCH}.judge) {name}_judged = {BENCH}.cycle;\n"
                       f"      end\n"
                       f"    end")
        reports.append(f'    $display("- watch field {name} valid %0d unknown %0d judged %0d", '
                       f"{name}_valid, {name}_unknown, {name}_judged);")
    newline = "\n"
    Path(out).write_text(f"""`timescale 1ns/1ps

module {WATCH};

  int judged_from = -1;
  int core_released = -1;
  int axi_released = -1;
  int samples = 0;
{newline.join(declarations)}

  always @(negedge {BENCH}.clk) begin
    samples++;
    if ({BENCH}.judge && judged_from < 0) judged_from = {BENCH}.cycle;
    if ({BENCH}.rst_n === 1'b1 && core_released < 0) core_released = {BENCH}.cycle;
    if ({BENCH}.s_axi_aresetn === 1'b1 && axi_released < 0) axi_released = {BENCH}.cycle;
{newline.join(samples)}
  end

  final begin
    $display("- watch samples %0d last %0d judged %0d core %0d axi %0d", samples, {BENCH}.cycle, judged_from, core_released, axi_released);
{newline.join(reports)}
  end

endmodule
""")


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "sim.err", "judged.log", "files.f", "results.txt"):
        (out / stale).unlink(missing_ok=True)
    check_netlists(arguments)
    if arguments.kept_top:
        check_kept_top(arguments)
    write_cells(arguments.kit, arguments.model, out / "cells.v")
    write_watch(out / "watch.sv")
    files = [out / "cells.v"] + [Path(model) for model in arguments.model]
    files += [Path(arguments.slice_netlist), Path(arguments.top_netlist), Path(arguments.bench), out / "watch.sv"]
    (out / "files.f").write_text("".join(f"{os.path.abspath(file)}\n" for file in files))
    return 0


def read_watch(text):
    summary = re.search(r"^- watch samples (\d+) last (\d+) judged (-?\d+) core (-?\d+) axi (-?\d+)$", text, re.M)
    if not summary:
        raise ValueError("the watch gave no summary")
    figures = dict(zip(("samples", "last", "judged", "core", "axi"), map(int, summary.groups())))
    seen = {}
    for name, unknown, judged, now in re.findall(r"^- watch (\w+) unknown (-?\d+) judged (-?\d+) now (\S+)$", text, re.M):
        seen[name] = (int(unknown), int(judged), now)
    fields = {}
    for name, valid, unknown, judged in re.findall(r"^- watch field (\w+) valid (\d+) unknown (-?\d+) judged (-?\d+)$",
                                                   text, re.M):
        fields[name] = (int(valid), int(unknown), int(judged))
    missing = [name for name in OUTPUTS if name not in seen] + [name for name in FIELDS if name not in fields]
    if missing:
        raise ValueError(f"the watch gave no line for {', '.join(missing)}")
    return figures, seen, fields


def write_results(out, seen, fields):
    table = [f"{'output':<14} {'known from cycle':>16} {'unknown while judged':>21}"]
    for output, (unknown, judged, now) in seen.items():
        known = "never" if re.search(r"[xXzZ]", now) else str(unknown + 1)
        table.append(f"{output:<14} {known:>16} {'yes' if judged >= 0 else 'no':>21}")
    table += ["", f"{'field':<14} {'valid cycles':>16} {'unknown while judged':>21}"]
    for field, (valid, _, judged) in fields.items():
        table.append(f"{field:<14} {valid:>16} {'yes' if judged >= 0 else 'no':>21}")
    (out / "results.txt").write_text("\n".join(table) + "\n")


def judge(arguments):
    out = Path(arguments.out)
    name = arguments.name
    log = out / "sim.log"
    text = log.read_text(errors="replace") if log.exists() else ""

    problems = []
    if arguments.status == TIMED_OUT:
        problems.append(f"the simulation ran past its limit of {arguments.limit} s")
    elif arguments.status != 0:
        problems.append(f"the simulation ended with status {arguments.status}")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if len(verdicts) != 1:
        problems.append(f"the bench gave {len(verdicts)} verdicts, not one")
    try:
        figures, seen, fields = read_watch(text)
        write_results(out, seen, fields)
    except ValueError as error:
        problems.append(str(error))
        figures, seen, fields = {}, {}, {}

    unknown = [output for output, (_, judged, _) in seen.items() if judged >= 0]
    unknown += [field for field, (_, _, judged) in fields.items() if judged >= 0]
    mismatches = re.findall(r"^MISMATCH .*$", text, re.M)

    if figures:
        ending = [output for output, (_, _, now) in seen.items() if re.search(r"[xXzZ]", now)]
        if ending:
            known = f"{len(ending)} of {len(seen)} control outputs unknown at the end"
        else:
            known = f"{len(seen)} control outputs known from cycle {max(row[0] for row in seen.values()) + 1}"
        statuses = ", ".join(f"{field} {valid}" for field, (valid, _, _) in fields.items())
        figure = (f"{known}, core reset released at cycle {figures['core']} and AXI reset at {figures['axi']}, "
                  f"judged from cycle {figures['judged']} to {figures['last']}, valid cycles {statuses}, "
                  f"{arguments.seconds} s")
    else:
        figure = f"{arguments.seconds} s"

    # a netlist with a faulty gate passes this mode only where the bench
    # failed on the outputs that the gate's registers reach
    if arguments.expect_unknown:
        expected = arguments.expect_unknown.split(",")
        absent = [output for output in expected if output not in unknown]
        if problems or arguments.bench == "pass" or absent or not mismatches:
            for problem in problems:
                print(f"  {problem}")
            if arguments.bench == "pass":
                print("  the bench passed")
            if absent:
                print(f"  known while judged: {', '.join(absent)}")
            print(f"FAIL xcheck_netlist {name}: the faulty netlist was not caught for its fault; unknown while judged: "
                  f"{', '.join(unknown) or 'none'}")
            return 1
        for line in mismatches[:5]:
            print(f"  {line}")
        print(f"PASS xcheck_netlist {name}: the check failed as it must, {', '.join(unknown)} unknown while judged, "
              f"{len(mismatches)} mismatches reported, {arguments.seconds} s")
        return 0

    if arguments.bench != "pass":
        problems.append("the bench failed")
        problems += mismatches[:10]
    if unknown and not problems:
        problems.append(f"the watch saw {', '.join(unknown)} unknown while judged")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL xcheck_netlist {name}: {figure}")
        return 1
    print(f"PASS xcheck_netlist {name}: {figure}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--name", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--kit", required=True)
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--slice-netlist", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--bench", required=True)
    setup.add_argument("--kept-top")
    setup.add_argument("--base-slice-netlist")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--bench", choices=["pass", "fail"], required=True)
    verdict.add_argument("--seconds", type=int, default=0)
    verdict.add_argument("--limit", default="none")
    verdict.add_argument("--expect-unknown")

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL xcheck_netlist {arguments.name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
