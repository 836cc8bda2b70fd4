// =============================================================================
// lunette_dsk_lock_miter.sv : the lane lock tracker against a changed copy
// =============================================================================

// Both copies see the same inputs in every cycle, with no other assumption
// than a reset in the first cycle. From the second cycle on, every output of
// the copy must equal that of the tracker.
module lunette_dsk_lock_miter
  import lunette_dsk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               cfg_marker_period,
  input  logic [3:0]                cfg_lock_count,
  input  logic [3:0]                cfg_unlock_count,
  input  logic                      cfg_loaded,
  input  logic                      cfg_update,
  input  logic                      window_valid,
  input  logic [1:0]                stage_valid,
  input  logic                      match_valid,
  input  logic [SEARCH_OFFSETS-1:0] match,
  input  logic [GROUP_BITS-1:0]     match_group,
  input  logic [SEARCH_OFFSETS+4:0] lane_field
);

  typedef struct packed {
    logic [GROUP_BITS-1:0] search_group;
    logic                  evaluate;
    logic [5:0]            offset;
    logic                  marker_flag;
    logic                  lane_locked;
    logic [LANE_BITS-1:0]  marker_lane;
    logic                  lock_loss_pulse;
    logic                  bad_marker_pulse;
  } outputs_t;

  outputs_t tracker;
  outputs_t mutant;

  lunette_dsk_lock u_tracker (
    .clk, .rst_n, .cfg_marker_period, .cfg_lock_count, .cfg_unlock_count, .cfg_loaded, .cfg_update,
    .window_valid, .stage_valid, .match_valid, .match, .match_group, .lane_field,
    .search_group     (tracker.search_group),
    .evaluate         (tracker.evaluate),
    .offset           (tracker.offset),
    .marker_flag      (tracker.marker_flag),
    .lane_locked      (tracker.lane_locked),
    .marker_lane      (tracker.marker_lane),
    .lock_loss_pulse  (tracker.lock_loss_pulse),
    .bad_marker_pulse (tracker.bad_marker_pulse)
  );

  lunette_dsk_lock_mutant u_mutant (
    .clk, .rst_n, .cfg_marker_period, .cfg_lock_count, .cfg_unlock_count, .cfg_loaded, .cfg_update,
    .window_valid, .stage_valid, .match_valid, .match, .match_group, .lane_field,
    .search_group     (mutant.search_group),
    .evaluate         (mutant.evaluate),
    .offset           (mutant.offset),
    .marker_flag      (mutant.marker_flag),
    .lane_locked      (mutant.lane_locked),
    .marker_lane      (mutant.marker_lane),
    .lock_loss_pulse  (mutant.lock_loss_pulse),
    .bad_marker_pulse (mutant.bad_marker_pulse)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Every register of the two copies starts from the same free value, as
  // one chip would hold it, and a reset comes in the first cycle. A register
  // left out of this list starts apart in the copies and fails the proof.
  always_comb begin
    if (!started) begin
      first_cycle_reset: assume (!rst_n);
      same_start: assume (
          u_mutant.bad_count_q       == u_tracker.bad_count_q &&
          u_mutant.bad_marker_pulse  == u_tracker.bad_marker_pulse &&
          u_mutant.candidate_group_q == u_tracker.candidate_group_q &&
          u_mutant.candidate_index_q == u_tracker.candidate_index_q &&
          u_mutant.common_good_q     == u_tracker.common_good_q &&
          u_mutant.count_last_q      == u_tracker.count_last_q &&
          u_mutant.dwell_q           == u_tracker.dwell_q &&
          u_mutant.evaluate_q        == u_tracker.evaluate_q &&
          u_mutant.good_count_q      == u_tracker.good_count_q &&
          u_mutant.group_q           == u_tracker.group_q &&
          u_mutant.lane_ahead_q      == u_tracker.lane_ahead_q &&
          u_mutant.lane_q            == u_tracker.lane_q &&
          u_mutant.lane_stage1_q     == u_tracker.lane_stage1_q &&
          u_mutant.lane_stage2_q     == u_tracker.lane_stage2_q &&
          u_mutant.lock_loss_pulse   == u_tracker.lock_loss_pulse &&
          u_mutant.lock_target_q     == u_tracker.lock_target_q &&
          u_mutant.marker_ahead_q    == u_tracker.marker_ahead_q &&
          u_mutant.marker_stage1_q   == u_tracker.marker_stage1_q &&
          u_mutant.marker_stage2_q   == u_tracker.marker_stage2_q &&
          u_mutant.marker_stage3_q   == u_tracker.marker_stage3_q &&
          u_mutant.offset_q          == u_tracker.offset_q &&
          u_mutant.pending_q         == u_tracker.pending_q &&
          u_mutant.position_q        == u_tracker.position_q &&
          u_mutant.select_q          == u_tracker.select_q &&
          u_mutant.state_q           == u_tracker.state_q &&
          u_mutant.unlock_target_q   == u_tracker.unlock_target_q);
    end
  end

  // The proof by induction needs what holds between the copies in every
  // cycle, so each of these is proved as well. The bad marker count is
  // the only register in which the copies may differ: only in the search
  // state, and never while a match waits for its verdict there, since a
  // drop into search clears the wait. Outside search the counts agree.
  always_ff @(posedge clk) begin
    if (started) begin
      outputs_equal: assert (mutant == tracker);
      same_registers: assert (
          u_mutant.bad_marker_pulse  == u_tracker.bad_marker_pulse &&
          u_mutant.candidate_group_q == u_tracker.candidate_group_q &&
          u_mutant.candidate_index_q == u_tracker.candidate_index_q &&
          u_mutant.common_good_q     == u_tracker.common_good_q &&
          u_mutant.count_last_q      == u_tracker.count_last_q &&
          u_mutant.dwell_q           == u_tracker.dwell_q &&
          u_mutant.evaluate_q        == u_tracker.evaluate_q &&
          u_mutant.good_count_q      == u_tracker.good_count_q &&
          u_mutant.group_q           == u_tracker.group_q &&
          u_mutant.lane_ahead_q      == u_tracker.lane_ahead_q &&
          u_mutant.lane_q            == u_tracker.lane_q &&
          u_mutant.lane_stage1_q     == u_tracker.lane_stage1_q &&
          u_mutant.lane_stage2_q     == u_tracker.lane_stage2_q &&
          u_mutant.lock_loss_pulse   == u_tracker.lock_loss_pulse &&
          u_mutant.lock_target_q     == u_tracker.lock_target_q &&
          u_mutant.marker_ahead_q    == u_tracker.marker_ahead_q &&
          u_mutant.marker_stage1_q   == u_tracker.marker_stage1_q &&
          u_mutant.marker_stage2_q   == u_tracker.marker_stage2_q &&
          u_mutant.marker_stage3_q   == u_tracker.marker_stage3_q &&
          u_mutant.offset_q          == u_tracker.offset_q &&
          u_mutant.pending_q         == u_tracker.pending_q &&
          u_mutant.position_q        == u_tracker.position_q &&
          u_mutant.select_q          == u_tracker.select_q &&
          u_mutant.state_q           == u_tracker.state_q &&
          u_mutant.unlock_target_q   == u_tracker.unlock_target_q);
      same_count_outside_search: assert (
          u_tracker.state_q == 2'b00 || u_mutant.bad_count_q == u_tracker.bad_count_q);
      no_count_while_waiting: assert (
          u_tracker.state_q != 2'b00 || !u_tracker.pending_q || u_mutant.bad_count_q == '0);
    end
  end

endmodule
