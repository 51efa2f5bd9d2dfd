#!/usr/bin/env python3
"""Writes edited copies of RTL files for the sby proofs in this folder, a mutant as *_mutant."""

import sys

# The kit's clock gate is a latch and an AND, so a register behind it loads at the edges at
# which the gate's enable is high. The frame_select and stub_merge proofs give these registers
# that enable and clk, because a formal run without multiclock clocks every register at every step.
SELECT_ENABLES = [
    ("  always_ff @(posedge compare_clk) begin\n"
     "    ahead <= kept_ahead;\n",
     "  always_ff @(posedge clk) begin\n"
     "    if (take) ahead <= kept_ahead;\n"),
    ("  always_ff @(posedge decide_clk) begin\n"
     "    decided <= swap;\n",
     "  always_ff @(posedge clk) begin\n"
     "    if (first_take) decided <= swap;\n"),
    ("  always_ff @(posedge kept_clk) begin\n"
     "    kept <= merged;\n",
     "  always_ff @(posedge clk) begin\n"
     "    if (second_take) kept <= merged;\n"),
]

MERGE_ENABLES = [
    ("  always_ff @(posedge first_clk) begin\n",
     "  always_ff @(posedge clk) if (in_stage) begin\n"),
    ("  always_ff @(posedge second_clk) begin\n"
     "    out_keys <= merged;\n",
     "  always_ff @(posedge clk) begin\n"
     "    if (first_stage) out_keys <= merged;\n"),
]

# the reset bypass proof takes each edge of the clk_bx domain's clock as a tick of one global
# clock, so the synchronizer flops and the bx side of pair_capture load only with that tick
SYNC_ENABLES = [
    ("  input  logic clk,\n", "  input  logic clk,\n  input  logic tick,\n"),
    ("    end else begin\n      stage1 <= 1'b1;\n",
     "    end else if (tick) begin\n      stage1 <= 1'b1;\n"),
]

CAPTURE_ENABLES = [
    ("module pair_capture (\n", "module pair_capture_enabled (\n  input  logic         tick,\n"),
    ("    end else begin\n      next_tag <= sample_tag + 4'd1;\n",
     "    end else if (tick) begin\n      next_tag <= sample_tag + 4'd1;\n"),
    ("  always_ff @(posedge clk_bx) begin\n    if (!rst_bx_n) begin\n",
     "  always_ff @(posedge clk_bx) if (tick) begin\n    if (!rst_bx_n) begin\n"),
]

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
    # strobe_set is the planted mutant of strobe_unreset that must fail
    "strobe_unreset": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
            ("      candidate_strobe    <= 1'b0;\n", ""),
            ("      candidate_strobe <= window_strobe;\n", ""),
            ("endmodule",
             "  always_ff @(posedge clk) begin\n"
             "    candidate_strobe <= window_strobe;\n"
             "  end\n\n"
             "endmodule"),
        ]),
    ],
    "strobe_set": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
            ("      candidate_strobe    <= 1'b0;\n", "      candidate_strobe    <= 1'b1;\n"),
        ]),
    ],
    "copy": [
        ("bend_correlator.sv", [
            ("module bend_correlator (", "module bend_correlator_mutant ("),
        ]),
    ],
    # the sign-off draws this mutant in lane 0 alone
    "segment_read": [
        ("cse_sram_256x64.sv", [
            ("module cse_sram_256x64 (", "module cse_sram_256x64_mutant #(parameter bit MUTATED = 1'b1) ("),
            (".A_REN      (~write),", ".A_REN      (MUTATED ? write : ~write),"),
        ]),
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("cse_sram_256x64 u_segment_sram", "cse_sram_256x64_mutant #(.MUTATED(l == 0)) u_segment_sram"),
        ]),
    ],
    # the sign-off draws this mutant in lane 1 alone, and pointer_skip is the planted mutant that
    # must fail: lane 1 reads the address after the one it wrote
    "pointer_free": [
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("        pointer       <= 8'd0;\n", ""),
            ("        pointer       <= pointer + 8'd1;\n", ""),
            ("    // segment store\n",
             "    if (l == 1) begin : free_pointer\n"
             "      always_ff @(posedge clk) begin\n"
             "        if (stage[1]) pointer <= pointer + 8'd1;\n"
             "      end\n"
             "    end else begin : reset_pointer\n"
             "      always_ff @(posedge clk or negedge rst_n) begin\n"
             "        if (!rst_n) pointer <= 8'd0;\n"
             "        else if (stage[1]) pointer <= pointer + 8'd1;\n"
             "      end\n"
             "    end\n\n"
             "    // segment store\n"),
        ]),
    ],
    "pointer_skip": [
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            (".addr  (pointer),", ".addr  (pointer + ((l == 1) ? 8'(stage[1]) : 8'd0)),"),
        ]),
    ],
    "segment_unread": [
        ("cse_sram_256x64.sv", [
            ("module cse_sram_256x64 (", "module cse_sram_256x64_mutant #(parameter bit MUTATED = 1'b1) ("),
            (".A_REN      (~write),", ".A_REN      (MUTATED ? 1'b0 : ~write),"),
        ]),
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("cse_sram_256x64 u_segment_sram", "cse_sram_256x64_mutant #(.MUTATED(l == 0)) u_segment_sram"),
        ]),
    ],
    # the sign-off draws this mutant in lane 1 alone
    "last_opened": [
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("      end else if (take && !touched) begin\n"
             "        last_opened <= target;\n"
             "      end\n",
             "      end else begin\n"
             "        last_opened <= ((take && !touched) ? target : last_opened) | ((l == 1) ? LANE_LABELS'(2) : '0);\n"
             "      end\n"),
        ]),
    ],
    "free_above": [
        ("row_merge.sv", [
            ("module row_merge #(", "module row_merge_mutant #("),
            ("    assign free_above       = free_labels & ~((last_opened << 1) - 1'b1);\n",
             "    assign free_above       = (free_labels & ~((last_opened << 1) - 1'b1)) | ((l == 1) ? LANE_LABELS'(2) : '0);\n"),
        ]),
    ],
    # the sign-off draws this mutant in u_bx_reset_sync, and bypass_forced is the planted mutant
    # that must fail
    "bypass_inverted": [
        ("cse_reset_sync.sv", "cse_reset_sync_enabled.sv", [
            ("module cse_reset_sync (", "module cse_reset_sync_enabled ("),
        ] + SYNC_ENABLES),
        ("cse_reset_sync.sv", "cse_reset_sync_mutant.sv", [
            ("module cse_reset_sync (", "module cse_reset_sync_mutant ("),
            (".A2(rst_n),", ".A2(!rst_n),"),
        ] + SYNC_ENABLES),
        ("pair_capture.sv", "pair_capture_enabled.sv", CAPTURE_ENABLES),
    ],
    "bypass_forced": [
        ("cse_reset_sync.sv", "cse_reset_sync_enabled.sv", [
            ("module cse_reset_sync (", "module cse_reset_sync_enabled ("),
        ] + SYNC_ENABLES),
        ("cse_reset_sync.sv", "cse_reset_sync_mutant.sv", [
            ("module cse_reset_sync (", "module cse_reset_sync_mutant ("),
            (".A1(scan_mode),", ".A1(1'b1),"),
        ] + SYNC_ENABLES),
        ("pair_capture.sv", "pair_capture_enabled.sv", CAPTURE_ENABLES),
    ],
    # the sign-off draws this mutant in strip_store, and write_valid_set is the planted mutant that
    # must fail
    "write_valid_free": [
        ("strip_store.sv", [
            ("module strip_store (", "module strip_store_mutant ("),
            ("      write_valid <= 1'b0;\n", ""),
            ("      write_valid <= crossing_valid;\n", ""),
            ("  assign read_valid = wait_stage[5];\n",
             "  always_ff @(posedge clk) begin\n"
             "    write_valid <= crossing_valid;\n"
             "  end\n\n"
             "  assign read_valid = wait_stage[5];\n"),
        ]),
    ],
    "write_valid_set": [
        ("strip_store.sv", [
            ("module strip_store (", "module strip_store_mutant ("),
            ("      write_valid <= 1'b0;\n", "      write_valid <= 1'b1;\n"),
        ]),
    ],
    "merge_enabled": [
        ("stub_merge.sv", "stub_merge_enabled.sv", [
            ("module stub_merge (", "module stub_merge_enabled ("),
        ] + MERGE_ENABLES),
    ],
    "merge_ungated": [
        ("stub_merge.sv", "stub_merge_enabled.sv", [
            ("module stub_merge (", "module stub_merge_enabled ("),
            MERGE_ENABLES[0],
            ("  always_ff @(posedge second_clk) begin\n",
             "  always_ff @(posedge clk) begin\n"),
        ]),
    ],
    "split_stuck": [
        ("frame_select.sv", "frame_select_enabled.sv", [
            ("module frame_select (", "module frame_select_enabled ("),
        ] + SELECT_ENABLES),
        ("frame_select.sv", "frame_select_mutant.sv", [
            ("module frame_select (", "module frame_select_mutant ("),
            ("split[k][x] = at_least[x] && !at_least[x+1];",
             "split[k][x] = at_least[x] && !((k == 8 && x == 2) ? 1'b1 : at_least[x+1]);"),
        ] + SELECT_ENABLES),
    ],
    "split_inverted": [
        ("frame_select.sv", "frame_select_enabled.sv", [
            ("module frame_select (", "module frame_select_enabled ("),
        ] + SELECT_ENABLES),
        ("frame_select.sv", "frame_select_mutant.sv", [
            ("module frame_select (", "module frame_select_mutant ("),
            ("split[k][x] = at_least[x] && !at_least[x+1];",
             "split[k][x] = at_least[x] && !((k == 10 && x == 5) ? !at_least[x+1] : at_least[x+1]);"),
        ] + SELECT_ENABLES),
    ],
}


def main():
    name = sys.argv[1]
    for entry in MUTANTS[name]:
        source, edits = entry[0], entry[-1]
        output = entry[1] if len(entry) == 3 else source.replace(".sv", "_mutant.sv")
        with open(source) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit("%s: %r found %d times" % (source, old, text.count(old)))
            text = text.replace(old, new)
        with open(output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
