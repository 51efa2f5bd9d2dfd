`timescale 1ns/1ps

`include "bench_checks_on.sv"

module cse_pair_tb;

  localparam int DEPTH = 16384;
  localparam int RING = 64;
  localparam int MAX_SLOTS = 65536;
  localparam int LATENCY = 14;
  localparam int MAX_MESSAGES = 30;
  localparam logic [31:0] MAGIC = 32'h5CE0CA5E;

  localparam logic [1:0] MUST_NOT = 2'd0;
  localparam logic [1:0] MUST = 2'd1;
  localparam logic [1:0] EITHER = 2'd3;

  localparam logic [3:0] EVENT_CORE_RESET = 4'd1;
  localparam logic [3:0] EVENT_BX_RESET = 4'd2;
  localparam logic [3:0] EVENT_CFG = 4'd3;
  localparam logic [3:0] EVENT_SCAN = 4'd4;

  logic         clk_core = 1'b0;
  logic         clk_bx = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_bx_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [111:0] fe_word = '0;
  logic         bx_resync = 1'b0;
  logic [95:0]  stub_word;
  logic         stub_strobe;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [15:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [15:0]  cfg_rdata;

  cse_pair dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_word    (fe_word),
    .bx_resync  (bx_resync),
    .stub_word  (stub_word),
    .stub_strobe(stub_strobe),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // case file
  logic [255:0] cases [DEPTH];
  string        test;
  realtime      period_ns;
  realtime      quarter;
  realtime      scan_period_ns;
  realtime      bx_shift;
  int           record_count;
  int           event_count;
  int           slot_count;
  int           last_edge = 0;
  int           labels;
  int           scan_cycles;

  // stimulus pointers
  int           record_index;
  int           repeat_index;
  int           event_index;
  int           next_slot;
  logic [31:0]  noise = 32'h1F2E3D4C;

  // expected crossings by slot
  logic [95:0]  expected_word [RING];
  logic [95:0]  expected_alternate [RING];
  logic [1:0]   expected_flag [RING];
  bit           must [MAX_SLOTS];
  bit           delivered [MAX_SLOTS];

  // scan session due before the next edge
  bit           scan_due;
  bit           scan_capture_bx;
  int           scan_first;
  int           scan_second;

  // The design's assertions of a domain are off from the rise of scan_mode until that domain's
  // reset falls outside scan (cse_check_enable). The bench follows the same rule at the ports and
  // fails a run that ends with either domain's assertions off.
  bit           core_checks_on;
  bit           bx_checks_on;
  real          core_checks_off_at;
  real          bx_checks_off_at;

  // reset tracking, as the design sees each edge
  int           core_count;
  int           bx_count;
  bit           core_in_reset;

  // configuration requests, as driven and as sampled at the last two edges
  bit           drive_valid;
  bit           drive_ack;
  logic [15:0]  drive_rdata;
  bit           drive_rdata_free;
  bit           request_now;
  bit           request_now_accepted;
  bit           request_now_ack;
  logic [15:0]  request_now_rdata;
  bit           request_now_rdata_free;
  bit           request_last;
  bit           request_last_accepted;
  bit           request_last_ack;
  logic [15:0]  request_last_rdata;
  bit           request_last_rdata_free;

  // figures
  int           errors;
  int           strobes;
  int           last_strobe;
  int           worst_spacing;
  int           worst_latency;
  int           lost;
  int           crossings_checked;
  int           acks_checked;
  int           races_before;
  int           races_after;
  int           scan_sessions;

  function automatic logic [95:0] retag(input logic [95:0] word, input logic [3:0] tag);
    for (int slot = 0; slot < 4; slot++) begin
      if (word[24*slot+23]) begin
        word[24*slot+19 +: 4] = tag;
      end
    end
    return word;
  endfunction

  function automatic bit checked(input logic [1:0] flag);
    return flag == MUST || flag == EITHER;
  endfunction

  function automatic bit expected(input int slot, input logic [95:0] word);
    return expected_word[slot % RING] == word
           || (expected_flag[slot % RING] == EITHER && expected_alternate[slot % RING] == word);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR %s", message);
    end
  endtask

  // printed whatever the count of earlier errors, since it is judged at the end of the run
  task automatic report_checks_off(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic step_noise();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  endtask

  // next slot's crossing, driven just after the clk_bx edge before it
  task automatic drive_slot();
    logic [255:0] record;
    logic [95:0]  word;
    logic [95:0]  alternate;
    logic [3:0]   tag;
    logic [15:0]  repeats;
    int           slot;

    slot = next_slot;
    next_slot++;
    if (slot >= slot_count) begin
      step_noise();
      fe_word = {noise, noise, noise, noise[15:0]} & ~112'h8000_8000_8000_8000;
      bx_resync = 1'b0;
      return;
    end
    record = cases[record_index];
    repeats = record[226:211];
    tag = record[230:227] + repeat_index[3:0];
    word = retag(record[210:115], tag);
    fe_word = record[111:0];
    bx_resync = repeat_index == 0 ? record[112] : 1'b0;
    expected_word[slot % RING] = word;
    expected_flag[slot % RING] = record[114:113];
    must[slot] = checked(record[114:113]);
    delivered[slot] = 1'b0;

    // the result of the value after the write is on the next line
    alternate = word;
    if (record[114:113] == EITHER) begin
      alternate = retag(cases[record_index + 1][210:115], tag);
      if (alternate == word || repeats != 0) begin
        fail($sformatf("slot %0d: either of two results, but they are equal or repeated", slot));
      end
    end
    expected_alternate[slot % RING] = alternate;

    if (repeat_index < int'(repeats)) begin
      repeat_index++;
    end else begin
      repeat_index = 0;
      record_index += record[114:113] == EITHER ? 2 : 1;
    end
  endtask

  // events for the edge after this cycle
  task automatic drive_events(input int edge_number);
    logic [255:0] record;

    step_noise();
    cfg_valid = 1'b0;
    cfg_write = noise[0];
    cfg_addr = noise[8:1];
    cfg_wdata = noise[24:9];
    drive_valid = 1'b0;
    while (event_index < 1 + record_count + event_count) begin
      record = cases[event_index];
      if (int'(record[23:0]) > edge_number) begin
        break;
      end
      if (int'(record[23:0]) < edge_number) begin
        fail($sformatf("event %0d of edge %0d is out of order", event_index, record[23:0]));
      end
      // events after a scan session wait until it has run
      if (record[27:24] == EVENT_SCAN) begin
        scan_due = 1'b1;
        scan_capture_bx = record[28];
        scan_first = int'(record[52:37]);
        scan_second = int'(record[69:54]);
        event_index++;
        break;
      end
      case (record[27:24])
        EVENT_CORE_RESET: rst_core_n = record[28];
        EVENT_BX_RESET: rst_bx_n = record[28];
        EVENT_CFG: begin
          cfg_valid = 1'b1;
          cfg_write = record[28];
          cfg_addr = record[36:29];
          cfg_wdata = record[52:37];
          drive_valid = 1'b1;
          drive_ack = record[53];
          drive_rdata = record[69:54];
          drive_rdata_free = record[70];
        end
        default: fail($sformatf("unknown event kind %0d", record[27:24]));
      endcase
      event_index++;
    end
  endtask

  // what the design takes at a rising edge
  task automatic sample_edge(input int edge_number);
    core_count = rst_core_n ? core_count + 1 : 0;
    core_in_reset = core_count <= 2;

    request_last = request_now;
    request_last_accepted = request_now_accepted;
    request_last_ack = request_now_ack;
    request_last_rdata = request_now_rdata;
    request_last_rdata_free = request_now_rdata_free;
    request_now = cfg_valid;
    request_now_accepted = cfg_valid && !core_in_reset;
    request_now_ack = drive_valid && drive_ack;
    request_now_rdata = drive_rdata;
    request_now_rdata_free = drive_rdata_free;

    if (edge_number % 3 == 0) begin
      bx_count = rst_bx_n ? bx_count + 1 : 0;
      if (edge_number / 3 < slot_count && bx_count < 3 && expected_flag[(edge_number / 3) % RING] != MUST_NOT) begin
        fail($sformatf("case file expects slot %0d while clk_bx is in reset", edge_number / 3));
      end
    end
  endtask

  task automatic match_strobe(input int edge_number);
    int newest;
    int found;

    newest = edge_number / 3;
    if (newest >= slot_count) begin
      newest = slot_count - 1;
    end
    found = -1;
    if (stub_word != '0) begin
      for (int slot = newest; slot >= 0 && slot > newest - 16; slot--) begin
        if (must[slot] && !delivered[slot] && expected(slot, stub_word)) begin
          found = slot;
          break;
        end
      end
    end else begin
      for (int slot = newest - 15; slot <= newest; slot++) begin
        if (slot >= 0 && must[slot] && !delivered[slot] && expected(slot, '0)) begin
          found = slot;
          break;
        end
      end
    end
    if (found >= 0) begin
      delivered[found] = 1'b1;
      if (stub_word != '0 && edge_number - 3 * found > worst_latency) begin
        worst_latency = edge_number - 3 * found;
      end
    end
    strobes++;
    if (last_strobe >= 0 && edge_number - last_strobe > worst_spacing) begin
      worst_spacing = edge_number - last_strobe;
    end
    last_strobe = edge_number;
  endtask

  // outputs in the cycle after a rising edge
  task automatic check_cycle(input int edge_number);
    bit   in_reset;
    bit   slot_due;
    int   slot;
    logic [1:0] flag;
    logic [95:0] word;
    bit   ack_due;

    in_reset = core_in_reset || !rst_core_n;
    if (in_reset && (stub_strobe !== 1'b0 || stub_word !== '0 || cfg_ack !== 1'b0 || cfg_rdata !== '0)) begin
      fail($sformatf("edge %0d: outputs not 0 in core reset (strobe %b, ack %b, stub_word %h, cfg_rdata %h)",
                     edge_number, stub_strobe, cfg_ack, stub_word, cfg_rdata));
    end
    if (stub_strobe !== 1'b1 && stub_word !== '0) begin
      fail($sformatf("edge %0d: stub_word %h with stub_strobe %b", edge_number, stub_word, stub_strobe));
    end
    if (cfg_ack !== 1'b1 && cfg_rdata !== '0) begin
      fail($sformatf("edge %0d: cfg_rdata %h with cfg_ack %b", edge_number, cfg_rdata, cfg_ack));
    end

    // stubs at exactly the partition latency
    slot_due = edge_number >= LATENCY && (edge_number - LATENCY) % 3 == 0 && (edge_number - LATENCY) / 3 < slot_count;
    slot = (edge_number - LATENCY) / 3;
    flag = slot_due ? expected_flag[slot % RING] : MUST_NOT;
    word = slot_due ? expected_word[slot % RING] : '0;
    if (slot_due && checked(flag) && in_reset) begin
      fail($sformatf("case file expects slot %0d during core reset", slot));
    end
    if (stub_strobe === 1'b1) begin
      match_strobe(edge_number);
    end
    if (!slot_due) begin
      if (stub_strobe !== 1'b0) begin
        fail($sformatf("edge %0d: stub_strobe %b out of the crossing spacing", edge_number, stub_strobe));
      end
    end else if (flag == MUST_NOT) begin
      if (stub_strobe !== 1'b0) begin
        fail($sformatf("edge %0d: slot %0d was not processed, but stub_strobe %b with stub_word %h",
                       edge_number, slot, stub_strobe, stub_word));
      end
    end else if (flag == EITHER) begin
      crossings_checked++;
      if (stub_strobe === 1'b1 && stub_word === word) begin
        races_before++;
      end else if (stub_strobe === 1'b1 && stub_word === expected_alternate[slot % RING]) begin
        races_after++;
      end else begin
        fail($sformatf("edge %0d: slot %0d expects stub_strobe 1, stub_word %h or %h; got %b, %h",
                       edge_number, slot, word, expected_alternate[slot % RING], stub_strobe, stub_word));
      end
    end else if (flag == MUST || stub_strobe !== 1'b0) begin
      crossings_checked++;
      if (stub_strobe !== 1'b1 || stub_word !== word) begin
        fail($sformatf("edge %0d: slot %0d expects stub_strobe 1, stub_word %h; got %b, %h",
                       edge_number, slot, word, stub_strobe, stub_word));
      end
    end

    // acknowledge two cycles after each accepted request
    ack_due = request_last && request_last_accepted && !core_in_reset && rst_core_n;
    if (ack_due != request_last_ack) begin
      fail($sformatf("edge %0d: case file and bench disagree on the acknowledge", edge_number));
    end
    if (ack_due) begin
      acks_checked++;
      if (cfg_ack !== 1'b1 || (!request_last_rdata_free && cfg_rdata !== request_last_rdata)) begin
        fail($sformatf("edge %0d: cfg request at edge %0d expects cfg_ack 1, cfg_rdata %h; got %b, %h",
                       edge_number, edge_number - 1, request_last_rdata, cfg_ack, cfg_rdata));
      end
    end else if (cfg_ack !== 1'b0) begin
      fail($sformatf("edge %0d: cfg_ack %b without an accepted request at edge %0d",
                     edge_number, cfg_ack, edge_number - 1));
    end
  endtask

  // both functional clocks stay low through the session, and scan_mode and scan_en change only
  // while clk_scan is low; nothing is judged until the resets that follow have acted, because on
  // a netlist the chains really shift
  task automatic scan_shift(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      step_noise();
      scan_in = noise[15:0];
      #(scan_period_ns / 2.0);
      clk_scan = 1'b1;
      #(scan_period_ns / 2.0);
      clk_scan = 1'b0;
    end
  endtask

  task automatic scan_session();
    scan_mode = 1'b1;
    #(scan_period_ns / 2.0);
    scan_en = 1'b1;
    scan_shift(scan_first);
    #(scan_period_ns / 2.0);
    scan_en = 1'b0;
    #(scan_period_ns / 2.0);
    scan_mode = 1'b0;
    #(scan_period_ns / 2.0);

    // capture
    if (scan_capture_bx) begin
      clk_bx = 1'b1;
    end else begin
      clk_core = 1'b1;
    end
    #(period_ns / 2.0);
    clk_bx = 1'b0;
    clk_core = 1'b0;
    #(scan_period_ns / 2.0);

    scan_mode = 1'b1;
    #(scan_period_ns / 2.0);
    scan_en = 1'b1;
    scan_shift(scan_second);
    #(scan_period_ns / 2.0);
    scan_en = 1'b0;
    #(scan_period_ns / 2.0);
    scan_mode = 1'b0;
    scan_in = '0;
    #(scan_period_ns / 2.0);
    scan_sessions++;
  endtask

  bench_checks_on u_core_checks (
    .scan_mode(scan_mode),
    .rst_n    (rst_core_n),
    .checks_on(core_checks_on),
    .off_at   (core_checks_off_at)
  );

  bench_checks_on u_bx_checks (
    .scan_mode(scan_mode),
    .rst_n    (rst_bx_n),
    .checks_on(bx_checks_on),
    .off_at   (bx_checks_off_at)
  );

  // clk_bx moved against clk_core, only when asked for
  task automatic drive_bx(input logic level);
    if (bx_shift == 0.0) begin
      clk_bx = level;
    end else begin
      fork
        #(bx_shift) clk_bx = level;
      join_none
    end
  endtask

  // generous bound on the run, armed once the case file gives its length
  initial begin : watchdog
    wait (last_edge > 0);
    #((last_edge + 1000) * period_ns * 2.0 + scan_cycles * scan_period_ns * 2.0);
    $display("ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.316;
    end
    quarter = period_ns / 4.0;
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) begin
      scan_period_ns = 40.0;
    end
    if ($value$plusargs("bx_shift_ps=%f", bx_shift)) begin
      bx_shift = bx_shift / 1000.0;
    end else begin
      bx_shift = 0.0;
    end

    // clk_bx delayed by a quarter cycle or more would sample the next crossing, which is driven
    // a quarter cycle after the edge
    if (bx_shift < 0.0 || bx_shift >= quarter) begin
      $display("ERROR bx_shift_ps must be from 0 to below a quarter of the clk_core period");
      $display("BENCH FAIL");
      $finish;
    end

    for (int index = 0; index < DEPTH; index++) begin
      cases[index] = '0;
    end
    $readmemh({"tests/cases/pair_", test, ".hex"}, cases);
    if (cases[0][255:224] != MAGIC) begin
      $display("ERROR no case file for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    record_count = int'(cases[0][31:0]);
    event_count = int'(cases[0][63:32]);
    slot_count = int'(cases[0][95:64]);
    last_edge = int'(cases[0][127:96]);
    labels = int'(cases[0][143:128]);
    scan_cycles = int'(cases[0][175:144]);
    if (slot_count > MAX_SLOTS || 1 + record_count + event_count > DEPTH) begin
      $display("ERROR case file for test %s exceeds the bench's tables", test);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d crossings, %0d core cycles, NUM_LABELS %0d expected, clk_core %0.3f ns",
             test, slot_count, last_edge + 1, labels, period_ns);

    record_index = 1;
    repeat_index = 0;
    event_index = 1 + record_count;
    next_slot = 0;
    core_count = 0;
    bx_count = 0;
    core_in_reset = 1'b1;
    drive_valid = 1'b0;
    drive_ack = 1'b0;
    drive_rdata = '0;
    drive_rdata_free = 1'b0;
    request_now = 1'b0;
    request_now_accepted = 1'b0;
    request_now_ack = 1'b0;
    request_now_rdata = '0;
    request_now_rdata_free = 1'b0;
    errors = 0;
    strobes = 0;
    last_strobe = -1;
    worst_spacing = 0;
    worst_latency = 0;
    lost = 0;
    crossings_checked = 0;
    acks_checked = 0;
    races_before = 0;
    races_after = 0;
    scan_sessions = 0;
    scan_due = 1'b0;
    for (int slot = 0; slot < RING; slot++) begin
      expected_flag[slot] = MUST_NOT;
      expected_word[slot] = '0;
      expected_alternate[slot] = '0;
    end

    // both resets fall before the first edge, so they act on any start state
    #(quarter);
    drive_events(0);
    drive_slot();
    #(quarter);

    for (int edge_number = 0; edge_number <= last_edge; edge_number++) begin
      clk_core = 1'b1;
      if (edge_number % 3 == 0) begin
        drive_bx(1'b1);
      end
      sample_edge(edge_number);
      #(quarter);
      drive_events(edge_number + 1);
      if (edge_number % 3 == 0) begin
        drive_slot();
      end
      #(quarter);
      clk_core = 1'b0;
      if (edge_number % 3 == 1) begin
        drive_bx(1'b0);
      end
      #(quarter);
      check_cycle(edge_number);
      #(quarter);

      if (scan_due) begin
        scan_session();
        drive_events(edge_number + 1);
        scan_due = 1'b0;
        #(quarter);
      end
    end

    for (int slot = 0; slot < slot_count; slot++) begin
      if (must[slot] && !delivered[slot]) begin
        lost++;
      end
    end
    if (event_index != 1 + record_count + event_count || record_index != 1 + record_count) begin
      fail($sformatf("case file not used up: event %0d, record %0d", event_index, record_index));
    end
    $display("checked %0d crossings and %0d acknowledges, %0d strobes, %0d crossings never delivered",
             crossings_checked, acks_checked, strobes, lost);
    if (races_before + races_after > 0) begin
      $display("%0d crossings with either of two results: %0d took the value before the write, %0d the value after",
               races_before + races_after, races_before, races_after);
    end
    if (scan_cycles > 0) begin
      $display("%0d scan sessions, %0d clk_scan cycles", scan_sessions, scan_cycles);
    end
    if (!core_checks_on) begin
      report_checks_off($sformatf("the core domain's assertions are off from %0.3f ns to the end: no rst_core_n outside scan after it",
                     core_checks_off_at));
    end
    if (!bx_checks_on) begin
      report_checks_off($sformatf("the clk_bx domain's assertions are off from %0.3f ns to the end: no rst_bx_n outside scan after it",
                     bx_checks_off_at));
    end
    if (test == "workload") begin
      $display("FIGURE core_cycles_per_crossing %0.1f", strobes > 1 ? real'(worst_spacing) : real'(last_edge));
      $display("FIGURE crossings_lost %0d", lost);
      $display("FIGURE latency_cycles %0d", worst_latency > 0 ? worst_latency : 999);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
