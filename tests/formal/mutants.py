#!/usr/bin/env python3
"""Writes the mutated copy of an RTL file that a proof compares with the original."""

import sys
from pathlib import Path

# proof: (RTL file, copy, [(text, replacement)]); each text must occur exactly once
MUTANTS = {
    # release_first loads in every cycle, reset or not
    "release_reset": ("rtl/lfa_pack_sched.sv", "lfa_pack_sched_mutant.sv", [
        ("      release_first <= '0;\n", ""),
        ("      release_first <= (row_issue && op_last_row) ? op_lane_select : '0;\n", ""),
        ("  logic [NUM_LANES-1:0] release_second;\n",
         "  logic [NUM_LANES-1:0] release_second;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    release_first <= (row_issue && op_last_row) ? op_lane_select : '0;\n"
         "  end\n"),
    ]),
    # cmd_kind loads in every cycle, with or without a command
    "cmd_kind": ("rtl/lfa_sequencer.sv", "lfa_sequencer_mutant.sv", [
        ("      if (issue) begin\n        cmd_kind <= issue_end ? CMD_END : (issue_header ? CMD_HEADER : CMD_BLOCK);\n",
         "      cmd_kind <= issue_end ? CMD_END : (issue_header ? CMD_HEADER : CMD_BLOCK);\n      if (issue) begin\n"),
    ]),
    # no mutated RTL: the wrapper gives lane 2's read data other values between reads
    "read_clear": None,
    # no mutated RTL: the proof is of the property that makes the packer's wait redundant
    "new_block": None,
    "new_block_cover": None,
    # no mutated RTL: the proof tracks the places that the mutants write past a chunk's end
    "row_mask": None,
    "row_mask_cover": None,
}


def main():
    proof, root, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if MUTANTS[proof] is None:
        return 0
    source, copy, edits = MUTANTS[proof]
    text = (root / source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"{source} holds {text.count(old)} copies of {old.strip()!r}, expected one")
            return 1
        text = text.replace(old, new)
    (out / copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
