module stub_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        in_stage,
  input  logic        in_valid,
  input  logic [3:0]  in_number,
  input  logic [3:0]  in_tag,
  input  logic [3:0]  in_strobe,
  input  logic [95:0] in_stubs [4],
  output logic        out_stage,
  output logic        out_valid,
  output logic        out_start,
  output logic [2:0]  out_offset,
  output logic [4:0]  out_count,
  output logic [14:0][24:0] out_keys,
  output logic        align_stage,
  output logic [4:0]  align_count
);

  // a key is {empty, magnitude, offset, partition, address, sign}, so the
  // stub order is plain unsigned order and empty slots sort last

  // a slot is {empty, magnitude, partition, address, sign}

  // The crossing is merged by Batcher odd-even merges, partitions 0 with 1 and
  // 2 with 3, then the two pairs. A slot comes before a slot of a later list
  // when its {empty, magnitude} is not greater, with the magnitude of an empty
  // slot read as all ones, so every list is in stub order and empty slots keep
  // their own order. No level compares. All exchanges are decided from the
  // comparisons between the lists and registered at the first edge, and the
  // slots pass all seven levels through multiplexers before the second.
  // For each count k, the comparisons on one diagonal give how many slots of
  // the first list are among the k that come first, and an exchange swaps for
  // exactly those splits in which the same merge, run on zeros and ones, brings
  // its two wires out of order.

  logic [15:0][21:0] slot;
  logic [15:0] slot_misaligned;
  logic [1:0][7:0][7:0] pair_ahead;
  logic [7:0][7:0] cross_ahead;
  logic [7:0][4:0] pair_count;
  logic [7:0][7:0] final_ahead;
  logic [2:0][15:0] pair_swap;
  logic [15:0][8:0] final_split;
  logic [3:0][15:0] final_swap;

  logic        first_stage;
  logic        first_valid;
  logic        first_start;
  logic [2:0]  first_offset;
  logic [15:0] first_misaligned;
  logic [15:0][21:0] first_slots;
  logic [2:0][15:0] first_pair_swap;
  logic [3:0][15:0] first_final_swap;
  logic        first_clk;
  logic        second_clk;

  logic [7:0][15:0][21:0] level;
  logic [15:0] taken;
  logic [14:0][24:0] merged;

  // two empty slots tie, as if their magnitudes were all ones
  function automatic logic comes_first(input logic [21:0] first, input logic [21:0] second);
    return (first[21] && second[21]) || first[21:17] <= second[21:17];
  endfunction

  // low side of a pair at one level of an odd-even merge of two sorted halves
  function automatic logic low_side(input int index, input int distance, input int size);
    int lane;
    lane = index % size;
    if (distance == size / 2) begin
      return lane < distance;
    end
    return (lane / distance) % 2 == 1 && lane + distance < size;
  endfunction

  // exchanges of a merge of two lists of size slots that find their wires out
  // of order, by level, low wire, count k and slots x of the first list among k
  function automatic logic [3:0][15:0][15:0][8:0] merge_table(input int size);
    logic [15:0] value;
    int distance;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 16; i++) begin
        merge_table[l][i] = '0;
      end
    end
    for (int k = 1; k < 2 * size; k++) begin
      for (int x = 0; x <= size; x++) begin
        if (k - x >= 0 && k - x <= size) begin
          for (int w = 0; w < size; w++) begin
            value[w]        = w >= x;
            value[size + w] = w >= k - x;
          end
          for (int l = 0; size >> l > 0; l++) begin
            distance = size >> l;
            for (int i = 0; i + distance < 2 * size; i++) begin
              if (low_side(i, distance, 2 * size) && value[i] && !value[i+distance]) begin
                merge_table[l][i][k][x] = 1'b1;
                value[i]                = 1'b0;
                value[i+distance]       = 1'b1;
              end
            end
          end
        end
      end
    end
  endfunction

  localparam logic [3:0][15:0][15:0][8:0] PAIR_TABLE  = merge_table(4);
  localparam logic [3:0][15:0][15:0][8:0] FINAL_TABLE = merge_table(8);

  // split[k][x] is set when exactly x of the k slots that come first are from
  // the first list, from ahead[x][y], set when slot x of the first list comes
  // before slot y of the second
  function automatic logic [15:0][8:0] split_code(input logic [7:0][7:0] ahead, input int size);
    logic [9:0] at_least;
    split_code = '0;
    for (int k = 1; k < 2 * size; k++) begin
      for (int x = 0; x <= size + 1; x++) begin
        if (x == 0) begin
          at_least[x] = 1'b1;
        end else if (x > k || x > size) begin
          at_least[x] = 1'b0;
        end else if (k - x >= size) begin
          at_least[x] = 1'b1;
        end else begin
          at_least[x] = ahead[x-1][k-x];
        end
      end
      for (int x = 0; x <= size; x++) begin
        split_code[k][x] = at_least[x] && !at_least[x+1];
      end
    end
  endfunction

  // more than x slots of partitions 0 and 1 come before a slot, from the two
  // thermometer codes in ahead, partition 0 in bits 3:0
  function automatic logic more_ahead(input logic [7:0] ahead, input int x);
    logic more;
    more = 1'b0;
    for (int a = 0; a < 5; a++) begin
      if (x + 1 - a <= 4) begin
        more = more || ((a == 0 || ahead[a-1]) && (x + 1 - a <= 0 || ahead[4+x-a]));
      end
    end
    return more;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // slots and tag check
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        slot[4*p+k] = {!(in_valid && in_strobe[p] && in_stubs[p][24*k+23]),
                       in_stubs[p][24*k +: 4],
                       2'(p),
                       in_stubs[p][24*k+5 +: 14],
                       in_stubs[p][24*k+4]};
        slot_misaligned[4*p+k] = !slot[4*p+k][21] && in_stubs[p][24*k+19 +: 4] != in_tag;
      end
    end
  end

  // first stage: exchanges of both merges, from the raw slots
  // The pairs are not merged in this cycle. Each slot of partitions 2 and 3
  // counts the slots of partitions 0 and 1 that come before it, and finds its
  // place in the merge of 2 and 3 from the slots of the other partition ahead
  // of it (pair_count, one-hot). Entry x of the first pair comes before entry y
  // of the second when more than x slots come before the slot at place y.
  always_comb begin
    int distance;
    logic [1:0][15:0][8:0] pair_split;
    pair_ahead = '0;
    for (int m = 0; m < 2; m++) begin
      for (int x = 0; x < 4; x++) begin
        for (int y = 0; y < 4; y++) begin
          pair_ahead[m][x][y] = comes_first(slot[8*m+x], slot[8*m+4+y]);
        end
      end
      pair_split[m] = split_code(pair_ahead[m], 4);
    end
    for (int l = 0; l < 3; l++) begin
      distance = 4 >> l;
      for (int i = 0; i < 16; i++) begin
        pair_swap[l][i] = low_side(i, distance, 8) && |(PAIR_TABLE[l][i%8] & pair_split[i/8]);
      end
    end

    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        cross_ahead[j][i] = comes_first(slot[i], slot[8+j]);
      end
    end
    for (int u = 0; u < 4; u++) begin
      for (int n = 0; n < 5; n++) begin
        pair_count[u][n]   = (n == 0 || !pair_ahead[1][u][n-1]) && (n == 4 || pair_ahead[1][u][n]);
        pair_count[4+u][n] = (n == 0 || pair_ahead[1][n-1][u]) && (n == 4 || !pair_ahead[1][n][u]);
      end
    end
    final_ahead = '0;
    for (int x = 0; x < 8; x++) begin
      for (int j = 0; j < 8; j++) begin
        for (int n = 0; n < 5; n++) begin
          if (j % 4 + n < 8) begin
            final_ahead[x][j%4+n] = final_ahead[x][j%4+n] || (pair_count[j][n] && more_ahead(cross_ahead[j], x));
          end
        end
      end
    end
    final_split = split_code(final_ahead, 8);
    for (int l = 0; l < 4; l++) begin
      distance = 8 >> l;
      for (int i = 0; i < 16; i++) begin
        final_swap[l][i] = low_side(i, distance, 16) && |(FINAL_TABLE[l][i] & final_split);
      end
    end
  end

  cse_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (in_stage),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slots       <= slot;
    first_misaligned  <= slot_misaligned;
    first_pair_swap   <= pair_swap;
    first_final_swap  <= final_swap;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      first_valid  <= 1'b0;
      first_start  <= 1'b0;
      first_offset <= 3'd0;
    end else begin
      first_stage <= in_stage;
      if (in_stage) begin
        first_valid  <= in_valid;
        first_start  <= in_valid && in_number[2:0] == 3'd0;
        first_offset <= in_number[2:0];
      end
    end
  end

  // second stage: all seven levels, the last slot is dropped
  always_comb begin
    int distance;
    level[0] = first_slots;
    for (int l = 1; l < 8; l++) begin
      distance = (l < 4) ? 8 >> l : 16 >> (l - 3);
      level[l] = level[l-1];
      for (int i = 0; i + distance < 16; i++) begin
        if ((l < 4) ? first_pair_swap[l-1][i] : first_final_swap[l-4][i]) begin
          level[l][i]          = level[l-1][i+distance];
          level[l][i+distance] = level[l-1][i];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      taken[i] = !first_slots[i][21];
    end
    for (int s = 0; s < 15; s++) begin
      merged[s] = {level[7][s][21:17], first_offset, level[7][s][16:0]};
    end
  end

  cse_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (first_stage),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_keys <= merged;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stage   <= 1'b0;
      out_valid   <= 1'b0;
      out_start   <= 1'b0;
      out_offset  <= 3'd0;
      out_count   <= 5'd0;
      align_stage <= 1'b0;
      align_count <= 5'd0;
    end else begin
      out_stage   <= first_stage;
      align_stage <= first_stage && first_valid;
      if (first_stage) begin
        out_valid   <= first_valid;
        out_start   <= first_start;
        out_offset  <= first_offset;
        out_count   <= count_ones(taken);
        align_count <= count_ones(first_misaligned);
      end
    end
  end

  // The merged crossing is checked in the stub order once a crossing.
`ifndef SYNTHESIS
  logic out_sorted;

  logic checks_on;

  cse_check_enable u_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_n),
    .checks_on(checks_on)
  );

  always_comb begin
    out_sorted = 1'b1;
    for (int s = 0; s < 14; s++) begin
      out_sorted &= out_keys[s+1][24] || (!out_keys[s][24] && out_keys[s] <= out_keys[s+1]);
    end
  end

  a_merge_sorted: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !out_stage || out_sorted);
`endif

endmodule
