module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic [3:0]  cfg_valid,
  output logic        cfg_write [4],
  output logic [7:0]  cfg_addr [4],
  output logic [15:0] cfg_wdata [4],
  input  logic [3:0]  cfg_ack,
  input  logic [15:0] cfg_rdata [4],
  input  logic        frame_sent,
  input  logic        frame_cut,
  input  logic        slot_strobe,
  input  logic        slot_l1,
  input  logic        slot_resync,
  input  logic        slot_unknown,
  input  logic        align_stage,
  input  logic [4:0]  align_count,
  input  logic        close,
  input  logic [7:0]  close_excess
);

  localparam logic [15:0] DESIGN_ID = 16'h5CE0;
  localparam logic [1:0]  DONE      = 2'd0;
  localparam logic [1:0]  NO_ANSWER = 2'd1;
  localparam logic [1:0]  REFUSED   = 2'd2;
  localparam logic [1:0]  BAD       = 2'd3;

  typedef enum logic [1:0] {RING_IDLE, RING_REQUEST, RING_RESPONSE} ring_state_t;
  typedef enum logic [1:0] {CORE_START, CORE_IDLE, CORE_BUS, CORE_DONE} core_state_t;

  ring_state_t ring_state;
  logic [1:0]  rx_count;
  logic        rx_ignore;
  logic        rx_write;
  logic [2:0]  rx_target;
  logic [7:0]  rx_address;
  logic [7:0]  rx_high;
  logic        rx_complete;
  logic [1:0]  tx_count;
  logic [1:0]  tx_status;
  logic [15:0] tx_data;

  logic        ring_req;
  logic        req_clear_n;
  logic        req_write;
  logic [2:0]  req_target;
  logic [7:0]  req_address;
  logic [15:0] req_wdata;
  logic        ack_seen;

  logic        core_live;
  core_state_t core_state;
  logic        req_seen;
  logic        core_ack;
  logic        answered;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;
  logic        access_write;
  logic [2:0]  access_target;
  logic [7:0]  access_address;
  logic [2:0]  wait_count;
  logic [3:0]  ack_held;
  logic [15:0] rdata_held [4];
  logic        answer_now;
  logic [1:0]  answer_next_status;
  logic [15:0] answer_next_data;
  logic        answer_load;
  logic [1:0]  answer_store_status;
  logic [15:0] answer_store_data;
  logic [1:0]  answer_age;
  logic        top_access;
  logic [15:0] top_read;
  logic        clear [8];
  logic [15:0] frame_count;
  logic [15:0] l1_count;
  logic [15:0] resync_count;
  logic [15:0] trunc_count;
  logic [15:0] align_errors;
  logic [15:0] fcmd_errors;
  logic [15:0] cut_count;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ring receiver
  assign rx_complete = rx_count == 2'd3 && !ring_in[8];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_count   <= 2'd0;
      rx_ignore  <= 1'b0;
      rx_write   <= 1'b0;
      rx_target  <= 3'd0;
      rx_address <= 8'd0;
      rx_high    <= 8'd0;
    end else if (ring_in[8]) begin
      rx_count  <= 2'd1;
      rx_ignore <= ring_state != RING_IDLE;
      rx_write  <= ring_in[7];
      rx_target <= ring_in[2:0];
    end else if (rx_count == 2'd1) begin
      rx_count   <= 2'd2;
      rx_address <= ring_in[7:0];
    end else if (rx_count == 2'd2) begin
      rx_count <= 2'd3;
      rx_high  <= ring_in[7:0];
    end else if (rx_count == 2'd3) begin
      rx_count <= 2'd0;
    end
  end

  // ring side of the handshake
  // the fields reset synchronously, so they change only at clk_ring edges and
  // stay valid for a full ring cycle after the request could have been seen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_write   <= 1'b0;
      req_target  <= 3'd0;
      req_address <= 8'd0;
      req_wdata   <= 16'd0;
    end else if (ring_state == RING_IDLE && rx_complete && !rx_ignore) begin
      req_write   <= rx_write;
      req_target  <= rx_target;
      req_address <= rx_address;
      req_wdata   <= {rx_high, ring_in[7:0]};
    end
  end

  // a ring reset clears the request at the next ring edge, so that a request
  // already passed stays high for the core to see until then; it clears at once
  // only while the core domain is in reset too, as at power-up, so that a core
  // that leaves a shorter reset before the first ring edge never sees the ring
  // side's power-up state
  assign req_clear_n = ring_rst_n | core_rst_n;

  always_ff @(posedge ring_clk or negedge req_clear_n) begin
    if (!req_clear_n) begin
      ring_req <= 1'b0;
    end else if (!ring_rst_n) begin
      ring_req <= 1'b0;
    end else if (ring_state == RING_IDLE && rx_complete && !rx_ignore && rx_target <= 3'd4 && !ack_seen) begin
      ring_req <= 1'b1;
    end else if (ring_state == RING_REQUEST && !ring_req && !ack_seen) begin
      ring_req <= 1'b1;
    end else if (ring_req && ack_seen) begin
      ring_req <= 1'b0;
    end
  end

  cse_sync u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ack),
    .q    (ack_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      tx_count   <= 2'd0;
      tx_status  <= DONE;
      tx_data    <= 16'd0;
      ring_out   <= 9'd0;
    end else begin
      ring_out <= 9'd0;
      case (ring_state)
        RING_IDLE: begin
          if (rx_complete && !rx_ignore) begin
            if (rx_target > 3'd4) begin
              ring_state <= RING_RESPONSE;
              tx_status  <= BAD;
              tx_data    <= 16'd0;
            end else begin
              ring_state <= RING_REQUEST;
            end
          end
        end
        RING_REQUEST: begin
          if (ring_req && ack_seen) begin
            ring_state <= RING_RESPONSE;
            tx_status  <= answer_status;
            tx_data    <= answer_data;
          end
        end
        default: begin
          tx_count <= tx_count + 2'd1;
          case (tx_count)
            2'd0:    ring_out <= {1'b1, req_write, tx_status, 2'b00, req_target};
            2'd1:    ring_out <= {1'b0, req_address};
            2'd2:    ring_out <= {1'b0, tx_data[15:8]};
            default: ring_out <= {1'b0, tx_data[7:0]};
          endcase
          if (tx_count == 2'd3) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // core side of the handshake
  // the request synchronizer, the answer and its answered flag are not reset,
  // so a core reset never repeats an access nor refuses one already made
  // the other core-side registers reset synchronously on core_live, a copy of the
  // core reset taken at clk_core edges, so that the answer and its flag load only
  // from values that change at clk_core edges
  cse_sync u_live_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_live)
  );

  cse_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (ring_req),
    .q    (req_seen)
  );

  assign top_access = access_target == 3'd4;

  always_comb begin
    answer_now         = 1'b0;
    answer_next_status = DONE;
    answer_next_data   = 16'd0;
    case (core_state)
      CORE_START: begin
        answer_now         = req_seen && !answered;
        answer_next_status = REFUSED;
      end
      CORE_BUS: begin
        if (top_access) begin
          answer_now       = 1'b1;
          answer_next_data = access_write ? 16'd0 : top_read;
        end else if (ack_held[access_target[1:0]]) begin
          answer_now       = 1'b1;
          answer_next_data = access_write ? 16'd0 : rdata_held[access_target[1:0]];
        end else if (wait_count == 3'd7) begin
          answer_now         = 1'b1;
          answer_next_status = NO_ANSWER;
        end
      end
      default: begin
      end
    endcase
  end

  // core_live shows a core reset only two edges after it falls, so an answer stored at those
  // edges came after the reset and is replaced by a refusal at the first edge that sees it;
  // the acknowledge waits until no answer is that young
  assign answer_load         = answer_now || (!core_live && answer_age != 2'b00);
  assign answer_store_status = core_live ? answer_next_status : REFUSED;
  assign answer_store_data   = core_live ? answer_next_data : 16'd0;

  always_ff @(posedge core_clk) begin
    if (!req_seen) begin
      answered <= 1'b0;
    end else if (answer_load) begin
      answered <= 1'b1;
    end
    if (answer_load) begin
      answer_status <= answer_store_status;
      answer_data   <= answer_store_data;
    end
    answer_age <= {answer_age[0], answer_now};
  end

  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      core_state     <= CORE_START;
      core_ack       <= 1'b0;
      wait_count     <= 3'd0;
      access_write   <= 1'b0;
      access_target  <= 3'd0;
      access_address <= 8'd0;
      cfg_valid      <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        cfg_write[p] <= 1'b0;
        cfg_addr[p]  <= 8'd0;
        cfg_wdata[p] <= 16'd0;
      end
    end else begin
      cfg_valid <= 4'd0;
      case (core_state)
        CORE_START: begin
          if (req_seen) begin
            core_state <= CORE_DONE;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_seen) begin
            core_state     <= CORE_BUS;
            wait_count     <= 3'd0;
            access_write   <= req_write;
            access_target  <= req_target;
            access_address <= req_address;
            for (int p = 0; p < 4; p++) begin
              if (req_target == 3'(p)) begin
                cfg_write[p] <= req_write;
                cfg_addr[p]  <= req_address;
                cfg_wdata[p] <= req_wdata;
              end
            end
          end
        end
        CORE_BUS: begin
          wait_count <= wait_count + 3'd1;
          // cfg_valid follows the fields by a cycle, which gives the fields two cycles to the partitions
          if (wait_count == 3'd0 && !top_access) begin
            cfg_valid[access_target[1:0]] <= 1'b1;
          end
          if (answer_now) begin
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
      core_ack <= core_state == CORE_DONE && req_seen && answer_age == 2'b00;
    end
  end

  // answers registered beside each partition, a cycle inside the timeout
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      ack_held <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        rdata_held[p] <= 16'd0;
      end
    end else begin
      ack_held <= cfg_ack;
      for (int p = 0; p < 4; p++) begin
        rdata_held[p] <= cfg_rdata[p];
      end
    end
  end

  // top registers
  always_comb begin
    case (access_address)
      8'h00:   top_read = DESIGN_ID;
      8'h01:   top_read = frame_count;
      8'h02:   top_read = l1_count;
      8'h03:   top_read = resync_count;
      8'h04:   top_read = trunc_count;
      8'h05:   top_read = align_errors;
      8'h06:   top_read = fcmd_errors;
      8'h07:   top_read = cut_count;
      default: top_read = 16'd0;
    endcase
    for (int i = 0; i < 8; i++) begin
      clear[i] = core_state == CORE_BUS && top_access && access_write && access_address == 8'(i);
    end
  end

  // a clear and an increment in the same cycle leave 0
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      frame_count  <= 16'd0;
      l1_count     <= 16'd0;
      resync_count <= 16'd0;
      trunc_count  <= 16'd0;
      align_errors <= 16'd0;
      fcmd_errors  <= 16'd0;
      cut_count    <= 16'd0;
    end else begin
      if (clear[1]) begin
        frame_count <= 16'd0;
      end else if (frame_sent) begin
        frame_count <= frame_count + 16'd1;
      end
      if (clear[2]) begin
        l1_count <= 16'd0;
      end else if (slot_strobe && slot_l1) begin
        l1_count <= l1_count + 16'd1;
      end
      if (clear[3]) begin
        resync_count <= 16'd0;
      end else if (slot_strobe && slot_resync) begin
        resync_count <= resync_count + 16'd1;
      end
      if (clear[4]) begin
        trunc_count <= 16'd0;
      end else if (close) begin
        trunc_count <= saturate(trunc_count, close_excess);
      end
      if (clear[5]) begin
        align_errors <= 16'd0;
      end else if (align_stage) begin
        align_errors <= saturate(align_errors, 8'(align_count));
      end
      if (clear[6]) begin
        fcmd_errors <= 16'd0;
      end else if (slot_strobe && slot_unknown) begin
        fcmd_errors <= saturate(fcmd_errors, 8'd1);
      end
      if (clear[7]) begin
        cut_count <= 16'd0;
      end else if (frame_cut) begin
        cut_count <= saturate(cut_count, 8'd1);
      end
    end
  end

`ifndef SYNTHESIS
  logic checks_on;

  cse_check_enable u_check_enable (
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n),
    .checks_on(checks_on)
  );

  // the field paths to the partitions are timed over two cycles
  for (genvar p = 0; p < 4; p++) begin : g_field_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      cfg_valid[p] |-> $stable(cfg_write[p]) && $stable(cfg_addr[p]) && $stable(cfg_wdata[p]))
      else $error("configuration fields of partition %0d changed with cfg_valid", p);
  end

  // the answer and its flag have no reset, so an input that changes between clk_core edges
  // would race the next edge
  realtime core_edge_time = 0.0;
  logic [19:0] answer_inputs;

  assign answer_inputs = {req_seen, answer_load, answer_store_status, answer_store_data};

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(answer_inputs) begin
    a_answer_at_edges: assert (!checks_on || $realtime == core_edge_time)
      else $error("inputs of the answer registers changed at %0.3f ns, between clk_core edges", $realtime);
  end
`endif

endmodule
