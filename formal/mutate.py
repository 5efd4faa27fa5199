#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# edits of the RTL, once for every reader of the signal
MUTANTS = {
    # u_update.p1_valid stuck at 1 (register output, both readers)
    "p1_valid": ("pse_update.sv", [
        ("p2_valid <= p1_valid;", "p2_valid <= 1'b1;"),
        ("r_valid & p1_valid & (p1_index == r_index)", "r_valid & 1'b1 & (p1_index == r_index)"),
    ]),
    # u_rate.replace[61] stuck at 0 in 'bypass_data & replace' alone
    "rate_replace": ("pse_slice_rate.sv", [
        ("(bypass_data & replace)", "(bypass_data & (replace & ~(64'd1 << 61)))"),
    ]),
    # u_update.clear_index[3] inverted (register output, all three readers)
    "clear_index": ("pse_update.sv", [
        ("clear_index <= clear_index + 7'd1;", "clear_index <= (clear_index ^ 7'd8) + 7'd1;"),
        ("if (clear_index == 7'd127)", "if ((clear_index ^ 7'd8) == 7'd127)"),
        ("clearing ? clear_index : w_index", "clearing ? (clear_index ^ 7'd8) : w_index"),
    ]),
    # caught by the bench: 'count != 3'd0' inverted in u_decision.send
    "decision_send": ("pse_slice_decision.sv", [
        ("assign send = (count != 3'd0 || decision_valid)", "assign send = (!(count != 3'd0) || decision_valid)"),
    ]),
    # damaged copies for the bad-input runs
    "issue_early": ("pse_issue.sv", [
        ("assign request_allowed = table_ready && request_valid_head", "assign request_allowed = request_valid_head"),
    ]),
    "clear_short": ("pse_update.sv", [
        ("if (clear_index == 7'd127)", "if (clear_index == 7'd126)"),
    ]),
    "bridge_start": ("pse_bridge.sv", [
        ("assign start_now     = start && !axi_phase_q;", "assign start_now     = start;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--keep-names", action="store_true", help="for a proof on the copy alone")
    arguments = parser.parse_args()

    target, edits = MUTANTS[arguments.mutant]
    sources = {pathlib.Path(name).name: pathlib.Path(name).read_text() for name in arguments.files}
    if target not in sources:
        sys.exit(f"mutate: {target} is not among the RTL files")

    # the edits
    text = sources[target]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: '{old}' occurs {count} times in {target}, not once")
        line = text[:text.index(old)].count("\n") + 1
        text = text.replace(old, new)
        print(f"{target}:{line}: {old}  ->  {new}")
    sources[target] = text

    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    if arguments.keep_names:
        for name, source in sources.items():
            (output / name).write_text(source)
        return

    # renamed copy beside the original
    modules = set()
    for source in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", source, re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for name, source in sources.items():
        (output / name).write_text(pattern.sub(r"\1_mutant", source))


if __name__ == "__main__":
    main()
