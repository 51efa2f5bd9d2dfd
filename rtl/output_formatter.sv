module output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        slot_strobe,
  input  logic        slot_start,
  input  logic        close,
  input  logic [3:0]  close_slot,
  input  logic        close_short,
  input  logic [3:0]  close_stubs,
  input  logic        read_slot,
  input  logic [63:0] read_data [2],
  input  logic [6:0]  writer_frame [2],
  output logic [3:0]  writer_slots [2],
  output logic        read_enable [2],
  output logic [8:0]  read_address [2],
  output logic [15:0] ser_data,
  output logic        ser_strobe,
  output logic        frame_sent,
  output logic        frame_cut
);

  // strobe edge minus the edge after the capture of the first crossing
  localparam int LEAD = 46;

  logic [6:0]  start_frame;
  logic [3:0]  open_slots;
  logic [3:0]  slots [16];
  logic        short [16];
  logic [3:0]  stubs [16];
  logic [LEAD:1] due;

  logic [6:0]  send_frame;
  logic [6:0]  next_frame;
  logic [3:0]  send_slots;
  logic [15:0] header;
  logic        sending;
  logic [6:0]  current;
  logic [4:0]  words;
  logic [4:0]  position;
  logic [4:0]  next_position;
  logic [47:0] line;
  logic [63:0] selected;

  logic [2:0]  current_word;
  logic        read_current;
  logic        read_second;
  logic        read_first;
  logic        read_following;

  // frame starts and lengths
  // a frame's length is held as 8 slots until the next start is seen, so the
  // table always bounds the words that will be sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_frame <= 7'd0;
      open_slots  <= 4'd0;
      for (int i = 0; i < 16; i++) begin
        slots[i] <= 4'd8;
        short[i] <= 1'b0;
        stubs[i] <= 4'd0;
      end
    end else begin
      if (slot_strobe) begin
        if (slot_start) begin
          start_frame                 <= start_frame + 7'd1;
          open_slots                  <= 4'd1;
          slots[start_frame[3:0]]     <= 4'd8;
          if (open_slots != 4'd0) begin
            slots[start_frame[3:0] - 4'd1] <= open_slots;
          end
        end else if (open_slots != 4'd0 && open_slots != 4'd8) begin
          open_slots <= open_slots + 4'd1;
        end
      end
      if (close) begin
        short[close_slot] <= close_short;
        stubs[close_slot] <= close_stubs;
      end
    end
  end

  assign writer_slots[0] = slots[writer_frame[0][3:0]];
  assign writer_slots[1] = slots[writer_frame[1][3:0]];

  // strobe times
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= {slot_strobe && slot_start, due[LEAD:2]};
    end
  end

  // output words
  assign next_frame    = send_frame + 7'd1;
  assign send_slots    = slots[send_frame[3:0]];
  assign header        = {send_slots + {send_slots, 1'b0}, stubs[send_frame[3:0]], short[send_frame[3:0]], send_frame[5:0]};
  assign next_position = position + 5'd1;
  assign selected      = read_data[current[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_data   <= 16'd0;
      ser_strobe <= 1'b0;
      send_frame <= 7'd0;
      sending    <= 1'b0;
      current    <= 7'd0;
      words      <= 5'd0;
      position   <= 5'd0;
      line       <= 48'd0;
      frame_sent <= 1'b0;
      frame_cut  <= 1'b0;
    end else begin
      frame_sent <= due[1];
      frame_cut  <= due[1] && send_slots != 4'd8;
      if (due[1]) begin
        ser_strobe <= 1'b1;
        ser_data   <= header;
        send_frame <= next_frame;
        sending    <= 1'b1;
        current    <= send_frame;
        words      <= send_slots + {send_slots, 1'b0};
        position   <= 5'd0;
      end else begin
        ser_strobe <= 1'b0;
        if (sending && next_position < words) begin
          position <= next_position;
          if (next_position[1:0] == 2'd1) begin
            ser_data <= selected[63:48];
            line     <= selected[47:0];
          end else begin
            ser_data <= line[47:32];
            line     <= {line[31:0], 16'd0};
          end
        end else begin
          sending  <= 1'b0;
          ser_data <= 16'd0;
        end
      end
    end
  end

  // buffer reads
  // word b of a frame is read at the one slot among the four edges before
  // the cycle in which its first output word is taken, so every read falls
  // in a slot and reads of different frames in one buffer never meet
  assign current_word   = 3'((position + 5'd5) >> 2);
  assign read_current   = read_slot && sending && current_word <= 3'd5 && {current_word, 2'b10} <= words;
  assign read_second    = read_slot && due[1] && send_slots >= 4'd2;
  assign read_first     = read_slot && !due[1] && (due[2] || due[3] || due[4] || due[5]);
  assign read_following = read_slot && ((due[1] && (due[4] || due[5])) || (due[2] && due[5]));

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      read_enable[q]  = 1'b0;
      read_address[q] = 9'd0;
      if (read_current && current[0] == q[0]) begin
        read_enable[q]  = 1'b1;
        read_address[q] = {current[6:1], current_word};
      end
      if (read_second && send_frame[0] == q[0]) begin
        read_enable[q]  = 1'b1;
        read_address[q] = {send_frame[6:1], 3'd1};
      end
      if (read_first && send_frame[0] == q[0]) begin
        read_enable[q]  = 1'b1;
        read_address[q] = {send_frame[6:1], 3'd0};
      end
      if (read_following && next_frame[0] == q[0]) begin
        read_enable[q]  = 1'b1;
        read_address[q] = {next_frame[6:1], 3'd0};
      end
    end
  end

`ifndef SYNTHESIS
  logic checks_on;

  cse_check_enable u_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (rst_n),
    .checks_on(checks_on)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(read_current && read_second && current[0] == send_frame[0]))
    else $error("two reads of one frame buffer in one slot");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(read_current && (read_first || read_following)
      && current[0] == (read_first ? send_frame[0] : next_frame[0])))
    else $error("two reads of one frame buffer in one slot");
`endif

endmodule
