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
    # the same on the gated RTL, where p1_valid also opens the gates of both write register stages
    "p1_valid_gated": ("pse_update.sv", [
        ("p2_valid <= p1_valid;", "p2_valid <= 1'b1;"),
        ("r_valid & p1_valid & (p1_index == r_index)", "r_valid & 1'b1 & (p1_index == r_index)"),
        ("(w_valid || p1_valid || !table_ready || !reset_n)", "(w_valid || 1'b1 || !table_ready || !reset_n)"),
        ("(p1_valid || p2_valid || p2_rate_enable || !table_ready || !reset_n)",
         "(1'b1 || p2_valid || p2_rate_enable || !table_ready || !reset_n)"),
    ]),
    # gated RTL: 'w_request | w_ack' stuck at 1 in u_update.w_valid
    "w_valid": ("pse_update.sv", [
        ("assign w_valid = w_request | w_ack | w_read | w_write;", "assign w_valid = 1'b1 | w_read | w_write;"),
    ]),
    # gated RTL: config_mask[48] inverted in u_update.flag_clear
    "flag_clear": ("pse_update.sv", [
        ("w_write & (w_column == STATUS_COLUMN) & config_mask[48]", "w_write & (w_column == STATUS_COLUMN) & !config_mask[48]"),
    ]),
    # gated RTL: a push term stuck at 1 in the gate enable of decision queue entry 5
    "decision_entry": ("pse_slice_decision.sv", [
        (".enable    ((push && 3'(i) == count - 3'(shift)) || (shift && i + 1 < DEPTH) || !rst_n),",
         ".enable    ((i == 5 ? 1'b1 : (push && 3'(i) == count - 3'(shift))) || (shift && i + 1 < DEPTH) || !rst_n),"),
    ]),
    # gated RTL: 'decision || blocked' stuck at 1 in the status gate's enable
    "status_enable": ("pse_slice_cfg.sv", [
        (".enable    (decision || blocked || marks_saturated || flag_clear || !reset_n),",
         ".enable    (1'b1 || marks_saturated || flag_clear || !reset_n),"),
    ]),
    # gated RTL: the write pointer term stuck at 1 in the gate enable of ack buffer entry 5
    "buffer_pointer": ("pse_slice_buffer.sv", [
        (".enable    ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n),",
         ".enable    ((word_valid && (WIDTH == 58 && i == 5 ? 1'b1 : write_pointer[2:0] == 3'(i))) || !rst_n),"),
    ]),
    # gated RTL: the gate enable of ack buffer entry 3 (slice draw) or 7 (top draw) stuck at 1
    "buffer_entry": ("pse_slice_buffer.sv", [
        (".enable    ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n),",
         ".enable    ((WIDTH == 58 && i == 3) ? 1'b1 : ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n)),"),
    ]),
    "buffer_entry_7": ("pse_slice_buffer.sv", [
        (".enable    ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n),",
         ".enable    ((WIDTH == 58 && i == 7) ? 1'b1 : ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n)),"),
    ]),
    # gated RTL: the reset term stuck at 0 in the gate enable of cost unit 2 (slice draw) or 13 (top draw),
    # and the gate enable of cost unit 13 stuck at 1 (top draw); the column number reaches the unit as a
    # parameter of the mutated copy
    "cost_reset": [
        ("pse_cost.sv", [
            ("module pse_cost (", "module pse_cost #(parameter int COLUMN = 0) ("),
            (".enable    (c_request || !rst_n),", ".enable    (c_request || (COLUMN == 2 ? 1'b0 : !rst_n)),"),
        ]),
        ("pse_slice.sv", [("      pse_cost u_cost (", "      pse_cost #(.COLUMN(p)) u_cost (")]),
    ],
    "cost_reset_13": [
        ("pse_cost.sv", [
            ("module pse_cost (", "module pse_cost #(parameter int COLUMN = 0) ("),
            (".enable    (c_request || !rst_n),", ".enable    (c_request || (COLUMN == 13 ? 1'b0 : !rst_n)),"),
        ]),
        ("pse_slice.sv", [("      pse_cost u_cost (", "      pse_cost #(.COLUMN(p)) u_cost (")]),
    ],
    "cost_enable": [
        ("pse_cost.sv", [
            ("module pse_cost (", "module pse_cost #(parameter int COLUMN = 0) ("),
            (".enable    (c_request || !rst_n),", ".enable    (COLUMN == 13 ? 1'b1 : (c_request || !rst_n)),"),
        ]),
        ("pse_slice.sv", [("      pse_cost u_cost (", "      pse_cost #(.COLUMN(p)) u_cost (")]),
    ],
    # damaged gated copy: the gate enable of request buffer entry 2 stuck at 0, caught by the bench
    "buffer_closed": ("pse_slice_buffer.sv", [
        (".enable    ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n),",
         ".enable    ((WIDTH == 47 && i == 2) ? 1'b0 : ((word_valid && write_pointer[2:0] == 3'(i)) || !rst_n)),"),
    ]),
    # gated RTL: '!rst_n' stuck at 0 in the gate enable of ack queue staging entry 0
    "queue_reset": ("pse_queue.sv", [
        (".enable    (!rst_n || write_first || write_second),",
         ".enable    (((WIDTH == 61 && e == 0) ? 1'b0 : !rst_n) || write_first || write_second),"),
    ]),
    # gated RTL: write_first stuck at 1 as the condition of the first write of request queue staging entry 2
    "staging_first": ("pse_queue.sv", [
        ("      if (write_first) begin", "      if ((WIDTH == 47 && e == 2) || write_first) begin"),
    ]),
    # gated RTL, caught by the bench: write_first of ack queue staging entry 2 stuck at 0
    "staging_lost": ("pse_queue.sv", [
        ("assign write_first  = push_valid[0] && tail0 == 2'(e);",
         "assign write_first  = (WIDTH == 61 && e == 2) ? 1'b0 : push_valid[0] && tail0 == 2'(e);"),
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

# the same copy for a comparison of every register
MUTANTS["cost_enable_compared"] = MUTANTS["cost_enable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--keep-names", action="store_true", help="for a proof on the copy alone")
    arguments = parser.parse_args()

    mutant = MUTANTS[arguments.mutant]
    sources = {pathlib.Path(name).name: pathlib.Path(name).read_text() for name in arguments.files}

    # the edits, file by file
    for target, edits in ([mutant] if isinstance(mutant, tuple) else mutant):
        if target not in sources:
            sys.exit(f"mutate: {target} is not among the RTL files")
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
