// =============================================================================
// lunette_dsk_events_tb.sv : read stop, resets, marker period changes, a late host load and a line reset inside a ring reset
// =============================================================================

`timescale 1ns / 1ps

module lunette_dsk_events_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          LANES              = 8;
  localparam int          SEARCH_GROUPS      = lunette_dsk_pkg::SEARCH_GROUPS;
  localparam int          ERROR_LIMIT        = 12;
  localparam realtime     WATCHDOG_NS        = 30000.0;

  localparam real         HOST_PERIOD        = 1.0;
  localparam real         RING_PERIOD        = 4.0;
  localparam real         SCAN_PERIOD        = 10.0;
  localparam logic [3:0]  NODE_ID            = 4'h6;

  localparam logic [63:0] PATTERN            = 64'hD5B3_2F1C_8A6E_4907;
  localparam logic [55:0] LANE_WORD_FIXED    = 56'h45_54_54_45_4E_55_4C;
  localparam logic [31:0] PAYLOAD_MARK       = 32'h6FDE_144F;
  localparam logic [31:0] IDENTITY_MAP       = 32'h00FA_C688;
  localparam logic [31:0] RESET_THRESHOLDS   = 32'h0000_5304;

  // Register map
  localparam logic [7:0]  ADDR_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDR_MARKER_PERIOD = 8'h04;
  localparam logic [7:0]  ADDR_THRESHOLDS    = 8'h05;
  localparam logic [7:0]  ADDR_LANE_MAP      = 8'h06;
  localparam logic [7:0]  ADDR_SNAPSHOT      = 8'h07;
  localparam logic [7:0]  ADDR_STATUS        = 8'h08;
  localparam logic [7:0]  ADDR_SNAP_OVERFLOW = 8'h11;
  localparam logic [7:0]  ADDR_SNAP_EVENTS   = 8'h12;

  // Bounds from the documents
  localparam int          BURST_ALLOWANCE    = 144;  // 9 x words - 8 x cycles over any window, the burst limit
  localparam int          RESET_CYCLES       = 48;   // start-up reset, above the minimum of every domain
  localparam int          LINE_RESET_CYCLES  = 16;   // line reset minimum
  localparam int          HOST_RESET_CYCLES  = 16;   // host reset minimum
  localparam int          TRANSFER_WORDS     = 90;   // a write reaches the line domain within 20 ring cycles
  localparam int          LOCK_SLACK_WORDS   = 20;   // 16 line cycles of pipeline, host_lock up to 3 host cycles late
  localparam int          START_WORDS        = 3;    // common word, lane words, first consecutive word

  // read_stop
  localparam int          STOP_PERIOD        = 256;
  localparam int          STOP_BURST_CYCLES  = 40;   // fills every lane to two words or more, so each edge reads
  localparam int          STOP_FILL          = 134;  // written and not delivered on the fullest lane
  localparam real         STOP_RESUME_NS     = 400.0;

  // reset_window
  localparam int          WINDOW_PERIOD      = 256;
  localparam logic [31:0] WINDOW_THRESHOLDS  = 32'h0000_5104;
  localparam int          WINDOW_LOCK        = 1;
  localparam int          WINDOW_LANE        = 2;
  localparam int          WINDOW_DROPPED     = 2;    // words in the reset before line_valid falls
  localparam real         WINDOW_RESUME_NS   = 300.0;

  // period_locked
  localparam int          LOCKED_OLD_PERIOD  = 600;
  localparam int          LOCKED_NEW_PERIOD  = 300;
  localparam logic [31:0] LOCKED_THRESHOLDS  = 32'h0000_2304;
  localparam int          LOCKED_UNLOCK      = 2;
  localparam int          LOCKED_LOCK        = 3;
  localparam int          LOCKED_WRITE_AT    = 330;  // after the last old common word, so the load falls near 400
  localparam int          LOCKED_NEXT_GAP    = 700;  // last old common word to the first new one

  // The prediction under way ends at the old period, and UNLOCK_COUNT - 1
  // more bad markers follow at the new one
  localparam int          LOCKED_LOSS_AT     = LOCKED_OLD_PERIOD + (LOCKED_UNLOCK - 1) * LOCKED_NEW_PERIOD;

  // period_search
  localparam int          SEARCH_OLD_PERIOD  = 2000;
  localparam int          SEARCH_NEW_PERIOD  = 256;
  localparam int          SEARCH_LOCK        = 3;

  // The dwell under way ends at the old period, the lock time follows at the new one
  localparam int          SEARCH_LOCK_LIMIT  = TRANSFER_WORDS + SEARCH_OLD_PERIOD + 1 +
                                               SEARCH_GROUPS * (SEARCH_NEW_PERIOD + 1) +
                                               (SEARCH_LOCK - 1) * SEARCH_NEW_PERIOD + 2 + LOCK_SLACK_WORDS;

  // reset_partner
  localparam int          PARTNER_STOPS      = 24;   // line edges after the first host reset at which line_clk stops
  localparam real         PARTNER_STOP_NS    = 40.0;
  localparam real         PARTNER_SLOW       = 8.0;  // line_clk period of the first edges after the stop
  localparam int          PARTNER_SLOW_EDGES = 8;
  localparam real         PARTNER_SETTLE_NS  = 100.0;

  // late_load
  localparam int          LATE_PERIOD        = 256;
  localparam int          LATE_AFTER_COMMON  = 4;    // earliest lanes' words after their common word at the ring reset
  localparam int          LATE_RING_CYCLES   = 800;  // ring reset, 3.2 us
  localparam int          LATE_HOST_DELAY    = 2;    // ring cycles from the ring reset to the host reset
  localparam int          LATE_FILL          = 120;  // earliest lanes' words from the next common word when the line stops
  localparam real         LATE_RESUME_NS     = 200.0;

  // line_load
  localparam int          LOAD_PERIOD        = 256;
  localparam int          LOAD_RING_CYCLES   = 1200; // ring reset, 4.8 us, about three lock times of the line
  localparam int          LOAD_LINE_DELAY    = 4;    // ring cycles from the ring reset to the line reset
  localparam int          LOAD_SETTLE_CYCLES = 8;    // host cycles from the line reset's release to the first check

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         line_clk      = 1'b0;
  logic         host_clk      = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         line_rst_n    = 1'b0;
  logic         host_rst_n    = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [511:0] line_data     = '0;
  logic [7:0]   line_valid    = '0;
  wire  [511:0] host_data;
  wire          host_valid;
  wire  [7:0]   host_lock;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [15:0]  scan_out;

  lunette_dsk dut (
    .line_clk       (line_clk),
    .host_clk       (host_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .line_rst_n     (line_rst_n),
    .host_rst_n     (host_rst_n),
    .ring_rst_n     (ring_rst_n),
    .line_data      (line_data),
    .line_valid     (line_valid),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_lock      (host_lock),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Messages
  // ===========================================================================

  string test;
  int    errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  // A run ends at the error limit, so that a fault costs no more time than a pass
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, stopped at the limit", errors, test);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running", test));
    finish_run();
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real line_period = 0.8889;
  bit  line_stop   = 1'b0;
  bit  host_stop   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", line_period));
  end

  // A stop holds line_clk low, and it restarts at the line_period of that time
  always begin
    #(line_period / 2.0);
    if (line_clk || !line_stop) begin
      line_clk = ~line_clk;
    end
  end

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // A stop holds host_clk low from the falling edge after the last rising one
  initial begin : host_clock_source
    forever begin
      #(HOST_PERIOD / 2.0);
      wait (!host_stop);
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Lane streams
  // ===========================================================================

  // Every lane has its markers at the same stream indices. A period change
  // ends the old markers at change_last and starts the new ones at
  // change_first.
  int     skew   [LANES];
  int     offset [LANES];
  longint stream_base  = 1000;
  longint first_period = 256;
  longint next_period  = 256;
  longint change_last  = 64'd1 << 40;
  longint change_first = 64'd1 << 40;

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [63:0] lane_word(input int lane);
    return {LANE_WORD_FIXED, 2'b10, ~3'(lane), 3'(lane)};
  endfunction

  // Payload: a fixed mark, the stream index, and the lane number with its
  // tag, so that any window that a false match takes as the common word is
  // followed by one that passes the tag check
  function automatic logic [63:0] payload_word(input int lane, input longint index);
    return {PAYLOAD_MARK, 24'(index), 2'b01, ~3'(lane), 3'(lane)};
  endfunction

  function automatic bit is_payload(input logic [63:0] word);
    return word[63:32] == PAYLOAD_MARK && word[7:6] == 2'b01 && word[5:3] == ~word[2:0];
  endfunction

  function automatic longint marker_position(input longint index);
    if (index <= change_last + 1) begin
      return index % first_period;
    end
    if (index < change_first) begin
      return 2;
    end
    return (index - change_first) % next_period;
  endfunction

  function automatic logic [63:0] stream_word(input int lane, input longint index);
    case (marker_position(index))
      0:       return PATTERN;
      1:       return lane_word(lane);
      default: return payload_word(lane, index);
    endcase
  endfunction

  // Line word n of a lane carries stream word n from its bit offset up
  function automatic logic [63:0] line_word(input int lane, input longint index);
    logic [127:0] pair;
    pair = {stream_word(lane, index), stream_word(lane, index - 1)};
    return pair[64 - offset[lane] +: 64];
  endfunction

  function automatic string describe(input logic [63:0] word);
    if (word == PATTERN) begin
      return "the common word";
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (word == lane_word(lane)) begin
        return $sformatf("the lane word of lane %0d", lane);
      end
    end
    if (is_payload(word)) begin
      return $sformatf("stream index %0d of lane %0d", word[31:8], word[2:0]);
    end
    return $sformatf("%016h", word);
  endfunction

  // ---------------------------------------------------------------------------
  // Payload distance from the pattern
  // ---------------------------------------------------------------------------

  // Every window of two consecutive stream words other than the common word
  // itself, with the index bits counted as matching. Up to 11 bits at the top
  // of the window are counted as matching too, for the first word after a
  // line reset at the offsets of group 0.
  function automatic int pattern_distance(input logic [63:0] low_value, input logic [63:0] low_known,
                                          input logic [63:0] high_value, input logic [63:0] high_known,
                                          input int start, input int unknown_top);
    logic [127:0] value;
    logic [127:0] known;
    logic [63:0]  mask;
    value = {high_value, low_value} >> start;
    known = {high_known, low_known} >> start;
    mask  = known[63:0] & (64'hFFFF_FFFF_FFFF_FFFF >> unknown_top);
    return $countones((value[63:0] ^ PATTERN) & mask);
  endfunction

  function automatic int payload_margin(input int lane);
    logic [63:0] payload;
    logic [63:0] payload_known;
    logic [63:0] all;
    int          margin;
    payload       = payload_word(lane, 0);
    payload_known = {32'hFFFF_FFFF, 24'h0, 8'hFF};
    all           = '1;
    margin        = 64;
    for (int top = 0; top < 12; top++) begin
      for (int start = 0; start < 64; start++) begin
        margin = min_int(margin, pattern_distance(payload, payload_known, payload, payload_known, start, top));
        margin = min_int(margin, pattern_distance(lane_word(lane), all, payload, payload_known, start, top));
        if (start > 0) begin
          margin = min_int(margin, pattern_distance(payload, payload_known, PATTERN, all, start, top));
          margin = min_int(margin, pattern_distance(PATTERN, all, lane_word(lane), all, start, top));
        end
      end
    end
    return margin;
  endfunction

  // ===========================================================================
  // Line driver
  // ===========================================================================

  longint words       = 0;
  longint line_cycles = 0;
  bit     streaming   = 1'b0;
  bit     line_hold   = 1'b0;
  bit     greedy      = 1'b0;
  int     valid_on    = 7;
  int     valid_off   = 1;
  int     valid_phase = 0;
  int     burst_left  = 0;
  int     rule_level  = 0;
  int     rule_floor  = 0;

  // Line reset after one word of one lane
  int     reset_lane       = -1;
  longint reset_index      = -1;
  int     reset_left       = 0;
  int     reset_words_left = 0;
  bit     release_next     = 1'b0;
  int     resume_left      = 0;
  int     resume_cycles    = 0;
  longint resume_words     = -1;

  // Line stop at a fill of one lane
  int     fill_lane    = 0;
  int     fill_target  = 0;
  longint expect_index = -1;

  // Line stop after a stream index of one lane
  int     hold_lane    = 0;
  longint hold_index   = -1;

  // Last stream index presented on a lane
  function automatic longint lane_index(input int lane);
    return stream_base + words - 1 - skew[lane];
  endfunction

  function automatic longint fill();
    return lane_index(fill_lane) - (expect_index - 1);
  endfunction

  function automatic bit next_valid();
    bit on;
    on          = valid_phase < valid_on;
    valid_phase = (valid_phase + 1 == valid_on + valid_off) ? 0 : valid_phase + 1;
    return on;
  endfunction

  function automatic void line_step();
    bit valid;
    line_cycles++;

    // Reset, release and the idle time after it
    if (reset_left > 0) begin
      line_rst_n = 1'b0;
      reset_left--;
      release_next = (reset_left == 0);
      valid        = reset_words_left > 0;
      if (valid) begin
        reset_words_left--;
      end
    end
    else if (release_next) begin
      line_rst_n   = 1'b1;
      release_next = 1'b0;
      resume_left  = resume_cycles;
      valid        = 1'b0;
    end
    else if (resume_left > 0) begin
      resume_left--;
      valid = 1'b0;
      if (resume_left == 0) begin
        valid_phase  = 0;
        resume_words = words;
      end
    end

    // Valid pattern, bursts and holds
    else begin
      if (fill_target > 0 && host_stop && fill() >= fill_target) begin
        line_hold   = 1'b1;
        fill_target = 0;
      end
      if (!streaming || line_hold) begin
        valid = 1'b0;
      end
      else if (burst_left > 0) begin
        valid = 1'b1;
        burst_left--;
      end
      else if (greedy) begin
        valid = rule_level + 1 - min_int(rule_floor, rule_level) <= BURST_ALLOWANCE;
      end
      else begin
        valid = next_valid();
      end
    end

    // Burst limit
    rule_floor = min_int(rule_floor, rule_level);
    rule_level = rule_level + (valid ? 1 : -8);
    if (rule_level - rule_floor > BURST_ALLOWANCE) begin
      fail("stimulus breaks the burst limit");
    end

    // Lane words
    if (valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        line_data[64*lane +: 64] = line_word(lane, stream_base + words - skew[lane]);
      end
      line_valid = '1;
      words++;
      if (hold_index >= 0 && lane_index(hold_lane) >= hold_index) begin
        line_hold  = 1'b1;
        hold_index = -1;
      end
      if (reset_lane >= 0 && lane_index(reset_lane) == reset_index) begin
        reset_left       = LINE_RESET_CYCLES;
        reset_words_left = WINDOW_DROPPED;
        reset_lane       = -1;
      end
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        line_data[64*lane +: 64] = {32'(line_cycles) * 32'h9E37_79B9, 32'(lane) ^ 32'(line_cycles) * 32'h85EB_CA6B};
      end
      line_valid = '0;
    end
  endfunction

  always @(negedge line_clk) begin
    line_step();
  end

  // ===========================================================================
  // Host checker
  // ===========================================================================

  // Logical lane j carries physical lane j, whose lane number is j. A start
  // whose third word follows the words before it is a common word inside the
  // read, not a new start.
  int         start_step    = 0;
  bit         reading       = 1'b0;
  longint     delivered     = 0;
  int         starts        = 0;
  longint     checked_words = 0;
  longint     start_checked = 0;
  logic [7:0] lock_seen     = '0;

  // Stream index of the lane at each change of its lock flag
  longint     rise_index [LANES][$];
  longint     fall_index [LANES][$];

  function automatic int count_pattern(input logic [511:0] data);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += (data[64*lane +: 64] == PATTERN);
    end
    return count;
  endfunction

  // Stream index that most lanes of a word carry, or -1
  function automatic longint common_index(input logic [511:0] data);
    longint best;
    int     best_count;
    int     count;
    best       = -1;
    best_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (is_payload(data[64*lane +: 64])) begin
        count = 0;
        for (int other = 0; other < LANES; other++) begin
          count += is_payload(data[64*other +: 64]) &&
                   data[64*other + 8 +: 24] == data[64*lane + 8 +: 24];
        end
        if (count > best_count) begin
          best       = longint'(data[64*lane + 8 +: 24]);
          best_count = count;
        end
      end
    end
    return best;
  endfunction

  function automatic void check_lanes(input logic [511:0] data, input longint index, input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[64*lane +: 64] != stream_word(lane, index)) begin
        fail($sformatf("%s: logical lane %0d carries %s, expected %s", what, lane,
                       describe(data[64*lane +: 64]), describe(stream_word(lane, index))));
      end
    end
  endfunction

  function automatic void check_word(input logic [511:0] data);
    longint third;
    int     pattern_lanes;

    // Lane words of a start
    if (start_step == 1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[64*lane +: 64] != lane_word(lane)) begin
          fail($sformatf("start, second word: logical lane %0d carries %s, expected the lane word of lane %0d",
                         lane, describe(data[64*lane +: 64]), lane));
        end
      end
      start_step = 2;
      return;
    end

    // Third word of a start names the marker instance
    if (start_step == 2) begin
      start_step = 0;
      third      = common_index(data);
      if (third < 0 || marker_position(third - 2) != 0) begin
        fail($sformatf("start, third word: %s on logical lane 0 does not follow a marker", describe(data[63:0])));
        reading = 1'b0;
        return;
      end
      check_lanes(data, third, $sformatf("start at marker %0d, third word", third - 2));
      if (!reading || third != expect_index + 2) begin
        starts++;
        start_checked = checked_words;
        note($sformatf("start %0d at the common word of stream index %0d", starts, third - 2));
      end
      reading        = 1'b1;
      expect_index   = third + 1;
      checked_words += START_WORDS;
      return;
    end

    // The common word on every lane may begin a start. On only some lanes,
    // where none is due, it begins a start that fails.
    pattern_lanes = count_pattern(data);
    if (pattern_lanes == LANES || (pattern_lanes > 0 && (!reading || marker_position(expect_index) != 0))) begin
      if (pattern_lanes < LANES) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (data[64*lane +: 64] != PATTERN) begin
            fail($sformatf("start, first word: logical lane %0d carries %s, expected the common word",
                           lane, describe(data[64*lane +: 64])));
          end
        end
      end
      start_step = 1;
      return;
    end

    if (!reading) begin
      fail($sformatf("word without a start: logical lane 0 carries %s", describe(data[63:0])));
      return;
    end

    check_lanes(data, expect_index, $sformatf("word %0d", expect_index));
    expect_index++;
    checked_words++;
  endfunction

  always @(negedge host_clk) begin
    if ($isunknown({host_valid, host_lock})) begin
      fail($sformatf("host_valid or host_lock unknown (%b %b)", host_valid, host_lock));
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (host_lock[lane] && !lock_seen[lane]) begin
          rise_index[lane].push_back(lane_index(lane));
        end
        if (!host_lock[lane] && lock_seen[lane]) begin
          fall_index[lane].push_back(lane_index(lane));
        end
      end
      lock_seen = host_lock;
      if (host_valid) begin
        delivered++;
        check_word(host_data);
      end
    end
  end

  // ===========================================================================
  // Ring
  // ===========================================================================

  // The node forwards a flit one ring cycle later, so the answer to a flit
  // driven after one falling edge is on ring_out at the next
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {write, 1'b0, 2'b00, NODE_ID, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    result        = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1 || ring_out_data[46] !== 1'b1 || ring_out_data[39:32] !== address) begin
      fail($sformatf("ring flit to register %02h not performed (%b %012h)", address, ring_out_valid, ring_out_data));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(ADDR_STATUS, status);
      if (!status[9]) begin
        return;
      end
    end
    fail("configuration still pending after 100 reads of STATUS");
  endtask

  task automatic snapshot(output logic [31:0] overflow, output logic [31:0] events);
    logic [31:0] busy;
    ring_write(ADDR_SNAPSHOT, 32'h1);
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(ADDR_SNAPSHOT, busy);
      if (!busy[0]) begin
        break;
      end
    end
    if (busy[0]) begin
      fail("snapshot still busy after 100 reads");
    end
    ring_read(ADDR_SNAP_OVERFLOW, overflow);
    ring_read(ADDR_SNAP_EVENTS, events);
  endtask

  // ===========================================================================
  // Run steps
  // ===========================================================================

  // Lock time of the specification in valid words, pipeline aside
  function automatic longint lock_time(input longint period, input int lock_count);
    return SEARCH_GROUPS * (period + 1) + (lock_count - 1) * period + 2;
  endfunction

  function automatic int earliest_lane();
    int result;
    result = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (skew[lane] < skew[result]) begin
        result = lane;
      end
    end
    return result;
  endfunction

  function automatic int latest_lane();
    int result;
    result = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (skew[lane] > skew[result]) begin
        result = lane;
      end
    end
    return result;
  endfunction

  task automatic reset_block();
    line_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge line_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge host_clk);
    host_rst_n = 1'b1;
    @(negedge line_clk);
    line_rst_n = 1'b1;
  endtask

  task automatic host_reset();
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (HOST_RESET_CYCLES) @(negedge host_clk);
    host_rst_n = 1'b1;
  endtask

  task automatic configure(input int period, input logic [31:0] thresholds, input logic [31:0] control);
    first_period = period;
    next_period  = period;
    ring_write(ADDR_MARKER_PERIOD, 32'(period));
    ring_write(ADDR_THRESHOLDS, thresholds);
    ring_write(ADDR_LANE_MAP, IDENTITY_MAP);
    ring_write(ADDR_CONTROL, control);
    wait_loaded();
  endtask

  task automatic wait_index(input int lane, input longint index);
    while (lane_index(lane) < index) begin
      @(negedge line_clk);
    end
  endtask

  // Until a start is seen and some words after it, or a lane reaches a limit
  task automatic wait_reading(input int count, input longint words_checked, input longint limit, input int lane);
    while (!(starts >= count && checked_words - start_checked >= words_checked) && lane_index(lane) < limit) begin
      @(negedge line_clk);
    end
    if (starts < count) begin
      fail($sformatf("start %0d not seen by stream index %0d of lane %0d", count, limit, lane));
    end
    else if (checked_words - start_checked < words_checked) begin
      fail($sformatf("%0d words checked after start %0d by stream index %0d, expected %0d",
                     checked_words - start_checked, count, limit, words_checked));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // read_stop: host_clk stops after an edge that loads a read, while the line
  //   writes until the fullest lane holds STOP_FILL words not yet delivered.
  //   Words lost must show as an overflow of that lane and a restart, with a
  //   new start after them. Otherwise the read continues and nothing is
  //   reported.
  task automatic run_read_stop();
    logic [31:0] overflow_before;
    logic [31:0] events_before;
    logic [31:0] overflow_after;
    logic [31:0] events_after;
    int          starts_before;
    longint      resume_index;
    int          fill_words;

    skew      = '{3, 0, 7, 11, 5, 9, 1, 6};
    offset    = '{5, 17, 30, 44, 50, 63, 0, 26};
    fill_lane = earliest_lane();
    fill_words = STOP_FILL;
    void'($value$plusargs("fill=%d", fill_words));

    reset_block();
    configure(STOP_PERIOD, RESET_THRESHOLDS, 32'h0);
    streaming = 1'b1;
    wait_reading(1, 2 * STOP_PERIOD, stream_base + 12 * STOP_PERIOD, fill_lane);
    snapshot(overflow_before, events_before);
    starts_before = starts;

    // Stop
    burst_left = STOP_BURST_CYCLES;
    wait (burst_left == 0);
    @(posedge host_clk);
    host_stop   = 1'b1;
    fill_target = fill_words;
    wait (line_hold);
    note($sformatf("host stopped after word %0d, line stopped at stream index %0d of lane %0d (%0d words)",
                   expect_index - 1, lane_index(fill_lane), fill_lane, fill()));

    // Host first, line later
    repeat (4) @(negedge line_clk);
    host_stop = 1'b0;
    #(STOP_RESUME_NS);
    line_hold    = 1'b0;
    resume_index = lane_index(fill_lane);
    while (expect_index < resume_index + 2 * STOP_PERIOD && lane_index(fill_lane) < resume_index + 8 * STOP_PERIOD) begin
      @(negedge line_clk);
    end

    // Overflow and restart against the words delivered
    snapshot(overflow_after, events_after);
    note($sformatf("SNAP_OVERFLOW %02h, restarts %0d before the stop and %0d after, %0d new starts",
                   overflow_after[7:0], events_before[15:0], events_after[15:0], starts - starts_before));
    if (expect_index < resume_index + 2 * STOP_PERIOD) begin
      fail($sformatf("words delivered up to %0d only, expected %0d after the line resumed",
                     expect_index - 1, resume_index + 2 * STOP_PERIOD));
    end
    if (starts > starts_before) begin
      if (!overflow_after[fill_lane]) begin
        fail($sformatf("words lost with SNAP_OVERFLOW %02h, expected the overflow of lane %0d",
                       overflow_after[7:0], fill_lane));
      end
      if (events_after[15:0] == events_before[15:0]) begin
        fail("words lost with no restart counted in SNAP_EVENTS");
      end
    end
    else if (overflow_after[7:0] != 0 || events_after[15:0] != events_before[15:0]) begin
      fail($sformatf("SNAP_OVERFLOW %02h and restarts %0d to %0d, but the read continued without a new start",
                     overflow_after[7:0], events_before[15:0], events_after[15:0]));
    end
  endtask

  // reset_window: a line reset right after the common word of lane 2, at bit
  //   offset 2, drops two words. No lane may lock before the lane word of its
  //   first marker after the reset, every lane must lock within the lock
  //   time, and the next start must deliver one marker instance.
  task automatic run_reset_window();
    longint target;
    longint first_marker [LANES];
    int     rises_before [LANES];
    int     falls_before [LANES];
    longint lock_limit;
    longint rise;
    longint latest_rise;
    int     latest;

    skew          = '{5, 9, 0, 3, 11, 1, 7, 4};
    offset        = '{7, 11, 2, 5, 0, 9, 4, 10};
    latest        = latest_lane();
    valid_on      = BURST_ALLOWANCE;
    valid_off     = BURST_ALLOWANCE / 8;
    resume_cycles = int'($ceil(WINDOW_RESUME_NS / line_period));

    reset_block();
    configure(WINDOW_PERIOD, WINDOW_THRESHOLDS, 32'h1);
    streaming = 1'b1;
    wait_reading(1, WINDOW_PERIOD, stream_base + 12 * WINDOW_PERIOD, latest);

    // Reset after a common word with room for the dropped words in its valid run
    target = (lane_index(WINDOW_LANE) / WINDOW_PERIOD + 2) * WINDOW_PERIOD;
    while ((target - stream_base + skew[WINDOW_LANE]) % valid_on > valid_on - 1 - WINDOW_DROPPED) begin
      target += WINDOW_PERIOD;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rises_before[lane] = rise_index[lane].size();
      falls_before[lane] = fall_index[lane].size();
    end
    reset_index = target;
    reset_lane  = WINDOW_LANE;
    wait (resume_words >= 0);
    note($sformatf("line reset after stream index %0d of lane %0d, traffic again from line word %0d",
                   target, WINDOW_LANE, resume_words));

    // Lock flags in and after the reset
    for (int lane = 0; lane < LANES; lane++) begin
      if (fall_index[lane].size() == falls_before[lane]) begin
        fail($sformatf("host_lock[%0d] did not fall in the line reset", lane));
      end
      first_marker[lane] = (lane_index(lane) / WINDOW_PERIOD + 1) * WINDOW_PERIOD;
    end
    lock_limit = lane_index(latest) + lock_time(WINDOW_PERIOD, WINDOW_LOCK) + LOCK_SLACK_WORDS;
    while (lock_seen != 8'hFF && lane_index(latest) < lock_limit) begin
      @(negedge line_clk);
    end
    latest_rise = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rise_index[lane].size() == rises_before[lane]) begin
        fail($sformatf("lane %0d not locked again by stream index %0d of lane %0d", lane, lock_limit, latest));
        continue;
      end
      rise = rise_index[lane][rises_before[lane]];
      if (rise < first_marker[lane] + 2) begin
        fail($sformatf("host_lock[%0d] rose at stream index %0d, before the first marker after the reset at %0d",
                       lane, rise, first_marker[lane]));
      end
      latest_rise = (rise - first_marker[lane] > latest_rise) ? rise - first_marker[lane] : latest_rise;
    end
    if (errors == 0) begin
      note($sformatf("every lane locked again at most %0d words after its first marker after the reset",
                     latest_rise));
    end
    wait_reading(2, WINDOW_PERIOD, lock_limit + 3 * WINDOW_PERIOD, latest);
  endtask

  // period_locked: MARKER_PERIOD goes from 600 to 300 on locked lanes, loaded
  //   about 400 words after a common word, and the next marker on the line
  //   comes 700 words after it. Each lane must lose lock at its second bad
  //   marker, then lock within the lock time and read from a new start.
  task automatic run_period_locked();
    longint last_old;
    longint loss_limit;
    longint relock_limit;
    longint loss;
    longint latest_loss;
    int     early;
    int     late;

    skew   = '{2, 8, 0, 5, 11, 3, 6, 9};
    offset = '{3, 0, 7, 11, 5, 9, 1, 6};
    early  = earliest_lane();
    late   = latest_lane();

    reset_block();
    configure(LOCKED_OLD_PERIOD, LOCKED_THRESHOLDS, 32'h0);
    streaming = 1'b1;
    wait_reading(1, LOCKED_OLD_PERIOD, stream_base + 12 * LOCKED_OLD_PERIOD, early);

    // New markers on the line, then the write
    last_old     = (lane_index(early) / LOCKED_OLD_PERIOD + 1) * LOCKED_OLD_PERIOD;
    change_last  = last_old;
    change_first = last_old + LOCKED_NEXT_GAP;
    next_period  = LOCKED_NEW_PERIOD;
    wait_index(early, last_old + LOCKED_WRITE_AT);
    ring_write(ADDR_MARKER_PERIOD, LOCKED_NEW_PERIOD);
    note($sformatf("MARKER_PERIOD %0d written at stream index %0d of lane %0d, last old common word %0d",
                   LOCKED_NEW_PERIOD, lane_index(early), early, last_old));

    // Lock loss
    loss_limit = last_old + LOCKED_LOSS_AT + 2 + LOCK_SLACK_WORDS;
    while (lock_seen != 8'h00 && lane_index(late) < loss_limit) begin
      @(negedge line_clk);
    end
    latest_loss = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fall_index[lane].size() == 0) begin
        fail($sformatf("lane %0d still locked at stream index %0d, lock loss due at the marker of %0d",
                       lane, lane_index(lane), last_old + LOCKED_LOSS_AT));
        continue;
      end
      loss = fall_index[lane][0];
      if (loss < last_old + LOCKED_LOSS_AT) begin
        fail($sformatf("host_lock[%0d] fell at stream index %0d, before the bad marker of %0d",
                       lane, loss, last_old + LOCKED_LOSS_AT));
      end
      latest_loss = (loss > latest_loss) ? loss : latest_loss;
    end
    if (errors > 0) begin
      return;
    end
    note($sformatf("every lane lost lock at most %0d words after the marker of %0d",
                   latest_loss - last_old - LOCKED_LOSS_AT, last_old + LOCKED_LOSS_AT));

    // Lock on the new period
    relock_limit = lane_index(late) + lock_time(LOCKED_NEW_PERIOD, LOCKED_LOCK) + LOCK_SLACK_WORDS;
    while (lock_seen != 8'hFF && lane_index(late) < relock_limit) begin
      @(negedge line_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rise_index[lane].size() < 2) begin
        fail($sformatf("lane %0d not locked again by stream index %0d of lane %0d", lane, relock_limit, late));
      end
    end
    if (errors == 0) begin
      note($sformatf("every lane locked again by stream index %0d of lane %0d, limit %0d",
                     lane_index(late), late, relock_limit));
    end
    wait_reading(2, LOCKED_NEW_PERIOD, relock_limit + 3 * LOCKED_NEW_PERIOD, late);
  endtask

  // period_search: MARKER_PERIOD goes from 2000 to 256 just after a marker
  //   cluster, while every lane still searches for its offset in the last
  //   group, and the line's markers follow every 256 words. Every lane must
  //   lock within SEARCH_LOCK_LIMIT words of the write and read from one
  //   marker instance.
  task automatic run_period_search();
    longint write_words;
    int     late;

    skew         = '{4, 0, 9, 2, 11, 6, 1, 7};
    offset       = '{60, 61, 62, 63, 60, 61, 62, 63};
    late         = latest_lane();
    stream_base  = SEARCH_OLD_PERIOD / 2;
    change_last  = SEARCH_OLD_PERIOD;
    change_first = SEARCH_OLD_PERIOD + SEARCH_NEW_PERIOD;

    reset_block();
    configure(SEARCH_OLD_PERIOD, RESET_THRESHOLDS, 32'h0);
    next_period = SEARCH_NEW_PERIOD;
    streaming   = 1'b1;

    wait_index(late, change_last + 2);
    ring_write(ADDR_MARKER_PERIOD, SEARCH_NEW_PERIOD);
    write_words = words;
    note($sformatf("MARKER_PERIOD %0d written at line word %0d, after the common words of stream index %0d",
                   SEARCH_NEW_PERIOD, write_words, change_last));

    while (lock_seen != 8'hFF && words < write_words + SEARCH_LOCK_LIMIT) begin
      @(negedge line_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rise_index[lane].size() == 0) begin
        fail($sformatf("lane %0d not locked %0d words after the write", lane, SEARCH_LOCK_LIMIT));
      end
    end
    if (errors > 0) begin
      return;
    end
    note($sformatf("every lane locked %0d words after the write, limit %0d", words - write_words, SEARCH_LOCK_LIMIT));
    wait_reading(1, 2 * SEARCH_NEW_PERIOD, lane_index(late) + 4 * SEARCH_NEW_PERIOD, late);
  endtask

  // reset_partner: a host reset starts a clear, line_clk stops at a line edge
  //   of it, and a second host reset comes and goes while line_clk is stopped.
  //   line_clk then runs again, slowly at first. A clear started by a reset
  //   is not a restart, so SNAP_EVENTS must count none after the second reset.
  //   The run steps the stop through the first PARTNER_STOPS line edges.
  task automatic run_reset_partner();
    logic [31:0] overflow;
    logic [31:0] events;
    real         nominal;

    nominal = line_period;
    reset_block();
    configure(STOP_PERIOD, RESET_THRESHOLDS, 32'h0);

    for (int stop_edge = 0; stop_edge < PARTNER_STOPS; stop_edge++) begin
      host_reset();
      repeat (stop_edge) @(posedge line_clk);
      @(negedge line_clk);
      line_stop = 1'b1;
      host_reset();
      #(PARTNER_STOP_NS);

      // Slow restart
      line_period = PARTNER_SLOW;
      line_stop   = 1'b0;
      repeat (PARTNER_SLOW_EDGES) @(posedge line_clk);
      line_period = nominal;
      #(PARTNER_SETTLE_NS);

      snapshot(overflow, events);
      if (events[15:0] != 16'd0) begin
        fail($sformatf("%0d restarts in SNAP_EVENTS after a host reset with line_clk stopped %0d edges into a clear, expected none",
                       events[15:0], stop_edge));
      end
    end
  endtask

  // late_load: two groups of lanes 96 words apart, at the burst limit. Four
  //   words after a common word of the earliest lanes, ring_rst_n falls for
  //   LATE_RING_CYCLES ring cycles, and a host reset comes and goes inside
  //   it, so the host configuration is loaded only after the ring reset. The
  //   line stops when the earliest lanes hold LATE_FILL words from the next
  //   common word, and sends at the burst limit again from the first word
  //   delivered after the ring reset, or LATE_RESUME_NS after it. Interface
  //   section 2.3: once the host configuration has been loaded no FIFO may
  //   overflow, so SNAP_OVERFLOW must stay 0, no restart may be counted, and
  //   one start must read for three marker periods.
  task automatic run_late_load();
    logic [31:0] overflow;
    logic [31:0] events;
    longint      common;
    longint      resume_index;
    longint      delivered_before;
    realtime     release_time;
    int          early;
    int          late;
    int          fill_words;
    int          starts_before;

    skew       = '{0, 96, 0, 96, 96, 0, 96, 0};
    offset     = '{5, 17, 30, 44, 50, 63, 0, 26};
    early      = earliest_lane();
    late       = latest_lane();
    fill_words = LATE_FILL;
    void'($value$plusargs("fill=%d", fill_words));

    // The reset values, so that the ring's reset changes no configuration
    reset_block();
    configure(LATE_PERIOD, RESET_THRESHOLDS, 32'h0);
    greedy    = 1'b1;
    streaming = 1'b1;
    wait_reading(1, 2 * LATE_PERIOD, stream_base + 16 * LATE_PERIOD, late);

    // Ring reset, and a host reset inside it
    common = (lane_index(early) / LATE_PERIOD + 1) * LATE_PERIOD;
    wait_index(early, common + LATE_AFTER_COMMON);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    starts_before = starts;
    hold_lane  = early;
    hold_index = common + LATE_PERIOD + fill_words - 1;
    fork
      begin
        repeat (LATE_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (LATE_HOST_DELAY) @(negedge ring_clk);
    host_reset();
    note($sformatf("ring reset at stream index %0d of lane %0d, host reset inside it", lane_index(early), early));

    // Line stopped until the first word delivered after the ring reset
    wait (ring_rst_n);
    release_time = $realtime;
    delivered_before = delivered;
    if (!line_hold) begin
      fail($sformatf("line still running at the end of the ring reset, at stream index %0d of lane %0d",
                     lane_index(early), early));
    end
    while (delivered == delivered_before && $realtime - release_time < LATE_RESUME_NS) begin
      @(negedge line_clk);
    end
    note($sformatf("line stopped after stream index %0d of lane %0d, sends again %0.1f ns after the ring reset with %0d words delivered",
                   lane_index(early), early, $realtime - release_time, delivered - delivered_before));
    line_hold    = 1'b0;
    resume_index = lane_index(late);

    // Three marker periods of reading
    while (!(reading && expect_index >= resume_index + 3 * LATE_PERIOD) &&
           lane_index(late) < resume_index + 8 * LATE_PERIOD) begin
      @(negedge line_clk);
    end
    snapshot(overflow, events);
    note($sformatf("SNAP_OVERFLOW %02h, %0d restarts, %0d starts after the host reset",
                   overflow[7:0], events[15:0], starts - starts_before));
    if (overflow[7:0] != 8'h00) begin
      fail($sformatf("SNAP_OVERFLOW %02h after the host configuration was loaded, expected 00", overflow[7:0]));
    end
    if (events[15:0] != 16'd0) begin
      fail($sformatf("%0d restarts in SNAP_EVENTS after the host reset, expected none", events[15:0]));
    end
    if (starts - starts_before != 1) begin
      fail($sformatf("%0d starts after the host reset, expected one", starts - starts_before));
    end
    if (expect_index < resume_index + 3 * LATE_PERIOD) begin
      fail($sformatf("words delivered up to stream index %0d, expected %0d", expect_index - 1,
                     resume_index + 3 * LATE_PERIOD));
    end
  endtask

  // line_load: lanes locked and reading at the reset configuration, so that
  //   the ring's reset changes none. ring_rst_n falls for LOAD_RING_CYCLES ring
  //   cycles, and a line reset comes and goes inside it while the line keeps
  //   sending. Specification section 2.3: the line configuration is reloaded
  //   from the ring after a line reset and the lanes do not search until that
  //   reload has arrived, which the ring cannot deliver while it is in reset.
  //   host_lock and host_valid must therefore stay 0 from LOAD_SETTLE_CYCLES
  //   host cycles after the line reset to the end of the ring reset. After it
  //   every lane must lock within the transfer and the lock time, and one
  //   start must read for two marker periods.
  bit     load_watch       = 1'b0;
  longint load_lock_index  = -1;
  longint load_valid_index = -1;
  int     load_lock_lanes  = 0;

  always @(negedge host_clk) begin
    if (load_watch) begin
      if (host_lock != 8'h00 && load_lock_index < 0) begin
        load_lock_index = lane_index(0);
        load_lock_lanes = $countones(host_lock);
        fail($sformatf("host_lock %02h at stream index %0d of lane 0, after a line reset inside the ring reset",
                       host_lock, load_lock_index));
      end
      if (host_valid && load_valid_index < 0) begin
        load_valid_index = lane_index(0);
        fail($sformatf("host_valid 1 at stream index %0d of lane 0, after a line reset inside the ring reset",
                       load_valid_index));
      end
    end
  end

  task automatic run_line_load();
    longint release_index;
    longint lock_limit;
    int     starts_before;
    int     rises_before [LANES];
    int     late;

    skew   = '{3, 0, 7, 11, 5, 9, 1, 6};
    offset = '{5, 17, 30, 44, 50, 63, 0, 26};
    late   = latest_lane();

    reset_block();
    configure(LOAD_PERIOD, RESET_THRESHOLDS, 32'h0);
    streaming = 1'b1;
    wait_reading(1, 2 * LOAD_PERIOD, stream_base + 16 * LOAD_PERIOD, late);
    if (lock_seen != 8'hFF) begin
      fail($sformatf("host_lock %02h before the ring reset, expected every lane locked", lock_seen));
    end

    // Ring reset, and a line reset inside it
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (LOAD_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (LOAD_LINE_DELAY) @(negedge ring_clk);
    reset_left = LINE_RESET_CYCLES;
    wait (!line_rst_n);
    wait (line_rst_n);
    note($sformatf("line reset inside the ring reset, released at stream index %0d of lane %0d",
                   lane_index(late), late));
    repeat (LOAD_SETTLE_CYCLES) @(negedge host_clk);
    if (!ring_rst_n) begin
      load_watch = 1'b1;
    end
    else begin
      fail("ring reset ended before the check window");
    end
    starts_before = starts;
    for (int lane = 0; lane < LANES; lane++) begin
      rises_before[lane] = rise_index[lane].size();
    end

    // No search while the ring is in reset
    wait (ring_rst_n);
    @(negedge host_clk);
    load_watch    = 1'b0;
    release_index = lane_index(late);
    if (load_lock_index < 0 && load_valid_index < 0) begin
      note($sformatf("host_lock and host_valid 0 until the end of the ring reset, at stream index %0d of lane %0d",
                     release_index, late));
    end

    // Lock and read after the ring has delivered the line configuration
    lock_limit = release_index + TRANSFER_WORDS + lock_time(LOAD_PERIOD, int'(RESET_THRESHOLDS[11:8])) +
                 LOCK_SLACK_WORDS;
    while (lock_seen != 8'hFF && lane_index(late) < lock_limit) begin
      @(negedge line_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rise_index[lane].size() == rises_before[lane]) begin
        fail($sformatf("lane %0d not locked after the ring reset by stream index %0d of lane %0d",
                       lane, lock_limit, late));
      end
    end
    if (errors == 0) begin
      note($sformatf("every lane locked by stream index %0d of lane %0d, %0d words after the ring reset, limit %0d",
                     lane_index(late), late, lane_index(late) - release_index, lock_limit - release_index));
    end
    wait_reading(starts_before + 1, 2 * LOAD_PERIOD, lock_limit + 4 * LOAD_PERIOD, late);
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test)) begin
      test = "read_stop";
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (payload_margin(lane) <= int'(RESET_THRESHOLDS[6:0])) begin
        fail($sformatf("payload of lane %0d within %0d bits of the pattern", lane, payload_margin(lane)));
      end
    end

    case (test)
      "read_stop":     run_read_stop();
      "reset_window":  run_reset_window();
      "period_locked": run_period_locked();
      "period_search": run_period_search();
      "reset_partner": run_reset_partner();
      "late_load":     run_late_load();
      "line_load":     run_line_load();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
