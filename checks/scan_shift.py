#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVORS = ["L", "SL"]
PATTERN_BITS = 96
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
INVERTING = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)

        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        text = re.sub(r"\bendmodule\b", ";", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                if self.module is not None:
                    raise ValueError(f"{path} holds more than one module")
                self.module = statement.split()[1].split("(")[0]
            elif keyword in ("input", "output", "inout"):
                self.declare(statement, keyword)
            elif keyword == "wire":
                self.declare(statement, None)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for driven, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[source].append(driven)
            else:
                self.instance(statement)
        if self.module is None:
            raise ValueError(f"{path} holds no module")

    def declare(self, statement, direction):
        match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
        for name in match.group(3).split(","):
            name = name.strip()
            self.widths[name] = width
            if direction:
                self.ports[name] = direction

    # bit nets of an expression, most significant first
    def bits(self, expression):
        nets = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if "'" in token:
                nets.append(None)
                continue
            token = re.sub(r"\s+", "", token.lstrip("\\"))
            width = self.widths.get(token, 1)
            if width > 1:
                nets.extend(f"{token}[{bit}]" for bit in range(width - 1, -1, -1))
            else:
                nets.append(token)
        return nets

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = self.bits(expression)
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                if net is not None:
                    self.loads[net].append((index, pin, len(nets) - 1 - position))

    def pin_net(self, index, pin, bit=0):
        nets = self.instances[index][2].get(pin)
        if not nets:
            return None
        return nets[len(nets) - 1 - bit]

    # next place of a chain after a net: through buffers, inverters and
    # assignments to a scan input, a block's scan input or a scan output port
    def next_stops(self, net, block):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out\[\d+\]$", net) and self.ports.get("scan_out") == "output":
                stops.append(("port", net, inverted))
            for driven in self.aliases.get(net, []):
                pending.append((driven, inverted))
            for index, pin, bit in self.loads.get(net, []):
                cell = self.instances[index][0]
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", index, inverted))
                elif cell == block and pin == "scan_in":
                    stops.append(("block", (index, bit), inverted))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    output = self.pin_net(index, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTING.match(cell))))
        return stops

    # length, inversion, blocks passed and own flops of a chain, traced from
    # its input port
    def trace(self, chain, block=None, block_chains=None):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        passed = []
        flops = []
        seen = set()
        while True:
            stops = self.next_stops(net, block)
            if len(stops) != 1:
                raise ValueError(f"chain {chain} has {len(stops)} next places after {length} flops, at net {net}")
            kind, where, inversion = stops[0]
            inverted ^= inversion
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} leaves at {where}")
                return length, inverted, passed, flops
            if kind == "block":
                index, bit = where
                block_length, block_inverted = block_chains[bit]
                length += block_length
                inverted ^= block_inverted
                passed.append((self.instances[index][1], bit))
                net = self.pin_net(index, "scan_out", bit)
                continue
            if where in seen:
                raise ValueError(f"chain {chain} meets {self.instances[where][1]} twice")
            seen.add(where)
            flops.append(where)
            length += 1
            # every scan flop has QN alone, so each one inverts
            inverted ^= 1
            net = self.pin_net(where, "QN")
            if net is None:
                raise ValueError(f"chain {chain} ends at {self.instances[where][1]}")


def read_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+(\d+)\s*$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.strip():
            raise ValueError(f"{path}: unparsed line '{line}'")
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    return lengths


# the primitives and cell modules of the kit's models, each by its name
def kit_cells(kit):
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        text = (Path(kit) / name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def write_cells(kit, out):
    primitives, modules = kit_cells(kit)
    with open(out, "w") as cells:
        cells.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            cells.write(body + "\n")
        for flavor in FLAVORS:
            for body in modules.values():
                cells.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body) + "\n")


def write_bench(netlist, chains, out):
    count = len(chains)
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        width = netlist.widths[port]
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    lengths = ", ".join(str(chains[c][0]) for c in range(count))
    inversions = ", ".join(str(chains[c][1]) for c in range(count))
    cycles = max(length for length, _ in chains.values()) + PATTERN_BITS
    connection_text = ",\n    ".join(connections)

    Path(out).write_text(f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int BITS = {PATTERN_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors [CHAINS];
  int unknown [CHAINS];

  {netlist.module} dut (
    {connection_text}
  );

  always #5 clk = ~clk;

  // a bit of its own for every chain and place
  function automatic bit pattern(int chain, int place);
    logic [31:0] x;
    x = (chain + 1) * 32'h9e3779b9 ^ (place + 7) * 32'h85ebca6b;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x[3] ^ x[17] ^ x[29];
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      unknown[c] = 0;
    end

    // bit b goes in ahead of rising edge b + 1 and comes out after edge b + LENGTH
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && cycle < LENGTH[c] + BITS) begin
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] !== (pattern(c, cycle - LENGTH[c]) ^ INVERTED[c]))
            errors[c]++;
        end
        scan_in[c] = pattern(c, cycle);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SHIFT chain %0d length %0d inverted %0d mismatches %0d unknown %0d", c, LENGTH[c], INVERTED[c], errors[c], unknown[c]);
      if (errors[c] + unknown[c] > 0)
        $error("chain %0d: %0d of %0d bits wrong, %0d unknown", c, errors[c], BITS, unknown[c]);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
""")


# registers of a netlist that the patterns of a sign-off configuration's
# [frozen] except list name, each pattern matching at least one
def new_flops(netlist, config):
    with open(config, "rb") as data:
        patterns = tomllib.load(data).get("frozen", {}).get("except", [])
    if not patterns:
        raise ValueError(f"{config} names no new register in [frozen] except")
    registers = {name: index for index, (cell, name, _) in enumerate(netlist.instances) if SEQUENTIAL.match(cell)}
    found = {}
    for pattern in patterns:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise ValueError(f"the pattern {pattern} of {config} matches no register of {netlist.module}")
        for name in matched:
            found[name] = registers[name]
    return found


# words of a line in Tcl list form, braces grouping
def list_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            for end in range(position, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            if depth != 0 or (end + 1 < len(line) and not line[end + 1].isspace()):
                raise ValueError(f"unbalanced braces in '{line}'")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                if line[end] in "{}":
                    raise ValueError(f"unbalanced braces in '{line}'")
                end += 1
            words.append(line[position:end])
            position = end
    return words


# registers of a metal-only stage, one a line: instance, chain, clock leaf
# and the register that it holds; where the stage found no chain (none), the
# trace alone places the flop. The used spare flops are spares, and the
# registers that the stage connected were on chains in the spare base.
def stage_list(netlist, path, spares):
    flops = {name: index for index, (cell, name, _) in enumerate(netlist.instances) if cell.startswith("SDFH")}
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        try:
            words = list_words(line)
        except ValueError as error:
            raise ValueError(f"{path}: {error}")
        if len(words) != 4:
            raise ValueError(f"{path}: unparsed line '{line}'")
        name, chain, leaf, register = words
        if name in found:
            raise ValueError(f"{path} lists {name} twice")
        if name not in flops:
            raise ValueError(f"{path} names {name}, no scan flop of {netlist.module}")
        if name.startswith("spare_") != spares:
            kind = "a spare" if not spares else "no spare"
            raise ValueError(f"{path} names {name}, which is {kind}")
        index = flops[name]
        clock = netlist.pin_net(index, "CLK")
        if clock != leaf:
            raise ValueError(f"{path}: {name} is clocked by {clock}, the list gives {leaf}")
        if not chain.isdigit() and chain != "none":
            raise ValueError(f"{path}: chain {chain} of {name} is neither a number nor none")
        found[name] = (index, int(chain) if chain.isdigit() else None, register)
    return found


# the stage's own counts of used spare flops and connected registers
def stage_counts(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    counts = {}
    for key in ("spare_flops_used", "registers_connected"):
        if key not in figures or not figures[key].isdigit():
            raise ValueError(f"{path} gives no count {key}")
        counts[key] = int(figures[key])
    return counts


# both lists of a metal-only stage, each as long as the stage's own count
def metal_lists(netlist, arguments):
    counts = stage_counts(arguments.stage_figures)
    spares = stage_list(netlist, arguments.new_flop_list, True)
    connected = stage_list(netlist, arguments.connected_list, False) if arguments.connected_list else {}
    if len(spares) != counts["spare_flops_used"]:
        raise ValueError(f"{arguments.new_flop_list} lists {len(spares)} used spare flops, "
                         f"the stage used {counts['spare_flops_used']}")
    if len(connected) != counts["registers_connected"]:
        raise ValueError(f"{arguments.connected_list or 'no list'} gives {len(connected)} connected registers, "
                         f"the stage connected {counts['registers_connected']}")
    if not spares and not connected:
        raise ValueError(f"{arguments.new_flop_list} and {arguments.connected_list} list no new register")
    return {**spares, **connected}


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "expected.txt", "new_flops.txt"):
        (out / stale).unlink(missing_ok=True)

    netlist = Netlist(arguments.netlist)
    records = read_lengths(arguments.chains)
    block = None
    block_chains = None
    block_flops = {}
    files = [os.path.abspath(model) for model in arguments.model]
    if arguments.block_netlist:
        block_netlist = Netlist(arguments.block_netlist)
        block = block_netlist.module
        block_records = read_lengths(arguments.block_chains)
        block_chains = {}
        for chain, length in sorted(block_records.items()):
            try:
                traced, inverted, _, flops = block_netlist.trace(chain)
            except ValueError as error:
                raise ValueError(f"{block} {error}")
            if traced != length:
                raise ValueError(f"{block} chain {chain} holds {traced} flops, its record {length}")
            block_chains[chain] = (traced, inverted)
            block_flops[chain] = flops
        files.append(os.path.abspath(arguments.block_netlist))

    # the top's record counts the block chains that the top was built around,
    # which an ECO block may have lengthened
    recorded_block = dict((chain, length) for chain, (length, _) in (block_chains or {}).items())
    if arguments.record_block_chains:
        recorded_block = read_lengths(arguments.record_block_chains)
        if sorted(recorded_block) != sorted(block_chains or {}):
            raise ValueError(f"{arguments.record_block_chains} lists other chains than {arguments.block_chains}")

    failures = []
    chains = {}
    members = {}
    for chain, length in sorted(records.items()):
        try:
            traced, inverted, passed, flops = netlist.trace(chain, block, block_chains)
        except ValueError as error:
            failures.append(str(error))
            continue
        expected = length
        for _, bit in passed:
            expected += block_chains[bit][0] - recorded_block[bit]
        if traced != expected:
            failures.append(f"chain {chain} holds {traced} flops, its record {expected}")
        if block:
            planned = arguments.planned_block(chain)
            if passed != planned:
                failures.append(f"chain {chain} passes {passed}, planned {planned}")
        chains[chain] = (traced, inverted)
        members[chain] = (flops, passed)
    ports = netlist.widths.get("scan_in", 0)
    if ports != len(records):
        failures.append(f"{ports} scan inputs against {len(records)} chains in the record")

    # each new register on a chain, in every block instance at the top, and
    # a listed spare flop on the chain that the list gives
    carried = {}
    if arguments.new_flops or arguments.new_flop_list:
        holder = block_netlist if block else netlist
        if arguments.new_flop_list:
            listed = metal_lists(holder, arguments)
        else:
            listed = {name: (index, None, name) for name, index in new_flops(holder, arguments.new_flops).items()}
        for name, (index, listed_chain, register) in sorted(listed.items()):
            if block:
                bits = [bit for bit, flops in block_flops.items() if index in flops]
                places = [chain for chain, (_, passed) in members.items() if any(bit in bits for _, bit in passed)]
                wanted = len(arguments.block_instance)
            else:
                bits = [chain for chain, (flops, _) in members.items() if index in flops]
                places = bits
                wanted = 1
            if len(places) != wanted:
                failures.append(f"new register {name} is on {len(places)} chains of the record, not {wanted}")
            elif listed_chain is not None and bits != [listed_chain]:
                where = f"{block} chain" if block else "chain"
                failures.append(f"new register {name} ({register}) is on {where} {bits[0]}, its list gives {listed_chain}")
            carried[name] = places

    if failures:
        for failure in failures:
            print(f"FAIL scan_shift {arguments.name}: {failure}")
        return 1

    write_cells(arguments.kit, out / "cells.v")
    write_bench(netlist, chains, out / "bench.sv")
    files = [os.path.abspath(out / "cells.v")] + files
    files += [os.path.abspath(arguments.netlist), os.path.abspath(out / "bench.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    with open(out / "expected.txt", "w") as expected:
        for chain, (length, inverted) in sorted(chains.items()):
            expected.write(f"{chain} {length} {inverted}\n")
    if arguments.new_flops or arguments.new_flop_list:
        with open(out / "new_flops.txt", "w") as listing:
            for name, places in carried.items():
                listing.write(f"{name} {' '.join(map(str, places))}\n")
    return 0


def judge(arguments):
    out = Path(arguments.out)
    name = arguments.name
    expected = {}
    for line in (out / "expected.txt").read_text().splitlines():
        chain, length, inverted = map(int, line.split())
        expected[chain] = (length, inverted)
    log = out / "sim.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    results = {}
    for match in re.finditer(r"^SHIFT chain (\d+) length (\d+) inverted (\d) mismatches (\d+) unknown (\d+)$", text, re.M):
        chain, length, inverted, errors, unknown = map(int, match.groups())
        results[chain] = (length, inverted, errors, unknown)

    failures = []
    if arguments.status != 0:
        failures.append(f"the simulation ended with status {arguments.status}")
    if not re.search(r"^SHIFT done$", text, re.M):
        failures.append("the simulation did not reach its end")
    for chain, (length, inverted) in sorted(expected.items()):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        seen_length, seen_inverted, errors, unknown = results[chain]
        if (seen_length, seen_inverted) != (length, inverted):
            failures.append(f"chain {chain} was run as {seen_length} flops, expected {length}")
        if errors or unknown:
            failures.append(f"chain {chain}: {errors} of {PATTERN_BITS} bits wrong and {unknown} unknown at scan_out[{chain}]")

    lengths = [length for length, _ in expected.values()]
    inverted = sum(inversion for _, inversion in expected.values())
    figure = (f"{len(expected)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{inverted} of them inverting, {PATTERN_BITS} bits each")

    # new registers shift through only on chains that shift clean
    if arguments.new_flops or arguments.new_flop_list:
        carried = {}
        for line in (out / "new_flops.txt").read_text().splitlines():
            register, *places = line.split()
            carried[register] = [int(place) for place in places]
        if not carried:
            failures.append("no new register was found on a chain")
        for register, places in carried.items():
            broken = [chain for chain in places if chain not in results or sum(results[chain][2:]) > 0]
            if not places or broken:
                failures.append(f"new register {register} does not shift through chains {broken or places}")
        used = sorted({chain for places in carried.values() for chain in places})
        figure += f"; {len(carried)} new registers on chains {', '.join(map(str, used))}"
        if arguments.new_flop_list:
            spares = [(flop, places) for flop, places in sorted(carried.items()) if flop.startswith("spare_")]
            if spares:
                figure += " (spare " + ", ".join(f"{flop} on {' '.join(map(str, places))}" for flop, places in spares) + ")"
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        print(f"FAIL scan_shift {name}: {len(failures)} faults; {figure}")
        return 1
    print(f"PASS scan_shift {name}: {figure}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--name", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--block-netlist")
    setup.add_argument("--block-chains")
    setup.add_argument("--block-instance", action="append", default=[])
    setup.add_argument("--record-block-chains")
    setup.add_argument("--new-flops")
    setup.add_argument("--new-flop-list")
    setup.add_argument("--connected-list")
    setup.add_argument("--stage-figures")
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--kit", required=True)
    setup.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--new-flops")
    verdict.add_argument("--new-flop-list")
    verdict.add_argument("--connected-list")
    verdict.add_argument("--stage-figures")

    arguments = parser.parse_args()
    if arguments.new_flops and arguments.new_flop_list:
        print(f"FAIL scan_shift {arguments.name}: new registers from --new-flops or --new-flop-list, not both")
        return 1
    if arguments.new_flop_list and not arguments.stage_figures:
        print(f"FAIL scan_shift {arguments.name}: --new-flop-list needs the stage's figures (--stage-figures)")
        return 1
    if arguments.command == "prepare":
        try:
            # top chain 8s+k runs through chain k of slice s; the chains above
            # those of the blocks hold top flops alone
            block_chains = len(read_lengths(arguments.block_chains)) if arguments.block_chains else 0
            instances = arguments.block_instance
            def planned_block(chain):
                if chain < block_chains * len(instances):
                    return [(instances[chain // block_chains], chain % block_chains)]
                return []
            arguments.planned_block = planned_block
            return prepare(arguments)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL scan_shift {arguments.name}: {error}")
            return 1
    try:
        return judge(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL scan_shift {arguments.name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
