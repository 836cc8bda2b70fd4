// =============================================================================
// lunette_dsk_lock.sv : marker lock tracker of one lane
// =============================================================================

module lunette_dsk_lock
  import lunette_dsk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [15:0]                 cfg_marker_period,
  input  logic [3:0]                  cfg_lock_count,
  input  logic [3:0]                  cfg_unlock_count,
  input  logic                        cfg_loaded,
  input  logic                        cfg_update,

  input  logic                        window_valid,
  input  logic [1:0]                  stage_valid,
  input  logic                        match_valid,
  input  logic [SEARCH_OFFSETS-1:0]   match,
  input  logic [GROUP_BITS-1:0]       match_group,
  input  logic [SEARCH_OFFSETS+4:0]   lane_field,

  output logic [GROUP_BITS-1:0]       search_group,
  output logic                        evaluate,
  output logic [5:0]                  offset,
  output logic                        marker_flag,
  output logic                        lane_locked,
  output logic [LANE_BITS-1:0]        marker_lane,
  output logic                        lock_loss_pulse,
  output logic                        bad_marker_pulse
);

  localparam int INDEX_BITS = (SEARCH_OFFSETS > 1) ? $clog2(SEARCH_OFFSETS) : 1;

  // Bit 1 of the state is the lock flag itself, so that the flag leaves a
  // register on its way to the synchronizers of the other domains.
  typedef enum logic [1:0] {
    SEARCH    = 2'b00,
    CANDIDATE = 2'b01,
    LOCK      = 2'b11
  } state_t;

  function automatic int group_base(input int group);
    if (group * SEARCH_OFFSETS > WORD_BITS - SEARCH_OFFSETS)
      return WORD_BITS - SEARCH_OFFSETS;
    return group * SEARCH_OFFSETS;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // The count copies load in the cycle after the line domain writes its
  // configuration, and throughout a lane reset, so each trails its register
  // by exactly one cycle.
  logic [15:0] period_last;
  logic [3:0]  lock_target_q;
  logic [3:0]  unlock_target_q;

  assign period_last = (cfg_marker_period < 16'(MIN_MARKER_PERIOD)) ? 16'(MIN_MARKER_PERIOD - 1)
                                                                    : cfg_marker_period - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_update) begin
      lock_target_q   <= (cfg_lock_count == 4'd0) ? 4'd1 : cfg_lock_count;
      unlock_target_q <= (cfg_unlock_count == 4'd0) ? 4'd1 : cfg_unlock_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane word check
  // ---------------------------------------------------------------------------

  state_t                          state_q;
  logic                            pending_q;
  logic                            common_good_q;
  logic [SEARCH_OFFSETS-1:0]       select_q;
  logic [INDEX_BITS-1:0]           candidate_index_q;
  logic [GROUP_BITS-1:0]           candidate_group_q;
  logic [LANE_BITS-1:0]            lane_q;

  logic [SEARCH_OFFSETS-1:0]       tag_good;
  logic                            selected_tag;
  logic [LANE_BITS-1:0]            selected_lane;

  always_comb begin
    selected_lane = '0;
    for (int index = 0; index < SEARCH_OFFSETS; index++) begin
      tag_good[index] = (lane_field[index+3 +: 3] == ~lane_field[index +: 3]);
      selected_lane   = selected_lane | (lane_field[index +: 3] & {LANE_BITS{select_q[index]}});
    end
    selected_tag = |(select_q & tag_good);
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  logic       tracking;
  logic       check;
  logic       marker_good;
  logic       found;
  logic       good;
  logic       bad;
  logic [3:0] good_count_q;
  logic [3:0] bad_count_q;
  logic       confirmed;
  logic       unlocked;
  logic       dropped;

  assign tracking    = (state_q != SEARCH);
  assign check       = match_valid & pending_q;
  assign marker_good = common_good_q & selected_tag & (selected_lane == lane_q);

  assign found       = check & ~tracking & selected_tag;
  assign good        = check & tracking & marker_good;
  assign bad         = check & tracking & ~marker_good;

  assign confirmed   = good & (state_q == CANDIDATE) & ({1'b0, good_count_q} + 5'd1 >= {1'b0, lock_target_q});
  assign unlocked    = bad & (state_q == LOCK) & ({1'b0, bad_count_q} + 5'd1 >= {1'b0, unlock_target_q});
  assign dropped     = (bad & (state_q == CANDIDATE)) | unlocked;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_loaded) begin
      state_q      <= SEARCH;
      good_count_q <= 4'd0;
      bad_count_q  <= 4'd0;
      lane_q       <= '0;
    end
    else begin
      case (state_q)
        SEARCH: begin
          if (found) begin
            state_q      <= (lock_target_q == 4'd1) ? LOCK : CANDIDATE;
            good_count_q <= 4'd1;
            bad_count_q  <= 4'd0;
            lane_q       <= selected_lane;
          end
        end

        CANDIDATE: begin
          if (confirmed) begin
            state_q <= LOCK;
          end
          else if (good) begin
            good_count_q <= good_count_q + 4'd1;
          end
          else if (bad) begin
            state_q <= SEARCH;
          end
        end

        default: begin
          if (good) begin
            bad_count_q <= 4'd0;
          end
          else if (unlocked) begin
            state_q <= SEARCH;
          end
          else if (bad) begin
            bad_count_q <= bad_count_q + 4'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_loaded) begin
      bad_marker_pulse <= 1'b0;
      lock_loss_pulse  <= 1'b0;
    end
    else begin
      bad_marker_pulse <= bad;
      lock_loss_pulse  <= unlocked;
    end
  end

  assign lane_locked = state_q[1];
  assign marker_lane = lane_q;

  // ---------------------------------------------------------------------------
  // Match search
  // ---------------------------------------------------------------------------

  logic [SEARCH_OFFSETS-1:0] lowest_select;
  logic [INDEX_BITS-1:0]     lowest_index;
  logic                      matched_before;
  logic                      marker_stage3_q;

  always_comb begin
    matched_before = 1'b0;
    lowest_index   = '0;
    for (int index = 0; index < SEARCH_OFFSETS; index++) begin
      lowest_select[index] = match[index] & ~matched_before;
      if (lowest_select[index]) begin
        lowest_index = INDEX_BITS'(index);
      end
      matched_before = matched_before | match[index];
    end
  end

  // A search match and a predicted marker are both judged one valid word
  // later, when their lane word leaves the correlator.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_loaded) begin
      pending_q <= 1'b0;
    end
    else if (match_valid) begin
      if (found || dropped) begin
        pending_q <= 1'b0;
      end
      else if (tracking) begin
        pending_q <= marker_stage3_q;
      end
      else begin
        pending_q <= |match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid && tracking) begin
      common_good_q <= |(match & select_q);
    end

    if (match_valid && !tracking && !found) begin
      select_q          <= lowest_select;
      candidate_index_q <= lowest_index;
      candidate_group_q <= match_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset
  // ---------------------------------------------------------------------------

  logic [5:0] candidate_base;
  logic [5:0] offset_q;

  always_comb begin
    candidate_base = '0;
    for (int group = 0; group < SEARCH_GROUPS; group++) begin
      if (candidate_group_q == GROUP_BITS'(group)) begin
        candidate_base = 6'(group_base(group));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= '0;
    end
    else if (found) begin
      offset_q <= candidate_base + 6'(candidate_index_q);
    end
  end

  assign offset = offset_q;

  // ---------------------------------------------------------------------------
  // Dwell and group
  // ---------------------------------------------------------------------------

  // The dwell counter restarts at all ones, so that one dwell spans the
  // marker period plus one word and holds a whole marker wherever it falls.
  // Its end is the count end below.
  logic [15:0]           dwell_q;
  logic [15:0]           count_last_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [GROUP_BITS-1:0] next_group;

  assign next_group = (group_q == GROUP_BITS'(SEARCH_GROUPS - 1)) ? '0 : group_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_loaded) begin
      group_q <= '0;
      dwell_q <= '1;
    end
    else if (found) begin
      group_q <= candidate_group_q;
    end
    else if (dropped) begin
      dwell_q <= '1;
    end
    else if (!tracking && window_valid) begin
      if (dwell_q == count_last_q) begin
        group_q <= next_group;
        dwell_q <= '1;
      end
      else begin
        dwell_q <= dwell_q + 16'd1;
      end
    end
  end

  assign search_group = group_q;

  // ---------------------------------------------------------------------------
  // Marker position
  // ---------------------------------------------------------------------------

  // The position counts words entering the correlator. When a candidate is
  // found, the words already inside it are counted at once.
  logic [15:0] position_q;
  logic        marker_ahead_q;
  logic        marker_stage0;
  logic        marker_stage1_q;
  logic        marker_stage2_q;

  assign marker_stage0 = window_valid & marker_ahead_q;

  always_ff @(posedge clk) begin
    if (found) begin
      position_q <= 16'd1 + 16'(stage_valid[1]) + 16'(stage_valid[0]) + 16'(window_valid);
    end
    else if (tracking && window_valid) begin
      if (marker_stage0) begin
        position_q <= '0;
      end
      else begin
        position_q <= position_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    marker_stage1_q <= marker_stage0;
    marker_stage2_q <= marker_stage1_q;
    marker_stage3_q <= marker_stage2_q;
  end

  assign marker_flag = marker_stage1_q;

  // ---------------------------------------------------------------------------
  // Count end
  // ---------------------------------------------------------------------------

  // The last value of the count under way, the dwell in SEARCH and the
  // position otherwise. A new period is taken only when a count starts, so a
  // shorter one never leaves a count past its end. A dwell starts with its
  // first valid word, which can follow the load that ends a lane reset.
  // It also loads in reset, so that it holds a period from the first cycle
  // after a reset. Without that, the evaluate proof of the look-ahead's drop
  // term must learn a bound on its start value and takes three times as long.
  logic count_start;

  assign count_start = ~rst_n | (tracking ? marker_stage0 : (found | (dwell_q == '1)));

  always_ff @(posedge clk) begin
    if (count_start) begin
      count_last_q <= period_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluate flag
  // ---------------------------------------------------------------------------

  // The flag is registered from the next state, so that each correlator stage
  // gate has most of a line cycle for its enable. Outside SEARCH it covers the
  // predicted common word, the lane word after it and the three cycles behind
  // the lane word. A drop to SEARCH is decided at the lane word's verdict, and
  // the windows still in the correlator then are judged as search windows.
  logic tracking_next;
  logic marker_ahead_next;
  logic lane_ahead_q;
  logic lane_ahead_next;
  logic lane_stage0;
  logic lane_stage1_q;
  logic lane_stage2_q;
  logic evaluate_next;
  logic evaluate_q;

  assign tracking_next = rst_n & cfg_loaded & ((tracking & ~dropped) | found);

  // Equals tracking and position_q == count_last_q in the next cycle
  assign marker_ahead_next = rst_n & cfg_loaded & tracking & ~dropped &
                             (window_valid ? ~marker_stage0 & (position_q + 16'd1 == count_last_q)
                                           : (position_q == count_last_q));

  assign lane_stage0     = window_valid & lane_ahead_q;
  assign lane_ahead_next = tracking_next & (marker_stage0 | (lane_ahead_q & ~window_valid));

  assign evaluate_next = ~tracking_next | marker_ahead_next | lane_ahead_next |
                         lane_stage0 | lane_stage1_q | lane_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_stage1_q <= 1'b0;
      lane_stage2_q <= 1'b0;
    end
    else begin
      lane_stage1_q <= lane_stage0;
      lane_stage2_q <= lane_stage1_q;
    end
  end

  always_ff @(posedge clk) begin
    marker_ahead_q <= marker_ahead_next;
    lane_ahead_q   <= lane_ahead_next;
    evaluate_q     <= evaluate_next;
  end

  assign evaluate = evaluate_q;

endmodule
