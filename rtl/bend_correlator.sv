module bend_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cluster_strobe,
  input  logic [3:0]   cluster_tag,
  input  logic [3:0]   cluster_valid,
  input  logic [95:0]  cluster_box,
  input  logic [47:0]  strip_word,
  input  logic [159:0] window,
  input  logic [5:0]   modpos,
  output logic         candidate_strobe,
  output logic [3:0]   candidate_tag,
  output logic [15:0]  candidate_valid,
  output logic [15:0]  candidate_sign,
  output logic [63:0]  candidate_magnitude,
  output logic [31:0]  cluster_column,
  output logic [23:0]  cluster_row
);

  logic        sum_strobe;
  logic [3:0]  sum_tag;
  logic [3:0]  sum_valid;
  logic [7:0]  sum_column [4];
  logic [5:0]  sum_row [4];

  logic        window_strobe;
  logic [3:0]  window_tag;
  logic [3:0]  window_valid;
  logic [7:0]  window_column [4];
  logic [5:0]  window_row [4];
  logic [9:0]  projection [4];
  logic [3:0]  width [4];
  logic [3:0]  width_entry [4];
  logic [6:0]  group_shift [16];
  logic [3:0]  group_width [16];
  logic [6:0]  shift_entry [4];
  logic [9:0]  bend [16];
  logic [9:0]  magnitude [16];

  // column and row sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_strobe <= 1'b0;
      sum_tag    <= 4'd0;
      sum_valid  <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        sum_column[i] <= 8'd0;
        sum_row[i]    <= 6'd0;
      end
    end else begin
      sum_strobe <= cluster_strobe;
      sum_tag    <= cluster_tag;
      sum_valid  <= cluster_valid;
      for (int i = 0; i < 4; i++) begin
        sum_column[i] <= {1'b0, cluster_box[24*i+7 +: 7]} + {1'b0, cluster_box[24*i +: 7]};
        sum_row[i]    <= {1'b0, cluster_box[24*i+19 +: 5]} + {1'b0, cluster_box[24*i+14 +: 5]};
      end
    end
  end

  // offset and module position added ahead, so that the projection after
  // the group lookup is a two-input sum; the width is registered beside them,
  // so that a crossing takes its whole window from one cycle's registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 16; g++) begin
        group_shift[g] <= 7'd0;
        group_width[g] <= 4'd0;
      end
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_shift[g] <= {window[10*g+9], window[10*g+4 +: 6]} + {modpos[5], modpos};
        group_width[g] <= window[10*g +: 4];
      end
    end
  end

  // window lookup and projection
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      width_entry[i] = group_width[sum_column[i][7:4]];
      shift_entry[i] = group_shift[sum_column[i][7:4]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_strobe <= 1'b0;
      window_tag    <= 4'd0;
      window_valid  <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        window_column[i] <= 8'd0;
        window_row[i]    <= 6'd0;
        projection[i]    <= 10'd0;
        width[i]         <= 4'd0;
      end
    end else begin
      window_strobe <= sum_strobe;
      window_tag    <= sum_tag;
      window_valid  <= sum_valid;
      for (int i = 0; i < 4; i++) begin
        window_column[i] <= sum_column[i];
        window_row[i]    <= sum_row[i];
        projection[i]    <= {2'b00, sum_column[i]} + {{3{shift_entry[i][6]}}, shift_entry[i]};
        width[i]         <= width_entry[i];
      end
    end
  end

  // bend and window compare for every cluster and strip cluster
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        bend[4*i+j]      = {2'b00, strip_word[12*j+3 +: 8]} - projection[i];
        magnitude[4*i+j] = bend[4*i+j][9] ? -bend[4*i+j] : bend[4*i+j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_strobe    <= 1'b0;
      candidate_tag       <= 4'd0;
      candidate_valid     <= 16'd0;
      candidate_sign      <= 16'd0;
      candidate_magnitude <= 64'd0;
      cluster_column      <= 32'd0;
      cluster_row         <= 24'd0;
    end else begin
      candidate_strobe <= window_strobe;
      candidate_tag    <= window_tag;
      for (int i = 0; i < 4; i++) begin
        cluster_column[8*i +: 8] <= window_column[i];
        cluster_row[6*i +: 6]    <= window_row[i];
        for (int j = 0; j < 4; j++) begin
          candidate_valid[4*i+j]              <= window_valid[i] & strip_word[12*j+11] & (magnitude[4*i+j] <= {6'd0, width[i]});
          candidate_sign[4*i+j]               <= bend[4*i+j][9];
          candidate_magnitude[4*(4*i+j) +: 4] <= magnitude[4*i+j][3:0];
        end
      end
    end
  end

endmodule
