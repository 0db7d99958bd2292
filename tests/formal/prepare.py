#!/usr/bin/env python3
"""Write the RTL copies that the equivalence proofs read.

usage: prepare.py RTL_DIR OUT_DIR

Every copy drops the RTL's concurrent assertions, which Yosys's SystemVerilog reader cannot
elaborate. A mutant copy renames its module and applies one edit, which must match exactly once
in the current RTL, so that the proofs fail to build rather than prove a stale mutant.
"""

import re
import sys
from pathlib import Path

PLAIN = [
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
    # clk inverted at the clock gate of correlator 9
    "correlator_inverted_clock": ("upl_search.sv", "upl_search", [
        ("    upl_correlator u_correlator (",
         "    upl_correlator_mutant #(.INVERT_CLOCK(k == 9)) u_correlator ("),
    ]),
    "correlator_inverted_clock_cell": ("upl_correlator.sv", "upl_correlator", [
        ("module upl_correlator_mutant (",
         "module upl_correlator_mutant #(\n  parameter bit INVERT_CLOCK = 1'b0\n) ("),
        ("    .clk         (clk),",
         "    .clk         (INVERT_CLOCK ? ~clk : clk),"),
    ]),
    # bench-killed neighbour: enable stuck at 0 at the clock gate of correlator 10
    "correlator_stopped_clock": ("upl_search.sv", "upl_search", [
        ("    upl_correlator u_correlator (",
         "    upl_correlator_mutant #(.STOP_CLOCK(k == 10)) u_correlator ("),
    ]),
    "correlator_stopped_clock_cell": ("upl_correlator.sv", "upl_correlator", [
        ("module upl_correlator_mutant (",
         "module upl_correlator_mutant #(\n  parameter bit STOP_CLOCK = 1'b0\n) ("),
        ("    .enable      (enable),",
         "    .enable      (STOP_CLOCK ? 1'b0 : enable),"),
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

ASSERTION = re.compile(r"^\s*\w+:\s*assert property\b.*;\n|^\s*assert property\b.*;\n", re.M)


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
