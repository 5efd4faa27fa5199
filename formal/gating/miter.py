#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCK_PORTS = {"clk", "axi_clk", "axi_phase_q"}
# the decision queue's last entry names entry[DEPTH] in a branch that is constant false for it
SLANG = "read_slang --no-implicit-memories -Wno-index-oob"
# reset inputs and their asserted level
RESET_PORTS = {"rst_n": 0, "rst_n_raw": 0, "axi_rst_n": 0, "s_axi_aresetn": 0, "hold": 1}
GATE_CELL = "ICGx1_ASAP7_75t_L"


def fail(message):
    sys.exit(f"miter: {message}")


def elaborate(top, parameters, files, formal_files, folder, name):
    netlist = folder / f"{name}.json"
    log = folder / f"{name}.log"
    slang = [SLANG, "--top", top] + [f"-G{item}" for item in parameters] + files
    script = [f"read_verilog -formal {path}" for path in formal_files]
    script += [" ".join(slang), "proc", "opt_clean", f"write_json {netlist}"]
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{top} does not elaborate from {name}, see {log}")
    return json.load(open(netlist))["modules"]


def ports_of(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def named_nets(module):
    return {name: net["bits"] for name, net in module["netnames"].items() if not net.get("hide_name", 0)}


def registers_of(module, unit):
    if module.get("memories"):
        fail(f"{unit} holds memories, which are read as registers here")
    stored = set()
    for cell in module["cells"].values():
        kind = cell["type"]
        if "latch" in kind or kind in ("$ff", "$sr"):
            fail(f"storage of type {kind} in {unit} is not compared")
        if "dff" in kind:
            stored.update(cell["connections"]["Q"])

    # every named net made of register bits alone, compared whole because an
    # index into an unpacked array selects a word and not a bit
    registers = set()
    covered = set()
    for name, bits in named_nets(module).items():
        if all(bit in stored for bit in bits):
            registers.add(name)
            covered.update(bits)
    if stored - covered:
        fail(f"{len(stored - covered)} register bits of {unit} have no name of their own")
    return registers


def compared_registers(ungated, gated, unit):
    ungated_registers = registers_of(ungated, unit)
    gated_registers = registers_of(gated, unit)
    missing = sorted(ungated_registers - gated_registers)
    if missing:
        fail(f"registers of the ungated {unit} that are not registers of the gated {unit}: {', '.join(missing)}")
    return sorted(ungated_registers), sorted(gated_registers - ungated_registers)


def macro_pins(modules, unit, macro_types, copy):
    module = modules[unit]
    nets = named_nets(module)
    pins = {}
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] not in macro_types:
            continue
        directions = {port: value["direction"] for port, value in modules[cell["type"]]["ports"].items()}
        for pin, bits in sorted(cell["connections"].items()):
            # the shortest name of the pin's net, usually a port of the wrapper
            names = sorted((name for name, net in nets.items() if net == bits), key=lambda name: (len(name), name))
            if not names:
                fail(f"pin {pin} of {cell_name} in the {copy} {unit} has no name of its own")
            pins[f"{cell_name}.{pin}"] = (names[0], directions[pin])
    return pins


def renamed_copies(files, folder, suffix):
    sources = {pathlib.Path(name).name: pathlib.Path(name).read_text() for name in files}
    modules = set()
    for source in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", source, re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name, source in sorted(sources.items()):
        (folder / name).write_text(pattern.sub(r"\1" + suffix, source))
        copies.append(str(folder / name))
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--output", required=True)
    parser.add_argument("--ungated", nargs="+", required=True, help="the ECO RTL")
    parser.add_argument("--gated", nargs="+", required=True, help="the gated RTL")
    parser.add_argument("--macro", action="append", default=[], help="macro model with a free read word")
    parser.add_argument("--icg", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--clock-source", required=True)
    parser.add_argument("--parameters", action="append", default=[],
                        help="one pair of copies for each set, for example WIDTH=47")
    parser.add_argument("--engine", default="smtbmc z3")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reset-cycles", type=int, default=0,
                        help="cycles with every reset asserted before the comparison starts")
    parser.add_argument("--outputs-only", action="store_true",
                        help="a bounded search that compares outputs and macro pins alone")
    arguments = parser.parse_args()

    unit = arguments.unit
    output = pathlib.Path(arguments.output).resolve()
    output.mkdir(parents=True, exist_ok=True)
    absolute = lambda name: str(pathlib.Path(name).resolve())
    macros = [absolute(name) for name in arguments.macro]
    macro_types = set()
    for name in macros:
        macro_types.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(name).read_text(), re.MULTILINE))
    formal_files = [absolute(arguments.icg)] + macros
    gated_files = [absolute(name) for name in arguments.gated]
    ungated_originals = [absolute(name) for name in arguments.ungated]
    ungated_files = renamed_copies(ungated_originals, output / "ungated", "_ungated")
    parameter_sets = [[item for item in text.split(",") if item] for text in (arguments.parameters or [""])]

    pairs = []
    for number, parameters in enumerate(parameter_sets):
        ungated_modules = elaborate(unit, parameters, ungated_originals, formal_files, output, f"ungated_{number}")
        gated_modules = elaborate(unit, parameters, gated_files, formal_files, output, f"gated_{number}")
        ungated = ungated_modules[unit]
        gated = gated_modules[unit]
        gates = sorted(name for name, cell in gated["cells"].items() if cell["type"] == GATE_CELL)
        if not gates:
            fail(f"the gated {unit} holds no clock gate")

        # the gated unit may add scan_en and outputs, nothing else
        ungated_ports = ports_of(ungated)
        gated_ports = ports_of(gated)
        for port, shape in ungated_ports.items():
            if gated_ports.get(port) != shape:
                fail(f"port {port} of {unit} differs between the copies")
        added = sorted(set(gated_ports) - set(ungated_ports))
        for port in added:
            if gated_ports[port][0] != "output" and (port != "scan_en" or gated_ports[port] != ("input", 1)):
                fail(f"the gated {unit} adds the input {port}")

        registers, added_registers = compared_registers(ungated, gated, unit)
        pins = macro_pins(ungated_modules, unit, macro_types, "ungated")
        if pins != macro_pins(gated_modules, unit, macro_types, "gated"):
            fail(f"the macros of {unit} are connected differently in the two copies")
        pairs.append((number, parameters, ungated_ports, gated_ports, registers, pins))
        print(f"{unit} {' '.join(parameters) or '(defaults)'}: {len(gates)} clock gates, "
              f"{len(registers)} registers and {len(pins)} macro pins compared, "
              f"added ports {', '.join(added) or 'none'}, added registers {', '.join(added_registers) or 'none'}")

    checks = write_miter(output / "formal_gating_miter.sv", unit, pairs, arguments.reset_cycles, arguments.outputs_only)
    write_job(output, arguments, formal_files, absolute(arguments.clock_source), ungated_files, gated_files, checks)


def instance(module, name, parameters, ports, tag, tie_scan):
    settings = ", ".join(f".{key}({value})" for key, value in (item.split("=", 1) for item in parameters))
    lines = [f"  {module} #({settings}) {name} (" if settings else f"  {module} {name} ("]
    connections = []
    for port, (direction, _) in sorted(ports.items()):
        if port == "scan_en" and tie_scan:
            connections.append(f"    .{port} (1'b0)")
        elif direction == "output":
            connections.append(f"    .{port} ({name}_{port})")
        elif port in CLOCK_PORTS:
            connections.append(f"    .{port} ({port})")
        else:
            connections.append(f"    .{port} ({port}{tag})")
    return lines + [",\n".join(connections), "  );", ""]


def write_miter(path, unit, pairs, reset_cycles, outputs_only):
    single = len(pairs) == 1

    # each pair has inputs of its own, so that no logic is shared between pairs
    inputs = {}
    for number, _, ports, _, _, _ in pairs:
        tag = "" if single else f"_{number}"
        for port, (direction, width) in ports.items():
            if direction == "input" and port not in CLOCK_PORTS:
                inputs[f"{port}{tag}"] = width
    divider = any(port in ports for _, _, ports, _, _, _ in pairs for port in ("axi_clk", "axi_phase_q"))

    lines = ["module formal_gating_miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {port}" for port, width in sorted(inputs.items())))
    lines += [");", "", "  logic clk;", "  logic axi_phase;", "  logic axi_phase_q;", "  logic axi_clk;",
              "  logic first = 1'b1;", "  logic [7:0] cycle = 8'd0;", "  logic after_reset;", ""]

    lines += ["  // core clock, low in the first step", "  formal_clock_source u_source (", "    .clk       (clk),",
              "    .axi_phase (axi_phase)", "  );", ""]
    if divider:
        lines += ["  // axi_clk as the top makes it", "  pse_clock_div_ungated u_clock_div (", "    .clk         (clk),",
                  "    .axi_phase   (axi_phase),", "    .scan_en     (1'b0),", "    .axi_phase_q (axi_phase_q),",
                  "    .axi_clk     (axi_clk)", "  );", ""]

    for number, parameters, ungated_ports, gated_ports, _, _ in pairs:
        tag = "" if single else f"_{number}"
        for port, (direction, width) in sorted(gated_ports.items()):
            if direction == "output":
                if port in ungated_ports:
                    lines.append(f"  logic [{width - 1}:0] ungated{tag}_{port};")
                lines.append(f"  logic [{width - 1}:0] gated{tag}_{port};")
        lines.append("")
        lines += instance(f"{unit}_ungated", f"ungated{tag}", parameters, ungated_ports, tag, False)
        lines += ["  // functional mode"]
        lines += instance(unit, f"gated{tag}", parameters, gated_ports, tag, True)

    lines += ["  always_ff @(posedge clk) begin", "    first <= 1'b0;", f"    if (cycle < 8'd{reset_cycles}) begin",
              "      cycle <= cycle + 8'd1;", "    end", "  end", "",
              f"  assign after_reset = cycle >= 8'd{reset_cycles};", ""]

    # every reset input is asserted in the first cycles and free after them
    if reset_cycles:
        lines += ["  // reset", "  always_comb begin", "    if (!after_reset) begin"]
        for number, _, ports, _, _, _ in pairs:
            tag = "" if single else f"_{number}"
            for port in sorted(set(ports) & set(RESET_PORTS)):
                lines.append(f"      assume ({'' if RESET_PORTS[port] else '!'}{port}{tag});")
        lines += ["    end", "  end", ""]

    for number, _, ungated_ports, _, registers, pins in pairs:
        tag = "" if single else f"_{number}"
        compare = lambda name: f"(ungated{tag}.{name} == gated{tag}.{name});"

        lines += ["  // one start state for both copies", "  always_comb begin", "    if (first) begin"]
        lines += [f"      assume {compare(name)}" for name in registers]
        lines += ["    end", "  end", ""]

        # a register that drives an output port is compared there
        lines += ["  // outputs and registers", "  always_comb begin",
                  "    if (after_reset) begin"]
        lines += [f"      assert (ungated{tag}_{port} == gated{tag}_{port});"
                  for port, (direction, _) in sorted(ungated_ports.items()) if direction == "output"]
        if not outputs_only:
            lines += [f"      assert {compare(name)}" for name in registers
                      if ungated_ports.get(name, ("input",))[0] != "output"]
        lines += ["    end", "  end", ""]

        # equal macro pins from the start keep equal contents, so both copies
        # read the same word, which the free model leaves open
        if pins:
            lines += ["  // macro pins", "  always_comb begin"]
            for name, direction in sorted(set(pins.values())):
                lines.append(f"    {'assume' if direction == 'output' else 'assert'} {compare(name)}")
            lines += ["  end", ""]

    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))
    return sum(1 for line in lines if line.lstrip().startswith(("assert (", "assume (")))


def write_job(output, arguments, formal_files, clock_source, ungated_files, gated_files, checks):
    mode = "bmc" if arguments.outputs_only else "prove"
    options = [f"mode {mode}", f"depth {arguments.depth}", "multiclock on", f"timeout {arguments.timeout}"]
    if arguments.engine.startswith("abc"):
        # witnesses of bit-level engines are replayed on z3, never on yices
        options.append("aigsmt z3")
    miter = str(output / "formal_gating_miter.sv")
    slang = [f"{SLANG} --top formal_gating_miter"] + ungated_files + gated_files + [miter]

    script = [f"read_verilog -formal {path}" for path in formal_files + [clock_source]]
    script += [" ".join(slang), "hierarchy -top formal_gating_miter",
               # the units' own checks need a legal environment, and every input is free here
               "chformal -remove formal_gating_miter/* formal_gating_miter/a:src=*formal_gating_miter.sv:* %d",
               # a proof that lost a check would pass on nothing
               f"select -assert-count {checks} formal_gating_miter/t:$check formal_gating_miter/t:$assert "
               "formal_gating_miter/t:$assume %u %u",
               "prep -top formal_gating_miter",
               "select -assert-none formal_gating_miter/t:$mem_v2"]
    (output / "proof.sby").write_text("[options]\n" + "\n".join(options) + "\n\n[engines]\n" + arguments.engine
                                      + "\n\n[script]\n" + "\n".join(script) + "\n")


if __name__ == "__main__":
    main()
