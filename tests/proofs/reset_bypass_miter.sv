module reset_bypass_miter #(
  parameter bit SHIFT = 1'b0,
  parameter bit EARLY = 1'b0
) (
  input  logic         clk,
  input  logic         bx_tick,
  input  logic         scan_tick,
  input  logic         scan_mode,
  input  logic         rst_bx_n,
  input  logic [111:0] fe_word,
  input  logic         bx_resync
);

  logic tick;
  logic gold_rst_n;
  logic gate_rst_n;
  logic last_scan_mode = 1'b0;
  logic last_gold_rst_n = 1'b0;
  logic checked = 1'b0;
  logic same_domain;

  // scan_mode changes only while clk_bx and clk_scan are low, as in the benches' scan sessions,
  // so every edge of the muxed clock is an edge of the clock that scan_mode selects
  assign tick = scan_mode ? scan_tick : bx_tick;

  // without SHIFT clk_scan has no edge in scan_mode, as the rtl has no chains to shift. with
  // SHIFT it runs, and the domain is compared from its first release outside scan, because on
  // the netlist a shift leaves the scanned pattern in every flop. EARLY compares it as soon as
  // scan_mode falls
  if (!SHIFT) begin : idle
    always_comb begin
      m_scan_idle: assume (!(scan_mode && scan_tick));
    end
  end

  always_ff @(posedge clk) begin
    last_scan_mode  <= scan_mode;
    last_gold_rst_n <= gold_rst_n;
    if (scan_mode) begin
      checked <= 1'b0;
    end else if (!last_scan_mode && gold_rst_n && !last_gold_rst_n) begin
      checked <= 1'b1;
    end
  end

  // design
  cse_reset_sync_enabled gold_sync (
    .clk       (clk),
    .tick      (tick),
    .rst_n     (rst_bx_n),
    .scan_mode (scan_mode),
    .rst_sync_n(gold_rst_n)
  );

  pair_capture_enabled gold (
    .tick           (tick),
    .clk_bx         (clk),
    .rst_bx_n       (gold_rst_n),
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .fe_word        (fe_word),
    .bx_resync      (bx_resync),
    .crossing_valid (),
    .crossing_runs  (),
    .crossing_strips(),
    .crossing_tag   ()
  );

  // mutant
  cse_reset_sync_mutant gate_sync (
    .clk       (clk),
    .tick      (tick),
    .rst_n     (rst_bx_n),
    .scan_mode (scan_mode),
    .rst_sync_n(gate_rst_n)
  );

  pair_capture_enabled gate (
    .tick           (tick),
    .clk_bx         (clk),
    .rst_bx_n       (gate_rst_n),
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .fe_word        (fe_word),
    .bx_resync      (bx_resync),
    .crossing_valid (),
    .crossing_runs  (),
    .crossing_strips(),
    .crossing_tag   ()
  );

  // clk_bx registers, all that the core side reads
  assign same_domain = gold_rst_n == gate_rst_n
                       && gold.next_tag == gate.next_tag
                       && gold.source_valid == gate.source_valid
                       && gold.source_toggle == gate.source_toggle
                       && gold.source_word == gate.source_word
                       && gold.source_tag == gate.source_tag;

  always_comb begin
    a_stages: assert (gold_sync.stage1 == gate_sync.stage1 && gold_sync.stage2 == gate_sync.stage2);
    if (!SHIFT) begin
      a_domain: assert (scan_mode || same_domain);
    end else begin
      a_domain_after_reset: assert (scan_mode || (!checked && !EARLY) || same_domain);
    end
  end

  // stage2 still high in scan_mode means that no reset has fallen since scan_mode rose
  if (!SHIFT) begin : idle_invariants
    always_comb begin
      a_unclocked: assert (gold.source_valid == gate.source_valid
                           && gold.source_toggle == gate.source_toggle
                           && gold.source_word == gate.source_word
                           && gold.source_tag == gate.source_tag);
      a_tag_in_scan: assert (!scan_mode || !gold_sync.stage2 || gold.next_tag == gate.next_tag);
    end
  end

  // mutant reset in scan_mode
  always_comb begin
    c_reset_differs: cover (scan_mode && !rst_bx_n && gold_rst_n != gate_rst_n);
    c_release_differs: cover (scan_mode && rst_bx_n && gold_rst_n != gate_rst_n);
  end

endmodule
