module ring_miter #(
  parameter bit ANY_RATE = 1'b0
) (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        rst_ring_n,
  input  logic        rst_core_n,
  input  logic [8:0]  ring_in,
  input  logic [3:0]  cfg_ack,
  input  logic [63:0] cfg_rdata_bus,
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

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] REQUEST  = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;

  logic        ring_rise;
  logic        powered;
  logic        core_seen;
  logic        core_seen_now;
  logic [1:0]  core_since;
  logic [1:0]  quiet_edges;
  logic [1:0]  response_edges;

  logic        ring_rst_n;
  logic        core_rst_n;
  logic [15:0] cfg_rdata [4];
  logic        same_state;

  logic [8:0]  gold_ring_out;
  logic [3:0]  gold_cfg_valid;
  logic        gold_cfg_write [4];
  logic [7:0]  gold_cfg_addr [4];
  logic [15:0] gold_cfg_wdata [4];

  logic [8:0]  gate_ring_out;
  logic [3:0]  gate_cfg_valid;
  logic        gate_cfg_write [4];
  logic [7:0]  gate_cfg_addr [4];
  logic [15:0] gate_cfg_wdata [4];

  // clock edges at the formal step
  ring_edges u_edges (
    .clk_ring     (clk_ring),
    .clk_core     (clk_core),
    .ring_req     (gold.ring_req),
    .ring_rise    (ring_rise),
    .powered      (powered),
    .core_seen    (core_seen),
    .core_seen_now(core_seen_now),
    .core_since   (core_since),
    .quiet_edges  (quiet_edges)
  );

  // clk_ring (100 ns) never rises twice without a clk_core (8.316 ns) edge in between
  always_comb begin
    m_ring_rate: assume (ANY_RATE || !ring_rise || core_seen);
  end

  // At power-up the ring reset is held over two clk_ring edges, and both copies hold the same
  // state until then. Every other input is free, both resets included.
  always_comb begin
    m_power_up: assume (powered || !rst_ring_n);
    m_same_start: assume (powered || same_state);
  end

  // the top's reset synchronizers, outside scan
  cse_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .rst_sync_n(core_rst_n)
  );

  cse_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (1'b0),
    .rst_sync_n(ring_rst_n)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cfg_rdata[p] = cfg_rdata_bus[16*p +: 16];
    end
  end

  // design
  ring_controller gold (
    .ring_clk    (clk_ring),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .ring_in     (ring_in),
    .ring_out    (gold_ring_out),
    .cfg_valid   (gold_cfg_valid),
    .cfg_write   (gold_cfg_write),
    .cfg_addr    (gold_cfg_addr),
    .cfg_wdata   (gold_cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .frame_sent  (frame_sent),
    .frame_cut   (frame_cut),
    .slot_strobe (slot_strobe),
    .slot_l1     (slot_l1),
    .slot_resync (slot_resync),
    .slot_unknown(slot_unknown),
    .align_stage (align_stage),
    .align_count (align_count),
    .close       (close),
    .close_excess(close_excess)
  );

  // mutant
  ring_controller_mutant gate (
    .ring_clk    (clk_ring),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .ring_in     (ring_in),
    .ring_out    (gate_ring_out),
    .cfg_valid   (gate_cfg_valid),
    .cfg_write   (gate_cfg_write),
    .cfg_addr    (gate_cfg_addr),
    .cfg_wdata   (gate_cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .frame_sent  (frame_sent),
    .frame_cut   (frame_cut),
    .slot_strobe (slot_strobe),
    .slot_l1     (slot_l1),
    .slot_resync (slot_resync),
    .slot_unknown(slot_unknown),
    .align_stage (align_stage),
    .align_count (align_count),
    .close       (close),
    .close_excess(close_excess)
  );

  // outputs
  always_comb begin
    a_ring_out: assert (gold_ring_out == gate_ring_out);
    a_cfg_valid: assert (gold_cfg_valid == gate_cfg_valid);
    a_cfg_write: assert (gold_cfg_write == gate_cfg_write);
    a_cfg_addr: assert (gold_cfg_addr == gate_cfg_addr);
    a_cfg_wdata: assert (gold_cfg_wdata == gate_cfg_wdata);
  end

  // The invariants below strengthen the induction and are proved with the outputs.
  always_comb begin
    same_state = gold.ring_state == gate.ring_state
                 && gold.rx_count == gate.rx_count
                 && gold.rx_ignore == gate.rx_ignore
                 && gold.rx_write == gate.rx_write
                 && gold.rx_target == gate.rx_target
                 && gold.rx_address == gate.rx_address
                 && gold.rx_high == gate.rx_high
                 && gold.tx_count == gate.tx_count
                 && gold.tx_status == gate.tx_status
                 && gold.tx_data == gate.tx_data
                 && gold.ring_out == gate.ring_out
                 && gold.ring_req == gate.ring_req
                 && gold.req_write == gate.req_write
                 && gold.req_target == gate.req_target
                 && gold.req_address == gate.req_address
                 && gold.req_wdata == gate.req_wdata
                 && gold.u_ack_sync.stage1 == gate.u_ack_sync.stage1
                 && gold.u_ack_sync.stage2 == gate.u_ack_sync.stage2
                 && gold.u_live_sync.stage1 == gate.u_live_sync.stage1
                 && gold.u_live_sync.stage2 == gate.u_live_sync.stage2
                 && gold.u_req_sync.stage1 == gate.u_req_sync.stage1
                 && gold.u_req_sync.stage2 == gate.u_req_sync.stage2
                 && gold.core_state == gate.core_state
                 && gold.core_ack == gate.core_ack
                 && gold.answered == gate.answered
                 && gold.answer_status == gate.answer_status
                 && gold.answer_data == gate.answer_data
                 && gold.answer_age == gate.answer_age
                 && gold.access_write == gate.access_write
                 && gold.access_target == gate.access_target
                 && gold.access_address == gate.access_address
                 && gold.wait_count == gate.wait_count
                 && gold.ack_held == gate.ack_held
                 && gold.rdata_held == gate.rdata_held
                 && gold.cfg_valid == gate.cfg_valid
                 && gold.cfg_write == gate.cfg_write
                 && gold.cfg_addr == gate.cfg_addr
                 && gold.cfg_wdata == gate.cfg_wdata
                 && gold.frame_count == gate.frame_count
                 && gold.l1_count == gate.l1_count
                 && gold.resync_count == gate.resync_count
                 && gold.trunc_count == gate.trunc_count
                 && gold.align_errors == gate.align_errors
                 && gold.fcmd_errors == gate.fcmd_errors
                 && gold.cut_count == gate.cut_count;
  end

  always_comb begin
    a_same_state: assert (same_state);
  end

  // the request seen low by the core, and the acknowledge seen low by the ring
  always_comb begin
    a_request_first: assert (core_since == 2'd0 || !gold.u_req_sync.stage1);
    a_request_seen: assert (core_since < 2'd2 || !gold.req_seen);
    a_core_ack: assert (core_since != 2'd3 || !gold.core_ack);
    a_ack_first: assert (quiet_edges == 2'd0 || !gold.u_ack_sync.stage1);
    a_ack_seen: assert (!quiet_edges[1] || !gold.ack_seen);
  end

  // Each clk_ring cycle from the fall of the request has a core edge, and a response takes
  // four cycles, so the core has seen the request low three times when the ring is idle again.
  // After a ring reset the request falls at the first edge, two edges before the release.
  assign response_edges = (gold.tx_count == 2'd3 && core_seen_now) ? 2'd3 : gold.tx_count + 2'(core_seen_now);

  always_comb begin
    a_state_code: assert (gold.ring_state != 2'd3);
    a_reset_order: assert (!u_ring_reset_sync.stage2 || u_ring_reset_sync.stage1);
    a_releasing: assert (ring_rst_n || !u_ring_reset_sync.stage1 || (!gold.ring_req && core_since >= 2'(core_seen_now)));
    a_idle: assert (gold.ring_state != IDLE || !ring_rst_n || (!gold.ring_req && core_since >= 2'd1 + 2'(core_seen_now)));
    a_request: assert (gold.ring_state != REQUEST || gold.ring_req);
    a_response_count: assert (gold.ring_state == RESPONSE || gold.tx_count == 2'd0);
    a_response: assert (gold.ring_state != RESPONSE || (!gold.ring_req && core_since >= response_edges));
  end

  // a frame taken in from idle: its last symbol comes after two ring edges with the acknowledge low
  always_comb begin
    if (gold.rx_count != 2'd0 && !gold.rx_ignore) begin
      a_frame_idle: assert (gold.ring_state == IDLE && ring_rst_n);
      a_frame_first: assert (gold.rx_count != 2'd1 || core_since >= 2'd2);
      a_frame_first_core: assert (gold.rx_count != 2'd1 || !core_seen_now || core_since == 2'd3);
      a_frame_second: assert (gold.rx_count != 2'd2 || (core_since == 2'd3 && quiet_edges != 2'd0));
      a_frame_last: assert (gold.rx_count != 2'd3 || (core_since == 2'd3 && quiet_edges[1]));
    end
  end

  // an access served by the core, as a response with status 0
  always_comb begin
    c_served: cover (gold_ring_out[8] && gold_ring_out[6:5] == 2'd0);
  end

endmodule
