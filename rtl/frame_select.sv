module frame_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        in_stage,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [2:0]  in_offset,
  input  logic [4:0]  in_count,
  input  logic [14:0][24:0] in_keys,
  output logic [14:0][24:0] kept,
  output logic        close,
  output logic [6:0]  close_frame,
  output logic        close_short,
  output logic [3:0]  close_stubs,
  output logic [7:0]  close_excess
);

  logic        open;
  logic [2:0]  last_offset;
  logic [7:0]  stub_total;
  logic [6:0]  frame;
  logic        close_now;
  logic        take;

  logic        first_take;
  logic        second_take;
  logic [14:0][14:0] kept_ahead;
  logic [14:0][14:0] ahead;
  logic        compare_clk;
  logic [15:0][15:0] split;
  logic [4:0][15:0] swap;
  logic [4:0][15:0] decided;
  logic        decide_clk;
  logic [4:0][15:0][24:0] level;
  logic [14:0][24:0] merged;
  logic        kept_clk;

  // two empty slots tie, as if their magnitudes were all ones
  function automatic logic comes_first(input logic [24:0] first, input logic [24:0] second);
    return (first[24] && second[24]) || first[24:20] <= second[24:20];
  endfunction

  // exchanges of the selection and of the half-cleaners that find their wires
  // out of order, by level, low wire, count k and kept stubs x among k
  function automatic logic [4:0][15:0][15:0][15:0] exchange_table();
    logic [15:0] value;
    logic        kept_value;
    logic        new_value;
    int          distance;
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 16; i++) begin
        exchange_table[l][i] = '0;
      end
    end
    for (int k = 1; k < 16; k++) begin
      for (int x = 0; x <= k; x++) begin
        value[0] = 1'b0;
        for (int j = 0; j < 15; j++) begin
          kept_value                    = j >= x;
          new_value                     = 14 - j >= k - x;
          value[j+1]                    = kept_value && new_value;
          exchange_table[0][j+1][k][x] = kept_value && !new_value;
        end
        for (int l = 1; l < 5; l++) begin
          distance = 16 >> l;
          for (int i = 1; i + distance < 16; i++) begin
            if ((i & distance) == 0 && value[i] && !value[i+distance]) begin
              exchange_table[l][i][k][x] = 1'b1;
              value[i]                   = 1'b0;
              value[i+distance]          = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  localparam logic [4:0][15:0][15:0][15:0] EXCHANGE_TABLE = exchange_table();

  // frame bookkeeping
  // every slot reaches this stage, so the open frame is closed by the record
  // that follows its last crossing, whether that starts a frame or is empty
  assign close_now = in_stage && open && (!in_valid || in_start);
  assign take      = in_stage && in_valid && (in_start || open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open         <= 1'b0;
      last_offset  <= 3'd0;
      stub_total   <= 8'd0;
      frame        <= 7'd0;
      close        <= 1'b0;
      close_frame  <= 7'd0;
      close_short  <= 1'b0;
      close_stubs  <= 4'd0;
      close_excess <= 8'd0;
    end else begin
      close <= close_now;
      if (close_now) begin
        frame        <= frame + 7'd1;
        close_frame  <= frame;
        close_short  <= last_offset != 3'd7;
        close_stubs  <= (stub_total > 8'd15) ? 4'd15 : stub_total[3:0];
        close_excess <= (stub_total > 8'd15) ? stub_total - 8'd15 : 8'd0;
      end
      if (in_stage && in_valid && in_start) begin
        open <= 1'b1;
      end else if (close_now) begin
        open <= 1'b0;
      end
      if (take) begin
        last_offset <= in_offset;
        stub_total  <= (in_start ? 8'd0 : stub_total) + 8'(in_count);
      end
    end
  end

  // merge of the kept list and the crossing
  // Kept stubs belong to earlier crossings of the frame, so a kept stub comes
  // before a new one when its {empty, magnitude} is not greater, with the
  // magnitude of an empty slot read as all ones. A crossing that starts a
  // frame puts every new stub, empty slots included, ahead of the kept list.

  // The kept list against the crossing reversed leaves the 15 that come first,
  // as a bitonic sequence on wires 1 to 15, which a bitonic merger of 16
  // (half-cleaners at distances 8, 4, 2 and 1) sorts. Wire 0 would hold a pad
  // ahead of every stub, which no exchange moves, so it is left out. No level
  // compares. The comparisons on one diagonal give how many kept stubs are
  // among the k that come first, and an exchange swaps for exactly those
  // splits in which the same network, run on zeros and ones, brings its two
  // wires out of order.
  always_comb begin
    for (int x = 0; x < 15; x++) begin
      for (int y = 0; y < 15; y++) begin
        kept_ahead[x][y] = x + y < 15 && !in_start && comes_first(kept[x], in_keys[y]);
      end
    end
  end

  // the inputs hold until the next crossing, three cycles later, so they are
  // compared at the first edge, the exchanges are decided at the second and
  // made at the third, when the list is written. A closed frame then stays in
  // the kept list until its packing register loads.
  cse_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    ahead <= kept_ahead;
  end

  always_comb begin
    logic [16:0] at_least;
    split = '0;
    for (int k = 1; k < 16; k++) begin
      for (int x = 0; x < 17; x++) begin
        if (x == 0) begin
          at_least[x] = 1'b1;
        end else if (x > k) begin
          at_least[x] = 1'b0;
        end else begin
          at_least[x] = ahead[x-1][k-x];
        end
      end
      for (int x = 0; x < 16; x++) begin
        split[k][x] = at_least[x] && !at_least[x+1];
      end
    end
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 16; i++) begin
        swap[l][i] = |(EXCHANGE_TABLE[l][i] & split);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_take  <= 1'b0;
      second_take <= 1'b0;
    end else begin
      first_take  <= take;
      second_take <= first_take;
    end
  end

  cse_clock_gate u_decide_gate (
    .clk      (clk),
    .enable   (first_take),
    .scan_en  (scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decided <= swap;
  end

  always_comb begin
    int distance;
    level[0] = '0;
    for (int j = 0; j < 15; j++) begin
      level[0][j+1] = decided[0][j+1] ? in_keys[14-j] : kept[j];
    end
    for (int l = 1; l < 5; l++) begin
      distance = 16 >> l;
      level[l] = level[l-1];
      for (int i = 1; i + distance < 16; i++) begin
        if ((i & distance) == 0 && decided[l][i]) begin
          level[l][i]          = level[l-1][i+distance];
          level[l][i+distance] = level[l-1][i];
        end
      end
    end
    for (int s = 0; s < 15; s++) begin
      merged[s] = level[4][s+1];
    end
  end

  cse_clock_gate u_kept_gate (
    .clk      (clk),
    .enable   (second_take),
    .scan_en  (scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= merged;
  end

  // The kept list is checked in the stub order after each write.
`ifndef SYNTHESIS
  logic kept_written;
  logic kept_sorted;

  logic checks_on;

  cse_check_enable u_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_n),
    .checks_on(checks_on)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_written <= 1'b0;
    end else begin
      kept_written <= second_take;
    end
  end

  always_comb begin
    kept_sorted = 1'b1;
    for (int s = 0; s < 14; s++) begin
      kept_sorted &= kept[s+1][24] || (!kept[s][24] && kept[s] <= kept[s+1]);
    end
  end

  a_kept_sorted: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !kept_written || kept_sorted);
`endif

endmodule
