#!/usr/bin/env python3
"""Write the RTL copies that the equivalence proofs read.

usage: prepare.py RTL_DIR OUT_DIR

Every copy drops the RTL's concurrent assertions, which Yosys's SystemVerilog reader cannot
elaborate. A mutant copy renames its module and applies its edits, each of which must match
exactly once in the current RTL, so that the proofs fail to build rather than prove a stale
mutant. A copy without edits carries the current RTL under the mutant's name, for the proofs
that check one copy of a module.
"""

import re
import sys
from pathlib import Path

PLAIN = [
    "upl_checker.sv",
    "upl_clock_gate.sv",
    "upl_correlator.sv",
    "upl_search.sv",
    "upl_popcount16.sv",
    "upl_track_compare.sv",
    "upl_tracker.sv",
]

# name: (source, module, [(old, new)])
MUTANTS = {
    # 'state == RUN' stuck at 1 in the group advance of lag_pointer and its neighbours
    "search_group_advance": ("upl_search.sv", "upl_search", [
        ("end else if (state == RUN && slot == LAST_SLOT) begin",
         "end else if (1'b1 && slot == LAST_SLOT) begin"),
    ]),
    # bench-killed neighbour: bit 8 of 'slot + 10'd1' stuck at 1
    "search_slot_count": ("upl_search.sv", "upl_search", [
        ("      slot            <= slot + 10'd1;",
         "      slot            <= (slot + 10'd1) | 10'h100;"),
    ]),
    # clk inverted at the clock gate of a correlator (correlator 9 in the draw)
    "correlator_inverted_clock": ("upl_correlator.sv", "upl_correlator", [
        ("    .clk         (clk),",
         "    .clk         (~clk),"),
    ]),
    # bench-killed neighbour: enable stuck at 0 at the clock gate of a correlator (correlator 10)
    "correlator_stopped_clock": ("upl_correlator.sv", "upl_correlator", [
        ("    .enable      (enable),",
         "    .enable      (1'b0),"),
    ]),
    # the search as it stands, under the mutant copy's name, for proofs of one copy
    "search_unchanged": ("upl_search.sv", "upl_search", []),
    # bench-killed neighbour: a single bubble slot between groups, 'slot > 10'd1' as 'slot > 10'd0'
    "search_single_bubble": ("upl_search.sv", "upl_search", [
        ("(state == RUN) & (slot > 10'd1)}",
         "(state == RUN) & (slot > 10'd0)}"),
    ]),
    # bit 13 of watch_left's reset value inverted
    "checker_watch_reset": ("upl_checker.sv", "upl_checker", [
        ("      watch_left  <= 15'd0;\n",
         "      watch_left  <= 15'h2000;\n"),
    ]),
    # bench-killed neighbour: 'difference != 64'd0' inverted in watch_load
    "checker_watch_load": ("upl_checker.sv", "upl_checker", [
        ("!watch_hit && !watch_keep && difference != 64'd0;",
         "!watch_hit && !watch_keep && !(difference != 64'd0);"),
    ]),
    # 'rst || abort' stuck at 0 as the reset condition of last_step alone
    "tracker_last_step": ("upl_tracker.sv", "upl_tracker", [
        ("            last_step     <= period_minus_one[14:4];\n", ""),
        ("  // control\n",
         "  always_ff @(posedge clk) begin\n"
         "    if (start) begin\n"
         "    end else if (slip && state >= FILL) begin\n"
         "    end else if (state == SETUP_NEGATE) begin\n"
         "      last_step <= period_minus_one[14:4];\n"
         "    end\n"
         "  end\n\n"
         "  // control\n"),
    ]),
    # bench-killed neighbour: 'sequence_step == last_step' inverted in want_last
    "tracker_want_last": ("upl_tracker.sv", "upl_tracker", [
        ("      want_last  = sequence_step == last_step;",
         "      want_last  = !(sequence_step == last_step);"),
    ]),
}

ASSERTION = re.compile(r"^\s*(\w+:\s*)?assert property\b.*?;\n", re.M | re.S)


def strip_assertions(text):
    return ASSERTION.sub("", text)


def main():
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    for name in PLAIN:
        (out / name).write_text(strip_assertions((rtl / name).read_text()))

    for name, (source, module, edits) in MUTANTS.items():
        text = strip_assertions((rtl / source).read_text())
        header = f"module {module} "
        if text.count(header) != 1:
            sys.exit(f"{name}: module {module} not found once in {source}")
        text = text.replace(header, f"module {module}_mutant ")
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{name}: edit matches {count} times in {source}: {old!r}")
            text = text.replace(old, new)
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
