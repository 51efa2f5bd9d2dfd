module row_merge #(
  parameter int NUM_LABELS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        crossing_valid,
  input  logic [63:0] crossing_runs,
  input  logic [3:0]  crossing_tag,
  input  logic [5:0]  label_limit,
  output logic        cluster_strobe,
  output logic [3:0]  cluster_tag,
  output logic [3:0]  cluster_valid,
  output logic [95:0] cluster_box,
  output logic [1:0]  split_increment
);

  localparam int LANE_LABELS = NUM_LABELS / 2;

  logic       parity;
  logic [1:0] lane_split;
  logic [1:0] lane_done;
  logic [3:0] lane_tag [2];
  logic [3:0] lane_cluster_valid [2];
  logic [95:0] lane_cluster_box [2];

  // lane select by crossing parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (crossing_valid) begin
      parity <= ~parity;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : lane

    logic [7:1]  stage;
    logic        write_cycle;
    logic [7:0]  pointer;
    logic [63:0] sram_rdata;
    logic [63:0] segment_word;
    logic [3:0]  tag;
    logic [5:0]  usable_labels;
    logic [3:0]  taken;
    logic [LANE_LABELS-1:0] label [4];
    logic [LANE_LABELS-1:0] label_valid;
    logic [23:0] box [LANE_LABELS];

    logic [3:0]  step;
    logic [3:0]  next_step;
    logic [3:0]  pair_hit;
    logic        merging;
    logic [3:0]  earlier;
    logic [3:0]  run_valid;
    logic [4:0]  run_row [4];
    logic [6:0]  run_first [4];
    logic [6:0]  run_last [4];
    logic [7:0]  run_reach [4];
    logic [3:0]  touch_pair [4];
    logic        current_valid;
    logic [4:0]  current_row;
    logic [6:0]  current_first;
    logic [6:0]  current_last;
    logic [3:0]  taken_hit;
    logic [3:0]  touch;
    logic        touched;
    logic [23:0] segment_box [4];
    logic [3:0]  first_of_label;
    logic [2:0]  open_clusters;
    logic        can_open;
    logic        take;
    logic [LANE_LABELS-1:0] hit_mask;
    logic [LANE_LABELS-1:0] lowest_hit;
    logic [LANE_LABELS-1:0] free_labels;
    logic [LANE_LABELS-1:0] lowest_free;
    logic [LANE_LABELS-1:0] last_opened;
    logic [LANE_LABELS-1:0] free_above;
    logic [LANE_LABELS-1:0] first_free_above;
    logic [LANE_LABELS-1:0] target;
    logic [LANE_LABELS-1:0] merged_away;
    logic [LANE_LABELS-1:0] crossing_labels;
    logic [LANE_LABELS-1:0] released;
    logic [4:0]  row_low [4];
    logic [4:0]  row_high [4];
    logic [6:0]  col_low [4];
    logic [6:0]  col_high [4];
    logic [4:0]  row_low_pair [2];
    logic [4:0]  row_high_pair [2];
    logic [6:0]  col_low_pair [2];
    logic [6:0]  col_high_pair [2];
    logic [4:0]  row_low_all;
    logic [4:0]  row_high_all;
    logic [6:0]  col_low_all;
    logic [6:0]  col_high_all;
    logic [4:0]  merged_row_min;
    logic [4:0]  merged_row_max;
    logic [6:0]  merged_col_min;
    logic [6:0]  merged_col_max;

    // crossing schedule
    assign write_cycle = crossing_valid & (parity == 1'(l));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[6:1], write_cycle};
      end
    end

    // the label limit is taken once for each crossing, so all four merge steps use one value
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer       <= 8'd0;
        tag           <= 4'd0;
        usable_labels <= 6'd0;
      end else if (stage[1]) begin
        pointer       <= pointer + 8'd1;
        tag           <= crossing_tag;
        usable_labels <= (label_limit > 6'(LANE_LABELS)) ? 6'(LANE_LABELS) : label_limit;
      end
    end

    // segment store
    cse_sram_256x64 u_segment_sram (
      .clk   (clk),
      .enable(write_cycle | stage[1]),
      .write (write_cycle),
      .addr  (pointer),
      .wdata (crossing_runs),
      .rdata (sram_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        segment_word <= '0;
      end else begin
        segment_word <= sram_rdata;
      end
    end

    // run fields
    for (genvar k = 0; k < 4; k++) begin : run
      logic [7:0] run_end;

      assign run_valid[k] = segment_word[16*k+15];
      assign run_row[k]   = segment_word[16*k+10 +: 5];
      assign run_first[k] = segment_word[16*k+3 +: 7];
      assign run_end      = {1'b0, run_first[k]} + {5'd0, segment_word[16*k +: 3]};
      assign run_last[k]  = run_end[7] ? 7'd127 : run_end[6:0];
      assign run_reach[k] = run_end + 8'd1;
    end

    // touch matrix, earlier run j against later run k
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          logic [5:0] row_diff;
          logic       rows_near;
          logic       columns_near;

          row_diff     = {1'b0, run_row[k]} - {1'b0, run_row[j]};
          rows_near    = (row_diff == 6'd0) || (row_diff == 6'd1) || (row_diff == 6'h3F);
          columns_near = ({1'b0, run_first[j]} <= run_reach[k]) && ({1'b0, run_first[k]} <= run_reach[j]);
          touch_pair[k][j] = (j < k) && rows_near && columns_near;
        end
      end
    end

    // merge step and current run
    assign step      = stage[6:3];
    assign next_step = stage[5:2];
    assign merging   = |step;
    assign earlier   = {1'b0, step[3], |step[3:2], |step[3:1]};

    always_comb begin
      current_valid = 1'b0;
      current_row   = '0;
      current_first = '0;
      current_last  = '0;
      for (int k = 0; k < 4; k++) begin
        current_valid = current_valid | (step[k] & run_valid[k]);
        current_row   = current_row | (step[k] ? run_row[k] : 5'd0);
        current_first = current_first | (step[k] ? run_first[k] : 7'd0);
        current_last  = current_last | (step[k] ? run_last[k] : 7'd0);
      end
    end

    // The next step's overlaps with the earlier runs are registered a cycle ahead, off the merge.
    // segment_word holds from stage 3 to stage 6, and the first step has no earlier run.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_hit <= '0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          pair_hit[j] <= |(next_step & {touch_pair[3][j], touch_pair[2][j], touch_pair[1][j], touch_pair[0][j]});
        end
      end
    end

    // The hits of taken runs come from registers alone, and in step k they hold no run from k on.
    // The label and box selects take them without the current run's valid bit, because their
    // results are used only when the run is valid.
    assign taken_hit = taken & pair_hit;
    assign touch     = {4{current_valid}} & earlier & taken_hit;

    assign touched = |touch;

    // boxes of the segments' clusters
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        segment_box[j] = '0;
        for (int e = 0; e < LANE_LABELS; e++) begin
          segment_box[j] = segment_box[j] | (label[j][e] ? box[e] : 24'd0);
        end
      end
    end

    // open clusters of the crossing
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        logic seen;

        seen = 1'b0;
        for (int i = 0; i < j; i++) begin
          seen = seen | (taken[i] & |(label[i] & label[j]));
        end
        first_of_label[j] = taken[j] & ~seen;
      end
    end

    always_comb begin
      open_clusters = 3'd0;
      for (int j = 0; j < 4; j++) begin
        open_clusters = open_clusters + {2'd0, earlier[j] & first_of_label[j]};
      end
    end

    assign can_open = {3'd0, open_clusters} < usable_labels;
    assign take     = current_valid & (touched | can_open);

    // label select
    always_comb begin
      hit_mask = '0;
      for (int j = 0; j < 4; j++) begin
        hit_mask = hit_mask | (taken_hit[j] ? label[j] : '0);
      end
    end

    // new labels are opened in turn after the last one, so a label freed
    // at stage 7 stays unused for as long as the lane allows
    assign free_labels      = ~label_valid;
    assign free_above       = free_labels & ~((last_opened << 1) - 1'b1);
    assign first_free_above = free_above & (~free_above + 1'b1);
    assign lowest_hit       = hit_mask & (~hit_mask + 1'b1);
    assign lowest_free      = (|free_above) ? first_free_above : free_labels & (~free_labels + 1'b1);
    assign target           = touched ? lowest_hit : lowest_free;
    assign merged_away      = hit_mask & ~lowest_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_opened <= LANE_LABELS'(1) << (LANE_LABELS - 1);
      end else if (take && !touched) begin
        last_opened <= target;
      end
    end

    // merged bounding box
    // The touched runs' boxes are combined in a tree, and the step's own run joins at the last
    // level, so the step select and the box select run side by side.
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        row_low[j]  = taken_hit[j] ? segment_box[j][23:19] : 5'h1F;
        row_high[j] = taken_hit[j] ? segment_box[j][18:14] : 5'h00;
        col_low[j]  = taken_hit[j] ? segment_box[j][13:7] : 7'h7F;
        col_high[j] = taken_hit[j] ? segment_box[j][6:0] : 7'h00;
      end

      for (int h = 0; h < 2; h++) begin
        row_low_pair[h]  = (row_low[2*h+1] < row_low[2*h]) ? row_low[2*h+1] : row_low[2*h];
        row_high_pair[h] = (row_high[2*h+1] > row_high[2*h]) ? row_high[2*h+1] : row_high[2*h];
        col_low_pair[h]  = (col_low[2*h+1] < col_low[2*h]) ? col_low[2*h+1] : col_low[2*h];
        col_high_pair[h] = (col_high[2*h+1] > col_high[2*h]) ? col_high[2*h+1] : col_high[2*h];
      end

      row_low_all  = (row_low_pair[1] < row_low_pair[0]) ? row_low_pair[1] : row_low_pair[0];
      row_high_all = (row_high_pair[1] > row_high_pair[0]) ? row_high_pair[1] : row_high_pair[0];
      col_low_all  = (col_low_pair[1] < col_low_pair[0]) ? col_low_pair[1] : col_low_pair[0];
      col_high_all = (col_high_pair[1] > col_high_pair[0]) ? col_high_pair[1] : col_high_pair[0];

      merged_row_min = (row_low_all < current_row) ? row_low_all : current_row;
      merged_row_max = (row_high_all > current_row) ? row_high_all : current_row;
      merged_col_min = (col_low_all < current_first) ? col_low_all : current_first;
      merged_col_max = (col_high_all > current_last) ? col_high_all : current_last;
    end

    // label table
    // The entry to write is known only at the end of the merge, too late for a clock gate's
    // enable, so the gates open on every merge step and the entry is chosen on the data side.
    for (genvar e = 0; e < LANE_LABELS; e++) begin : entry
      logic        entry_clk;
      logic [23:0] entry_box;

      cse_clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (merging),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_box <= '0;
        end else if (take && target[e]) begin
          entry_box <= {merged_row_min, merged_row_max, merged_col_min, merged_col_max};
        end
      end

      assign box[e] = entry_box;
    end

    always_comb begin
      crossing_labels = '0;
      for (int j = 0; j < 4; j++) begin
        crossing_labels = crossing_labels | (taken[j] ? label[j] : '0);
      end
    end

    // labels are held until the correlator has taken the boxes
    assign released = stage[7] ? crossing_labels : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        label_valid <= '0;
      end else begin
        label_valid <= (label_valid & ~released & ~(touched ? merged_away : '0)) | (take ? target : '0);
      end
    end

    // segment labels
    for (genvar j = 0; j < 4; j++) begin : segment
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken[j] <= 1'b0;
          label[j] <= '0;
        end else if (step[j]) begin
          taken[j] <= take;
          label[j] <= target;
        end else if (earlier[j]) begin
          if (touched && |(label[j] & hit_mask)) begin
            label[j] <= lowest_hit;
          end
        end else if (merging) begin
          taken[j] <= 1'b0;
        end
      end
    end

    assign lane_split[l]         = current_valid & ~touched & ~can_open;
    assign lane_done[l]          = stage[7];
    assign lane_tag[l]           = tag;
    assign lane_cluster_valid[l] = first_of_label;
    assign lane_cluster_box[l]   = {segment_box[3], segment_box[2], segment_box[1], segment_box[0]};

  end

  // closed clusters to the correlator
  assign cluster_strobe = |lane_done;
  assign cluster_tag    = lane_done[1] ? lane_tag[1] : lane_tag[0];
  assign cluster_valid  = lane_done[1] ? lane_cluster_valid[1] : (lane_done[0] ? lane_cluster_valid[0] : 4'd0);
  assign cluster_box    = lane_done[1] ? lane_cluster_box[1] : lane_cluster_box[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_increment <= 2'd0;
    end else begin
      split_increment <= {1'b0, lane_split[0]} + {1'b0, lane_split[1]};
    end
  end

endmodule
