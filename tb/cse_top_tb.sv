`include "bench_checks_on.sv"

module cse_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 32768;
  localparam int FRAME_DEPTH = 4096;
  localparam int RING_DEPTH = 1024;
  localparam real RING_NS = 100.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam real SCAN_NS = 40.0;
  localparam int ERROR_PRINTS = 40;

  localparam int OP_END = 0;
  localparam int OP_REQUEST = 1;
  localparam int OP_WAIT_CYCLE = 2;
  localparam int OP_DEADLINE = 3;
  localparam int OP_EARLY = 4;
  localparam int OP_BROKEN = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_RING_RESET = 7;
  localparam int OP_AFTER_RING_RESET = 8;
  localparam int OP_LATE = 9;
  localparam int OP_RING_PASS = 10;
  localparam int OP_CORE_BETWEEN = 11;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_LABELS = 3;
  localparam int CHECK_LABEL_HALF = 4;

  localparam int COUNTER_FRAME = 0;
  localparam int COUNTER_L1 = 1;
  localparam int COUNTER_RESYNC = 2;
  localparam int COUNTER_TRUNC = 3;
  localparam int COUNTER_ALIGN = 4;
  localparam int COUNTER_FCMD_ERR = 5;
  localparam int COUNTER_CUT = 6;
  localparam int COUNTER_SPLIT = 8;
  localparam int COUNTER_DROP = 12;
  localparam int COUNTERS = 16;
  localparam int NEVER = 32'h3fff_ffff;

  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_bx_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [111:0] fe0_word = '0;
  logic [111:0] fe1_word = '0;
  logic [111:0] fe2_word = '0;
  logic [111:0] fe3_word = '0;
  logic [7:0] fe_fcmd = '0;
  logic [15:0] ser_data;
  logic ser_strobe;
  logic [8:0] ring_in = '0;
  logic [8:0] ring_out;

  cse_top dut (
    .clk_core(clk_core),
    .clk_bx(clk_bx),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_bx_n(rst_bx_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe0_word(fe0_word),
    .fe1_word(fe1_word),
    .fe2_word(fe2_word),
    .fe3_word(fe3_word),
    .fe_fcmd(fe_fcmd),
    .ser_data(ser_data),
    .ser_strobe(ser_strobe),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // case files
  logic [583:0] stim [STIM_DEPTH];
  logic [511:0] frame_record [FRAME_DEPTH];
  logic [127:0] ring_op [RING_DEPTH];
  int stim_lines;
  int frame_count;
  string test_name;
  real period_ns = 8.316;
  int errors = 0;
  int cycle = -1;
  int ring_line_reset [int];
  int sent_frames = 0;
  logic frame_ok_header;
  int ring_last_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  // printed whatever the count of earlier errors, since it is judged at the end of the run
  task automatic report_checks_off(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  // counter bounds
  typedef struct {
    int id;
    int early;
    int late;
    int weight;
  } count_event_t;

  count_event_t count_events[$];
  int clear_low [COUNTERS];
  int clear_high [COUNTERS];

  task automatic add_event(input int id, input int early, input int late, input int weight);
    count_event_t entry;
    if (weight == 0)
      return;
    entry.id = id;
    entry.early = early;
    entry.late = late;
    entry.weight = weight;
    count_events.push_back(entry);
  endtask

  function automatic bit saturating(input int id);
    return !(id == COUNTER_FRAME || id == COUNTER_L1 || id == COUNTER_RESYNC);
  endfunction

  task automatic check_counter(input int id, input int value, input int access_low,
                               input int access_high, input string name);
    int lower = 0;
    int upper = 0;
    foreach (count_events[i]) begin
      if (count_events[i].id != id)
        continue;
      if (count_events[i].early > clear_high[id] && count_events[i].late <= access_low)
        lower += count_events[i].weight;
      if (count_events[i].late > clear_low[id] && count_events[i].early <= access_high)
        upper += count_events[i].weight;
    end
    if (saturating(id)) begin
      if (lower > 32'hffff) lower = 32'hffff;
      if (upper > 32'hffff) upper = 32'hffff;
    end else begin
      lower = lower & 32'hffff;
      upper = upper & 32'hffff;
    end
    if (value < lower || value > upper)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, lower, upper));
  endtask

  task automatic clear_counters(input int id, input int low, input int high);
    clear_low[id] = low;
    clear_high[id] = high;
  endtask

  // clocks

  int ring_cycle = 0;
  int stop_cycle = NEVER;
  real core_rise_time = 0.0;
  real paused_ns = 0.0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk_core = 1'b1;
      cycle++;
      core_rise_time = $realtime;
      if (cycle % 3 == 0)
        clk_bx = 1'b1;
      #(half);
      clk_core = 1'b0;
      if (cycle % 3 == 1)
        clk_bx = 1'b0;
      core_falling_edge();
    end
  end

  logic ring_symbol_sampled = 1'b0;
  logic ring_last_pending = 1'b0;
  real ring_last_time;
  int ring_last_cycle;
  int ring_last_ring_cycle;
  event ring_last_event;
  logic ring_hold = 1'b0;
  logic ring_parked = 1'b0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      if (ring_hold) begin
        ring_parked = 1'b1;
        wait (!ring_hold);
        ring_parked = 1'b0;
      end
      clk_ring = 1'b1;
      ring_cycle++;
      if (ring_last_pending) begin
        ring_last_pending = 1'b0;
        ring_last_time = $realtime;
        ring_last_cycle = cycle;
        ring_last_ring_cycle = ring_cycle;
        ring_last_count++;
        ->ring_last_event;
      end
      #(RING_NS / 2.0);
      clk_ring = 1'b0;
      ring_falling_edge();
      #(RING_NS / 2.0);
    end
  end

  // resets
  int core_assert_at = NEVER;
  int core_release_at = NEVER;
  int core_assert_edge = -NEVER;
  int core_epoch = NEVER;
  int core_request = 0;
  real core_assert_time;
  real core_release_time;
  int core_release_ring_cycle;
  int bx_assert_at = NEVER;
  int bx_release_at = NEVER;
  int scan_enter_at = NEVER;
  int scan_exit_at = NEVER;
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  int ring_releases = 0;
  real ring_assert_time;
  real ring_release_time;
  event ring_release_event;

  task automatic start_core_reset(input int edge_index);
    rst_core_n = 1'b0;
    core_assert_edge = edge_index;
    core_assert_time = $realtime;
    sent_frames = 0;
    for (int id = 0; id < COUNTERS; id++)
      clear_counters(id, edge_index, NEVER);
  endtask

  task automatic end_core_reset(input int edge_index);
    rst_core_n = 1'b1;
    core_epoch = edge_index + 8;
    core_release_time = $realtime;
    core_release_ring_cycle = ring_cycle;
    for (int id = 0; id < COUNTERS; id++)
      clear_high[id] = core_epoch;
  endtask

  task automatic core_resets(input int edge_index);
    if (core_request > 0) begin
      core_assert_at = edge_index;
      core_release_at = edge_index + core_request;
      core_request = 0;
    end
    if (edge_index == core_assert_at)
      start_core_reset(edge_index);
    if (edge_index == core_release_at)
      end_core_reset(edge_index);
    if (edge_index == bx_assert_at)
      rst_bx_n = 1'b0;
    if (edge_index == bx_release_at)
      rst_bx_n = 1'b1;

    // scan_mode changes only while clk_core and clk_bx are low, so that the clock muxes
    // give no edge of their own
    if (edge_index == scan_enter_at)
      scan_mode = 1'b1;
    if (edge_index == scan_exit_at)
      scan_mode = 1'b0;
  endtask

  // scan session with the functional clocks stopped
  int session_at = NEVER;
  int session_first;
  int session_second;
  logic session_bx;
  logic [15:0] session_pattern;

  task automatic shift_chains(input int count);
    repeat (count) begin
      scan_in = session_pattern;
      session_pattern = {session_pattern[14:0], session_pattern[15] ^ session_pattern[13]
                         ^ session_pattern[12] ^ session_pattern[10]};
      #(SCAN_NS / 2.0);
      clk_scan = 1'b1;
      #(SCAN_NS / 2.0);
      clk_scan = 1'b0;
    end
  endtask

  task automatic scan_session(input int edge_index);
    real start;
    ring_hold = 1'b1;
    wait (ring_parked);
    start = $realtime;

    #(SCAN_NS);
    scan_mode = 1'b1;
    #(SCAN_NS);
    scan_en = 1'b1;
    shift_chains(session_first);
    scan_en = 1'b0;
    #(SCAN_NS);
    scan_mode = 1'b0;
    #(SCAN_NS);

    // capture
    if (session_bx) begin
      clk_bx = 1'b1;
      #(1.5 * period_ns);
      clk_bx = 1'b0;
    end else begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
    #(SCAN_NS);

    scan_mode = 1'b1;
    #(SCAN_NS);
    scan_en = 1'b1;
    shift_chains(session_second);
    scan_en = 1'b0;
    #(SCAN_NS);
    scan_mode = 1'b0;
    #(SCAN_NS);

    // every reset asserted before the clocks start again
    start_core_reset(edge_index);
    core_release_at = edge_index + 8;
    rst_bx_n = 1'b0;
    bx_release_at = edge_index + 12;
    rst_ring_n = 1'b0;
    ring_reset_left = 4;
    ring_assert_time = $realtime;
    #(SCAN_NS);

    paused_ns += $realtime - start;
    ring_hold = 1'b0;
  endtask

  // stimulus, one line for each clk_bx edge, driven two core edges ahead
  task automatic drive_line(input int line);
    logic [583:0] entry;
    logic [127:0] control;
    int base;
    if (line >= stim_lines) begin
      fe0_word = '0;
      fe1_word = '0;
      fe2_word = '0;
      fe3_word = '0;
      fe_fcmd = '0;
      return;
    end
    entry = stim[line];
    control = entry[583:456];
    fe0_word = entry[111:0];
    fe1_word = entry[223:112];
    fe2_word = entry[335:224];
    fe3_word = entry[447:336];
    fe_fcmd = entry[455:448];
    base = 3 * line;
    if (control[1]) begin
      core_assert_at = base + int'(control[3:2]);
      core_release_at = core_assert_at + int'(control[11:4]);
    end
    if (control[12]) begin
      bx_assert_at = base + int'(control[14:13]);
      bx_release_at = bx_assert_at + int'(control[22:15]);
    end
    if (control[23])
      ring_line_reset[line] = int'(control[31:24]);
    if (control[72]) begin
      scan_enter_at = base + 1;
      scan_exit_at = base + 3 * int'(control[80:73]) + 1;
    end
    if (control[81]) begin
      session_at = base - 1;
      session_first = int'(control[90:82]);
      session_second = int'(control[99:91]);
      session_bx = control[100];
      session_pattern = control[116:101];
    end
    if (control[32]) begin
      case (control[34:33])
        2'd1: add_event(COUNTER_L1, base, base + 24, 1);
        2'd2: add_event(COUNTER_RESYNC, base, base + 24, 1);
        2'd3: add_event(COUNTER_FCMD_ERR, base, base + 24, 1);
        default: ;
      endcase
      add_event(COUNTER_ALIGN, base, base + 45, int'(control[39:35]));
      for (int p = 0; p < 4; p++) begin
        add_event(COUNTER_SPLIT + p, base, base + 45, int'(control[40 + 3 * p +: 3]));
        add_event(COUNTER_DROP + p, base, base + 45, int'(control[52 + 4 * p +: 4]));
      end
    end
  endtask

  // frame checking
  int frame_next = 0;
  int frame_current = -1;
  int frame_header;
  int frame_first;
  int frame_words;
  logic frame_valid = 1'b0;
  logic frame_ok;
  logic [367:0] frame_received;
  int latency_worst = -1;
  int strobes = 0;
  int expected_crossings = 0;
  int delivered_crossings = 0;
  int partition_crossings [4] = '{0, 0, 0, 0};
  int span_first = -1;
  int span_last = -1;

  function automatic int record_first(input int index);
    return int'(frame_record[index][509:490]);
  endfunction

  function automatic int record_header(input int index);
    return 3 * record_first(index) + 48;
  endfunction

  function automatic logic [15:0] record_word(input int index, input int word);
    logic [367:0] data = frame_record[index][367:0];
    return data[367 - 16 * (word - 1) -: 16];
  endfunction

  task automatic close_frame();
    logic [511:0] entry;
    logic [367:0] expected;
    int crossings;
    if (frame_current < 0 || !frame_valid)
      return;
    if (frame_header + frame_words > stop_cycle)
      return;
    entry = frame_record[frame_current];
    expected = entry[367:0];
    crossings = int'(entry[471:468]);
    expected_crossings += crossings;
    if (span_first < 0)
      span_first = frame_first;
    span_last = frame_first + 3 * crossings;
    if (frame_ok)
      delivered_crossings += crossings;
    for (int p = 0; p < 4; p++) begin
      logic partition_ok = frame_ok_header;
      for (int slot = 0; slot < 15; slot++) begin
        logic [23:0] want = expected[359 - 24 * slot -: 24];
        logic [23:0] got = frame_received[359 - 24 * slot -: 24];
        if (((want != 0 && int'(want[20:19]) == p) || (got != 0 && int'(got[20:19]) == p))
            && want != got)
          partition_ok = 1'b0;
      end
      if (frame_words < 24)
        partition_ok = frame_ok;
      if (partition_ok)
        partition_crossings[p] += crossings;
    end
  endtask

  task automatic check_outputs(input int k);
    logic [15:0] want_data = '0;
    logic want_strobe = 1'b0;
    int word;
    while (frame_next < frame_count && record_header(frame_next) <= k) begin
      close_frame();
      frame_current = frame_next;
      frame_next++;
      frame_header = record_header(frame_current);
      frame_first = 3 * record_first(frame_current);
      frame_words = int'(frame_record[frame_current][489:485]);
      frame_valid = rst_core_n && frame_first >= core_epoch && core_assert_edge < frame_first;
      frame_ok = 1'b1;
      frame_ok_header = 1'b1;
      frame_received = '0;
      if (frame_valid) begin
        add_event(COUNTER_FRAME, k - 4, k + 4, 1);
        if (frame_words < 24)
          add_event(COUNTER_CUT, frame_first, k + frame_words + 3, 1);
      end
    end
    if (frame_current >= 0) begin
      frame_valid = frame_valid && rst_core_n && core_assert_edge < frame_first;
      word = k - frame_header;
      if (frame_valid && word < frame_words) begin
        if (word == 0) begin
          logic [511:0] entry = frame_record[frame_current];
          want_data = {entry[489:485], entry[484:481], entry[480], 6'(sent_frames)};
          want_strobe = 1'b1;
          sent_frames++;
        end else begin
          want_data = record_word(frame_current, word);
        end
      end
    end
    if (ser_strobe) begin
      strobes++;
      if (frame_current >= 0 && k - frame_first > latency_worst)
        latency_worst = k - frame_first;
      if (frame_current < 0)
        latency_worst = NEVER;
    end
    if (ser_data !== want_data || ser_strobe !== want_strobe) begin
      fail($sformatf("ser_data %04h strobe %0b, expected %04h strobe %0b (frame %0d word %0d)",
                     ser_data, ser_strobe, want_data, want_strobe, frame_current, word));
      if (frame_current >= 0 && word < frame_words) begin
        frame_ok = 1'b0;
        if (word == 0)
          frame_ok_header = 1'b0;
      end
    end
    if (frame_current >= 0 && frame_valid && word > 0 && word < frame_words)
      frame_received[367 - 16 * (word - 1) -: 16] = ser_data;
  endtask

  task automatic core_falling_edge();
    int k = cycle;
    if (k < stop_cycle)
      check_outputs(k);
    core_resets(k);
    if (k % 3 == 0 && ring_line_reset.exists(k / 3))
      ring_reset_request = ring_line_reset[k / 3];
    if (k % 3 == 1)
      drive_line((k + 2) / 3);
    if (k == stop_cycle - 1)
      finish_run();
    if (k == session_at)
      scan_session(k);
  endtask

  // register ring
  logic [8:0] transmit [$];
  logic transmit_last [$];
  typedef struct {
    logic [3:0][8:0] symbol;
    real start_time;
    int start_cycle;
    int start_ring_cycle;
  } response_t;
  response_t responses[$];
  response_t receiving;
  int receive_position = 0;
  event response_event;
  int late_position = 0;
  logic [3:0][8:0] late_symbol;

  task automatic ring_falling_edge();
    if (!rst_ring_n) begin
      if (ring_out !== 9'd0)
        fail($sformatf("ring_out %03h during ring reset", ring_out));
      receive_position = 0;
    end else if (receive_position == 0) begin
      if (ring_out[8]) begin
        receiving.symbol[0] = ring_out;
        receiving.start_time = $realtime;
        receiving.start_cycle = cycle;
        receiving.start_ring_cycle = ring_cycle;
        receive_position = 1;
      end else if (ring_out !== 9'd0) begin
        fail($sformatf("ring_out %03h outside a response frame", ring_out));
      end
    end else begin
      if (ring_out[8])
        fail($sformatf("ring_out %03h starts a frame inside a response", ring_out));
      receiving.symbol[receive_position] = ring_out;
      receive_position++;
      if (receive_position == 4) begin
        responses.push_back(receiving);
        receive_position = 0;
        ->response_event;
      end
    end

    if (late_position > 0 && receive_position == late_position) begin
      push_request(late_symbol);
      late_position = 0;
    end

    if (ring_reset_request > 0) begin
      rst_ring_n = 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_assert_time = $realtime;
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        rst_ring_n = 1'b1;
        ring_releases++;
        ring_release_time = $realtime;
        ->ring_release_event;
      end
    end

    if (transmit.size() > 0) begin
      ring_in = transmit.pop_front();
      ring_last_pending = transmit_last.pop_front();
    end else begin
      ring_in = 9'd0;
    end
  endtask

  task automatic push_request(input logic [3:0][8:0] symbol);
    for (int i = 0; i < 4; i++) begin
      transmit.push_back(symbol[i]);
      transmit_last.push_back(i == 3);
    end
  endtask

  task automatic send_request(input logic [3:0][8:0] symbol);
    push_request(symbol);
    @(ring_last_event);
  endtask

  task automatic request_symbols(input logic [127:0] op, output logic [3:0][8:0] symbol);
    symbol[0] = {1'b1, op[95], 4'b0000, op[90:88]};
    symbol[1] = {1'b0, op[87:80]};
    symbol[2] = {1'b0, op[79:72]};
    symbol[3] = {1'b0, op[71:64]};
  endtask

  // waits for one response that begins within limit clk_ring cycles of the last request symbol
  task automatic wait_response(input int last_ring, input int limit, output logic found,
                               output response_t response);
    int deadline = last_ring + limit + 4;
    found = 1'b0;
    while (responses.size() == 0 && ring_cycle <= deadline)
      @(negedge clk_ring);
    #1;
    if (responses.size() > 0) begin
      response = responses.pop_front();
      found = 1'b1;
      if (response.start_ring_cycle - last_ring > limit)
        fail($sformatf("response began %0d clk_ring cycles after the request",
                       response.start_ring_cycle - last_ring));
    end
  endtask

  function automatic int counter_of(input int target, input int address);
    if (target == 4 && address >= 1 && address <= 7)
      return address - 1;
    if (target < 4 && address == 'h12)
      return COUNTER_SPLIT + target;
    if (target < 4 && address == 'h13)
      return COUNTER_DROP + target;
    return -1;
  endfunction

  int labels [5];

  task automatic check_response(input logic [127:0] op, input response_t response,
                                input int access_low, input int status_want,
                                input logic check_status);
    logic write = op[95];
    int target = int'(op[90:88]);
    int address = int'(op[87:80]);
    int status = int'(response.symbol[0][6:5]);
    int check = int'(op[55:48]);
    int value = int'({response.symbol[2][7:0], response.symbol[3][7:0]});
    int want = int'(op[47:32]);
    string name = $sformatf("%s target %0d address %02h", write ? "write" : "read", target,
                            address);
    if (response.symbol[0][8:7] != {1'b1, write} || response.symbol[0][4:0] != {2'b00, 3'(target)}
        || response.symbol[1] != {1'b0, 8'(address)})
      fail($sformatf("%s: response header %03h %03h", name, response.symbol[0],
                     response.symbol[1]));
    if (check_status && status != status_want)
      fail($sformatf("%s: status %0d, expected %0d", name, status, status_want));
    if (write && value != 0)
      fail($sformatf("%s: response data %04h, expected 0", name, value));
    if (write || status != 0)
      return;
    case (check)
      CHECK_EXACT:
        if (value != want)
          fail($sformatf("%s: data %04h, expected %04h", name, value, want));
      CHECK_COUNTER:
        check_counter(int'(op[31:24]), value, access_low, response.start_cycle, name);
      CHECK_LABELS: begin
        labels[target] = value;
        if (value < 24 || value > 48)
          fail($sformatf("%s: LABELS %0d outside 24 to 48", name, value));
      end
      CHECK_LABEL_HALF:
        if (value != labels[target] / 2)
          fail($sformatf("%s: LABEL_LIMIT %0d, expected %0d", name, value, labels[target] / 2));
      default: ;
    endcase
  endtask

  task automatic plain_request(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    int access_low;
    if (responses.size() > 0) begin
      fail("response without a request");
      responses.delete();
    end
    request_symbols(op, symbol);
    send_request(symbol);
    access_low = ring_last_cycle;
    wait_response(ring_last_ring_cycle, 16, found, response);
    if (!found) begin
      fail($sformatf("no response to request %03h %03h", symbol[0], symbol[1]));
      return;
    end
    check_response(op, response, access_low, int'(op[63:56]), 1'b1);
    if (op[95] && response.symbol[0][6:5] == 2'd0
        && counter_of(int'(op[90:88]), int'(op[87:80])) >= 0)
      clear_counters(counter_of(int'(op[90:88]), int'(op[87:80])), access_low,
                     response.start_cycle);
  endtask

  task automatic quiet_ring(input int count);
    repeat (count) @(negedge clk_ring);
    #1;
    if (responses.size() > 0) begin
      fail("response to an ignored request");
      responses.delete();
    end
  endtask

  task automatic early_request(input logic [127:0] first, input logic [127:0] second);
    logic [3:0][8:0] symbol;
    logic [3:0][8:0] other;
    logic found;
    response_t response;
    int first_ring;
    int first_cycle;
    int sent;
    request_symbols(first, symbol);
    request_symbols(second, other);
    send_request(symbol);
    first_ring = ring_last_ring_cycle;
    first_cycle = ring_last_cycle;
    sent = ring_last_count;
    repeat (int'(first[119:96])) @(posedge clk_ring);
    push_request(other);
    wait_response(first_ring, 16, found, response);
    if (!found)
      fail("no response to the first of two early requests");
    else
      check_response(first, response, first_cycle, int'(first[63:56]), 1'b1);
    wait (ring_last_count > sent);
    quiet_ring(24);
  endtask

  // the second request starts while the first one's response is still being sent
  task automatic late_request(input logic [127:0] first, input logic [127:0] second);
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    int first_ring;
    int first_cycle;
    int sent;
    request_symbols(first, symbol);
    request_symbols(second, late_symbol);
    send_request(symbol);
    first_ring = ring_last_ring_cycle;
    first_cycle = ring_last_cycle;
    sent = ring_last_count;
    late_position = int'(first[119:96]);
    wait_response(first_ring, 16, found, response);
    if (!found)
      fail("no response to the request before a late one");
    else
      check_response(first, response, first_cycle, int'(first[63:56]), 1'b1);
    wait (ring_last_count > sent);
    quiet_ring(24);
  endtask

  task automatic broken_request(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic [3:0][8:0] prefix;
    request_symbols(op, symbol);
    prefix[0] = {2'b11, 4'b0000, 3'(int'(op[90:88]) ^ 1)};
    prefix[1] = 9'h011;
    prefix[2] = 9'h0ab;
    for (int i = 0; i < int'(op[119:96]); i++) begin
      transmit.push_back(prefix[i]);
      transmit_last.push_back(1'b0);
    end
    plain_request(op);
    quiet_ring(20);
  endtask

  int window_value [4] = '{4, 4, 4, 4};

  task automatic read_back(input int target, input int address, output int value);
    logic [127:0] op = '0;
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    op[90:88] = 3'(target);
    op[87:80] = 8'(address);
    op[48] = 1'b1;
    request_symbols(op, symbol);
    send_request(symbol);
    wait_response(ring_last_ring_cycle, 16, found, response);
    value = -1;
    if (!found) begin
      fail($sformatf("no response to the read-back of target %0d", target));
      return;
    end
    check_response(op, response, ring_last_cycle, 0, 1'b1);
    value = int'({response.symbol[2][7:0], response.symbol[3][7:0]});
  endtask

  // rst_core_n pulsed at a set delay from the request's last symbol
  task automatic core_reset_access(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    real last_time;
    real delay = real'($signed(op[119:96]));
    int length = int'(op[23:0]);
    logic write = op[95];
    int target = int'(op[90:88]);
    int wdata = int'(op[79:64]);
    int reset_value = int'(op[47:32]);
    int status;
    int value;
    int limit;
    logic pulsed = 1'b0;
    logic pending_reset;
    logic early_reset;
    logic late_reset;
    @(posedge clk_ring);
    last_time = $realtime + 4.0 * RING_NS;
    fork
      begin
        if (last_time + delay > $realtime)
          #(last_time + delay - $realtime);
        core_request = length;
        wait (rst_core_n == 1'b0);
        wait (rst_core_n == 1'b1);
        pulsed = 1'b1;
      end
    join_none
    request_symbols(op, symbol);
    send_request(symbol);
    last_time = ring_last_time;
    wait (pulsed);
    limit = 16;
    if (core_release_ring_cycle > ring_last_ring_cycle)
      limit += core_release_ring_cycle - ring_last_ring_cycle;
    wait_response(ring_last_ring_cycle, limit, found, response);
    if (!found) begin
      fail($sformatf("no response with rst_core_n at %0.0f ns from the last symbol", delay));
      return;
    end
    status = int'(response.symbol[0][6:5]);
    // the core sees the request two of its own edges after the last symbol, so a reset
    // held across that point must refuse it, and one that ends within a core cycle may not
    pending_reset = core_assert_time <= last_time + 2.0 * period_ns
                    && core_release_time >= last_time + period_ns;
    early_reset = core_release_time < last_time - 5.0 * RING_NS;
    late_reset = core_assert_time > response.start_time;
    check_response(op, response, ring_last_cycle, 0, 1'b0);
    if (status != 0 && status != 2)
      fail($sformatf("status %0d with rst_core_n at %0.0f ns", status, delay));
    if (pending_reset && status != 2)
      fail($sformatf("status %0d for a request pending in a core reset at %0.0f ns", status,
                     delay));
    if ((early_reset || late_reset) && status != 0)
      fail($sformatf("status %0d for a request clear of a core reset at %0.0f ns", status,
                     delay));
    repeat (40) @(posedge clk_core);
    @(posedge clk_ring);
    if (!write)
      return;
    read_back(target, int'(op[87:80]), value);
    if (core_assert_time >= last_time || status == 2) begin
      if (value != reset_value)
        fail($sformatf("register %04h after a core reset at %0.0f ns (status %0d), expected %04h",
                       value, delay, status, reset_value));
    end else if (value != wdata) begin
      fail($sformatf("register %04h after a write before a core reset at %0.0f ns, expected %04h",
                     value, delay, wdata));
    end
  endtask

  // rst_ring_n pulsed at a set delay from the request's last symbol
  task automatic ring_reset_access(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    real last_time;
    real delay = real'($signed(op[119:96]));
    int length = int'(op[23:0]);
    int target = int'(op[90:88]);
    int wdata = int'(op[79:64]);
    int value;
    int answered = 0;
    logic done = 1'b0;
    @(posedge clk_ring);
    last_time = $realtime + 4.0 * RING_NS;
    fork
      begin
        if (last_time + delay > $realtime)
          #(last_time + delay - $realtime);
        ring_reset_request = length;
        @(ring_release_event);
        done = 1'b1;
      end
    join_none
    request_symbols(op, symbol);
    push_request(symbol);
    wait (done);
    #1;
    while (responses.size() > 0) begin
      response = responses.pop_front();
      if (response.start_time > ring_assert_time)
        fail("response after the ring reset for a request made before it");
      check_response(op, response, 0, 0, 1'b1);
      answered++;
    end
    if (answered > 1)
      fail("two responses to one request");
    if (delay < 0 && answered > 0)
      fail($sformatf("response to a request cut by rst_ring_n at %0.0f ns", delay));
    transmit.delete();
    transmit_last.delete();
    @(posedge clk_ring);
    @(posedge clk_ring);
    read_back(target, 15, value);
    if (delay < 0 && value != window_value[target])
      fail($sformatf("register %04h after a write cut by rst_ring_n at %0.0f ns, expected %04h",
                     value, delay, window_value[target]));
    else if (answered > 0 && value != wdata)
      fail($sformatf("register %04h after an answered write, expected %04h", value, wdata));
    else if (value != wdata && value != window_value[target])
      fail($sformatf("register %04h after rst_ring_n at %0.0f ns, expected %04h or %04h", value,
                     delay, window_value[target], wdata));
    window_value[target] = value;
    quiet_ring(4);
  endtask

  // rst_ring_n asserted just after the clk_ring edge that passes a write to the core
  task automatic ring_reset_pass(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic after_edge = op[23];
    real place = real'($signed(op[119:96])) / 1000.0;
    real pass_time;
    real gap;
    real first_edge;
    real fall;

    // a window of at least 0.4 ns before the first core edge after the pass
    do begin
      @(posedge clk_ring);
      pass_time = $realtime + 4.0 * RING_NS;
      gap = core_rise_time + period_ns * $ceil((pass_time - core_rise_time) / period_ns)
            - pass_time;
    end while (!after_edge && gap < 0.9);

    request_symbols(op, symbol);
    send_request(symbol);
    pass_time = ring_last_time;
    first_edge = core_rise_time + period_ns;
    if (after_edge)
      fall = first_edge + place;
    else
      fall = pass_time + 0.1 + place * (first_edge - pass_time - 0.5);
    #(fall - $realtime);
    rst_ring_n = 1'b0;
    ring_reset_left = 5;
    ring_assert_time = $realtime;

    @(ring_release_event);
    @(posedge clk_ring);
    @(posedge clk_ring);
    if (responses.size() > 0 || receive_position != 0) begin
      fail($sformatf("response to a write cut by rst_ring_n %0.3f ns after its pass",
                     fall - pass_time));
      responses.delete();
    end
  endtask

  // rst_core_n asserted between clk_core edges, placed by its edge from the request's pass
  int phase_items [7] = '{0, 0, 0, 0, 0, 0, 0};
  int edge_items [2][16] = '{default: '{default: 0}};

  function automatic logic apart(input real first, input real second);
    return first - second > 0.001 || second - first > 0.001;
  endfunction

  task automatic core_reset_between(input logic [127:0] op);
    logic [3:0][8:0] symbol;
    logic found;
    response_t response;
    int edge_index = int'($signed(op[119:96]));
    real offset = real'(op[22:0]) / 1000.0;
    int length = int'(op[31:24]);
    logic write = op[95];
    int target = int'(op[90:88]);
    string name = $sformatf("%s target %0d", write ? "write" : "read", target);
    real pass_time;
    real planned_edge;
    real first_edge;
    real assert_time;
    real release_time;
    real request_low;
    real past_edge;
    int fall_edge;
    int store_edge;
    int status_want;
    int status;
    int value;
    int phase;
    int limit;
    logic pulsed = 1'b0;

    @(posedge clk_ring);
    pass_time = $realtime + 4.0 * RING_NS;
    planned_edge = core_rise_time + period_ns * $ceil((pass_time - core_rise_time) / period_ns);
    fork
      begin
        #(planned_edge + real'(edge_index - 1) * period_ns + offset - $realtime);
        assert_time = $realtime;
        start_core_reset(cycle);
        #(real'(length) * period_ns);
        end_core_reset(cycle);
        release_time = $realtime;
        pulsed = 1'b1;
      end
    join_none
    request_symbols(op, symbol);
    send_request(symbol);
    first_edge = core_rise_time + period_ns;
    if (apart(ring_last_time, pass_time) || apart(first_edge, planned_edge))
      fail($sformatf("%s passed at %0.3f ns, planned at %0.3f ns", name, ring_last_time,
                     pass_time));
    wait (pulsed);
    limit = 16;
    if (core_release_ring_cycle > ring_last_ring_cycle)
      limit += core_release_ring_cycle - ring_last_ring_cycle;
    wait_response(ring_last_ring_cycle, limit, found, response);
    if (!found) begin
      fail($sformatf("%s: no response with rst_core_n at %0.3f ns from the pass", name,
                     assert_time - pass_time));
      return;
    end
    status = int'(response.symbol[0][6:5]);
    value = int'({response.symbol[2][7:0], response.symbol[3][7:0]});

    // edge 1 is the first clk_core edge after the pass
    fall_edge = int'($floor((assert_time - first_edge) / period_ns)) + 1;
    past_edge = assert_time - first_edge - real'(fall_edge - 1) * period_ns;
    if (past_edge < 0.2 || past_edge > period_ns - 0.2)
      fail($sformatf("%s: rst_core_n fell %0.3f ns after edge %0d, too close to an edge", name,
                     past_edge, fall_edge));
    if (release_time < pass_time)
      fail($sformatf("%s: rst_core_n released %0.3f ns before the pass", name,
                     pass_time - release_time));

    // the core sees the request at edge 2 and stores the answer at edge 4 for a top register,
    // or at edge 8 for a partition, four registers further on; a reset that falls before that
    // edge must refuse the request, and one that falls after it must not
    store_edge = target == 4 ? 4 : 8;
    status_want = fall_edge < store_edge ? 2 : 0;

    request_low = response.start_time - 1.5 * RING_NS;
    if (assert_time < pass_time)
      phase = 1;
    else if (fall_edge < 2)
      phase = 2;
    else if (fall_edge < store_edge + 3)
      phase = 3;
    else if (assert_time < request_low)
      phase = 4;
    else if (assert_time < request_low + 3.0 * period_ns)
      phase = 5;
    else if (assert_time < response.start_time + 3.5 * RING_NS)
      phase = 6;
    else
      phase = 0;
    phase_items[phase]++;
    if (fall_edge >= -1 && fall_edge <= 14)
      edge_items[target == 4][fall_edge + 1]++;

    if (status != status_want)
      fail($sformatf("%s: status %0d with rst_core_n %0.3f ns after edge %0d, expected %0d",
                     name, status, past_edge, fall_edge, status_want));
    check_response(op, response, ring_last_cycle, 0, 1'b0);
    if (status != 0 && value != 0)
      fail($sformatf("%s: refused with data %04h", name, value));

    repeat (40) @(posedge clk_core);
    @(posedge clk_ring);
  endtask

  task automatic after_ring_reset(input logic [127:0] op, input int releases);
    wait (ring_releases > releases);
    @(posedge clk_ring);
    @(posedge clk_ring);
    plain_request(op);
  endtask

  logic ring_done = 1'b0;

  initial begin : ring_master
    int index;
    int releases;
    index = 0;
    wait (stim_lines > 0);
    wait (rst_ring_n == 1'b1);
    repeat (3) @(posedge clk_ring);
    releases = ring_releases;
    while (index < RING_DEPTH && int'(ring_op[index][127:120]) != OP_END) begin
      logic [127:0] op;
      op = ring_op[index];
      case (int'(op[127:120]))
        OP_REQUEST:
          plain_request(op);
        OP_WAIT_CYCLE:
          while (cycle < int'(op[119:96]))
            @(posedge clk_core);
        OP_DEADLINE:
          if (cycle > int'(op[119:96]))
            fail($sformatf("ring set-up ran past cycle %0d", int'(op[119:96])));
        OP_EARLY: begin
          index++;
          early_request(op, ring_op[index]);
        end
        OP_LATE: begin
          index++;
          late_request(op, ring_op[index]);
        end
        OP_BROKEN:
          broken_request(op);
        OP_CORE_RESET:
          core_reset_access(op);
        OP_RING_RESET:
          ring_reset_access(op);
        OP_AFTER_RING_RESET:
          after_ring_reset(op, releases);
        OP_RING_PASS:
          ring_reset_pass(op);
        OP_CORE_BETWEEN:
          core_reset_between(op);
        default:
          fail($sformatf("unknown ring operation %0d", int'(op[127:120])));
      endcase
      releases = ring_releases;
      index++;
    end
    ring_done = 1'b1;
  end

  // The design's assertions of a domain are off from the rise of scan_mode until that domain's
  // reset falls outside scan (cse_check_enable): the top's and the partitions' core-domain checks
  // follow rst_core_n, and the partitions' capture checks rst_bx_n as well. The bench follows the
  // same rule at the ports and fails a run that ends with either domain's checks off. scan_hold
  // alone keeps clk_bx's domain out of reset on purpose, so that the crossing numbers go on across
  // its scan window: there the capture checks stay off from that window to the end, which the
  // run prints and does not fail.
  bit core_checks_on;
  bit bx_checks_on;
  real core_checks_off_at;
  real bx_checks_off_at;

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

  // end of run
  task automatic finish_run();
    if (!core_checks_on)
      report_checks_off($sformatf("the core domain's assertions are off from %0.3f ns to the end: no rst_core_n outside scan after it",
                     core_checks_off_at));
    if (!bx_checks_on && test_name == "scan_hold")
      $display("NOTE the partitions' capture assertions are off from %0.3f ns to the end: this run keeps rst_bx_n high after its scan window",
               bx_checks_off_at);
    else if (!bx_checks_on)
      report_checks_off($sformatf("the clk_bx domain's assertions are off from %0.3f ns to the end: no rst_bx_n outside scan after it",
                     bx_checks_off_at));
    close_frame();
    if (!ring_done)
      fail("register ring operations unfinished at the end of the stimulus");
    if (receive_position != 0 || responses.size() > 0)
      fail("response without a request at the end of the run");
    if (strobes == 0)
      fail("no frame strobe seen");
    if (test_name == "workload") begin
      int worst = 0;
      real per_crossing;
      for (int p = 0; p < 4; p++)
        if (partition_crossings[p] < partition_crossings[worst])
          worst = p;
      per_crossing = partition_crossings[worst] > 0 ?
                     real'(span_last - span_first) / real'(partition_crossings[worst]) : 99.0;
      $display("FIGURE core_cycles_per_crossing %0.3f", per_crossing);
      $display("FIGURE crossings_lost %0d", expected_crossings - delivered_crossings);
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (expected_crossings - delivered_crossings != 0)
        fail("crossings lost");
    end
    if (test_name == "core_reset_answer") begin
      for (int phase = 1; phase <= 6; phase++)
        if (phase_items[phase] == 0)
          fail($sformatf("no core reset placed in handshake phase %0d", phase));
      for (int top = 0; top < 2; top++)
        for (int fall_edge = -1; fall_edge <= (top ? 8 : 12); fall_edge++)
          if (edge_items[top][fall_edge + 1] < 2)
            fail($sformatf("fewer than two core resets after edge %0d of a %s access", fall_edge,
                           top ? "top register" : "partition"));
    end
    if (latency_worst != 48)
      fail($sformatf("worst frame latency %0d cycles, expected 48", latency_worst));
    $display("%0d frame strobes, %0d crossings checked, %0d errors", strobes, expected_crossings,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string base;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    base = {"tests/cases/top_", test_name};
    $readmemh({base, "_stim.hex"}, stim);
    $readmemh({base, "_frames.hex"}, frame_record);
    $readmemh({base, "_ring.hex"}, ring_op);
    for (int id = 0; id < COUNTERS; id++)
      clear_counters(id, -NEVER, -NEVER);
    frame_count = 0;
    while (frame_count < FRAME_DEPTH && frame_record[frame_count][511:510] == 2'b10) begin
      add_event(COUNTER_TRUNC, 3 * record_first(frame_count), record_header(frame_count) + 2,
                int'(frame_record[frame_count][479:472]));
      frame_count++;
    end
    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && !stim[stim_lines][456])
      stim_lines++;
    stim_lines++;
    if (stim_lines > STIM_DEPTH || frame_count == 0) begin
      $display("case files for test %s missing or unterminated", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    stop_cycle = 3 * stim_lines;
    drive_line(0);
  end

  // watchdog
  initial begin
    real extra;
    #1;
    wait (stim_lines > 0);
    #((real'(stop_cycle) + 200.0) * period_ns + 20.0 * RING_NS);
    while (paused_ns > 0.0) begin
      extra = paused_ns;
      paused_ns = 0.0;
      #(extra);
    end
    $display("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
