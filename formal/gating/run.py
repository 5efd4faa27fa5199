#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("job", help="the SBY file that miter.py wrote")
    parser.add_argument("--timeout", type=int, required=True, help="the same limit as in the SBY file")
    parser.add_argument("--solvers", type=int, default=2, help="solver processes side by side")
    parser.add_argument("--expect", choices=["proof", "counterexample"], default="proof")
    arguments = parser.parse_args()

    job = pathlib.Path(arguments.job).resolve()
    folder = job.parent / "run"
    log = job.parent / "run.log"
    miter = (job.parent / "formal_gating_miter.sv").read_text().splitlines()

    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            subprocess.run(["sby", "-f", "-j", str(arguments.solvers), "-d", str(folder), str(job)],
                           stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout + 120)
        status_file = folder / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    except subprocess.TimeoutExpired:
        status = "TIMEOUT"
    seconds = round(time.monotonic() - start)
    text = log.read_text()

    # a failed check names its line of the miter and its step, two steps to a clock cycle
    failures = []
    for line, step in re.findall(r"summary:\s+failed assertion \S+ at \S*formal_gating_miter\.sv:(\d+)\.\S* step (\d+)",
                                 text):
        check = re.sub(r"^\s*assert \((.*)\);$", r"\1", miter[int(line) - 1])
        failures.append(f"{check} in step {step}")
    from_start = "counterexample trace [basecase]" in text or re.search(r"counterexample trace: \S+", text)

    if arguments.expect == "proof":
        if status == "PASS" and "successful proof by k-induction" in text:
            print(f"PASS {arguments.name}: proved equal by k-induction, {seconds} s")
            return 0
        if status == "PASS" and "(abc pdr) returned PASS" in text:
            print(f"PASS {arguments.name}: proved equal by PDR, {seconds} s")
            return 0
        detail = failures[0] if failures else "no finished proof"
        print(f"FAIL {arguments.name}: {status} ({detail}), {seconds} s, see {log}")
        return 1

    # a bad input passes only on a counterexample from the start
    if status == "FAIL" and from_start and failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"PASS {arguments.name}: counterexample, {failures[0]}{more}, {seconds} s")
        return 0
    print(f"FAIL {arguments.name}: expected a counterexample, got {status}, {seconds} s, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
