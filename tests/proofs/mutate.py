#!/usr/bin/env python3
"""Writes one mutant of an RTL file as a *_mutant copy, for the sby proofs in this folder."""

import sys

# each edit must match exactly once, so that a change of the RTL stops the proof
MUTANTS = {
    "window_column": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
            ("        window_column[i] <= 8'd0;\n", ""),
            ("        window_column[i] <= sum_column[i];\n", ""),
            ("endmodule",
             "  always_ff @(posedge clk) begin\n"
             "    for (int i = 0; i < 4; i++) begin\n"
             "      window_column[i] <= sum_column[i];\n"
             "    end\n"
             "  end\n\n"
             "endmodule"),
        ]),
    ],
    "sum_tag": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
            ("      sum_tag    <= 4'd0;\n", ""),
            ("      sum_tag    <= cluster_tag;\n", ""),
            ("endmodule",
             "  always_ff @(posedge clk) begin\n"
             "    sum_tag <= cluster_tag;\n"
             "  end\n\n"
             "endmodule"),
        ]),
    ],
    "window_strobe": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
            ("candidate_strobe <= window_strobe;", "candidate_strobe <= 1'b1;"),
        ]),
    ],
    "copy": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
        ]),
    ],
    "segment_read": [
        ("cse_sram_256x64.sv", [
            ("module cse_sram_256x64 (", "module cse_sram_256x64_mutant ("),
            (".A_REN      (~write),", ".A_REN      (write),"),
        ]),
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("cse_sram_256x64 u_segment_sram", "cse_sram_256x64_mutant u_segment_sram"),
        ]),
    ],
    "last_opened": [
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("      end else if (take && !touched) begin\n"
             "        last_opened <= target;\n"
             "      end\n",
             "      end else begin\n"
             "        last_opened <= ((take && !touched) ? target : last_opened) | LANE_LABELS'(2);\n"
             "      end\n"),
        ]),
    ],
}


def main():
    name = sys.argv[1]
    for source, edits in MUTANTS[name]:
        with open(source) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit("%s: %r found %d times" % (source, old, text.count(old)))
            text = text.replace(old, new)
        with open(source.replace(".sv", "_mutant.sv"), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
