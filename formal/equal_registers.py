#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the slice after proc, as JSON")
    parser.add_argument("output")
    parser.add_argument("--top", default="pse_slice")
    parser.add_argument("--except", dest="excluded", action="append", default=[])
    parser.add_argument("--masked", action="store_true",
                        help="compare a register that is left out in part under a mask, as a packed array may have more "
                             "than one dimension")
    arguments = parser.parse_args()

    module = json.load(open(arguments.netlist))["modules"][arguments.top]

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))

    # a register is named by its shortest alias, and left out by any of them
    registers = {}
    found = set()
    for cell in module["cells"].values():
        if "latch" in cell["type"] or cell["type"] == "$ff":
            raise SystemExit(f"equal_registers: storage of type {cell['type']} is not compared")
        if "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int) or bit not in names:
                raise SystemExit(f"equal_registers: a register bit without a name in {arguments.top}")
            aliases = {alias for alias, _, _ in names[bit]}
            if aliases & set(arguments.excluded):
                found |= aliases & set(arguments.excluded)
                continue
            name, index, width = min(names[bit], key=lambda item: (len(item[0]), item[0]))
            registers.setdefault(name, (width, set()))[1].add(index)

    # one assertion for each register and memory word of the two copies
    lines = []
    for name in sorted(registers):
        width, bits = registers[name]
        if len(bits) == width:
            lines.append(f"assert (gold.{name} == gate.{name});")
        elif arguments.masked:
            mask = sum(1 << index for index in bits)
            lines.append(f"assert (((gold.{name} ^ gate.{name}) & {width}'h{mask:x}) == '0);")
        else:
            lines.extend(f"assert (gold.{name}[{index}] == gate.{name}[{index}]);" for index in sorted(bits))

    for name, memory in sorted(module.get("memories", {}).items()):
        if name in arguments.excluded:
            continue
        size = int(memory["size"])
        start = int(memory.get("start_offset", 0))
        lines.extend(f"assert (gold.{name}[{word}] == gate.{name}[{word}]);" for word in range(start, start + size))

    missing = [name for name in arguments.excluded if name not in found and name not in module.get("memories", {})]
    if missing:
        raise SystemExit(f"equal_registers: no register named {', '.join(missing)}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(lines)} assertions, {len(arguments.excluded)} registers left out")


if __name__ == "__main__":
    main()
