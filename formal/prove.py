#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--engine", default="smtbmc z3")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--verilog", action="append", default=[], help="read with read_verilog -formal")
    parser.add_argument("--sv", action="append", default=[], help="read with read_slang")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--slang-option", action="append", default=[], help="passed to read_slang, for example -Wno-index-oob")
    parser.add_argument("--script", action="append", default=[], help="yosys script run before prep")
    parser.add_argument("--zero-start", action="store_true", help="every register and memory word starts at zero")
    parser.add_argument("--multiclock", action="store_true")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--expect", choices=["proof", "counterexample"], default="proof")
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output).resolve()
    output.mkdir(parents=True, exist_ok=True)
    absolute = lambda name: str(pathlib.Path(name).resolve())

    options = [f"mode {arguments.mode}", f"depth {arguments.depth}", f"timeout {arguments.timeout}"]
    if arguments.engine.startswith("abc"):
        # witnesses of bit-level engines are replayed on z3, never on yices
        options.append("aigsmt z3")
    if arguments.multiclock:
        options.append("multiclock on")

    slang = ["read_slang", "--top", arguments.top]
    slang += [f"-D{define}" for define in arguments.define]
    slang += [f"-G{parameter}" for parameter in arguments.parameter]
    slang += [f"-I{absolute(folder)}" for folder in arguments.include]
    slang += arguments.slang_option
    slang += [absolute(name) for name in arguments.sv]

    script = [f"read_verilog -formal {absolute(name)}" for name in arguments.verilog]
    script.append(" ".join(slang))
    script += [f"script {absolute(name)}" for name in arguments.script]
    script.append(f"prep -top {arguments.top}")
    if arguments.zero_start:
        script += ["memory_map", "setundef -zero -init"]

    job = output / f"{arguments.name}.sby"
    job.write_text("[options]\n" + "\n".join(options) + "\n\n[engines]\n" + arguments.engine
                   + "\n\n[script]\n" + "\n".join(script) + "\n")

    folder = output / arguments.name
    log = output / f"{arguments.name}.log"
    with open(log, "w") as stream:
        subprocess.run(["sby", "-f", "-d", str(folder), str(job)], stdout=stream, stderr=subprocess.STDOUT,
                       timeout=arguments.timeout + 300)

    status_file = folder / "status"
    words = status_file.read_text().split() if status_file.exists() else ["ERROR"]
    status = words[0]
    seconds = words[2] if len(words) > 2 else "?"
    text = log.read_text()
    failed = re.findall(r"failed assertion .*? at (\S+?)(?: step (\d+))?$", text, re.MULTILINE)
    traces = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", text)
    if "pdr" in arguments.engine:
        method = f"PDR ({arguments.engine})"
    else:
        method = f"k-induction ({arguments.engine}, depth {arguments.depth})"

    # an error, a time-out or an undecided proof is never a pass
    if arguments.expect == "proof":
        if status == "PASS" and arguments.mode == "prove":
            print(f"PASS {arguments.name}: proved by {method}, {seconds} s")
            return 0
        detail = f"{failed[0][0]} step {failed[0][1]}" if failed else "no finished proof"
        print(f"FAIL {arguments.name}: {status} ({detail}), see {log}")
        return 1

    # a counterexample is a failed assertion with a trace from the start
    if status == "FAIL" and traces and not any("induct" in trace for trace in traces):
        where = f"{failed[0][0].split('/')[-1]} step {failed[0][1]}" if failed else "a failed assertion"
        print(f"PASS {arguments.name}: counterexample, {where}, {seconds} s")
        return 0
    print(f"FAIL {arguments.name}: expected a counterexample, got {status}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
