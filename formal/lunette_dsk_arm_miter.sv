// =============================================================================
// lunette_dsk_arm_miter.sv : the arm against a changed copy
// =============================================================================

module lunette_dsk_arm_miter
  import lunette_dsk_pkg::*;
#(
  parameter int DOWN_CYCLES = 0
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_map_override,
  input  logic [LANES-1:0]           lane_locked,
  input  logic [LANES*LANE_BITS-1:0] marker_lane,
  input  logic [LANES-1:0]           marker_flag,
  input  logic [LANES-1:0]           shift_valid,
  input  logic [LANES-1:0]           lock_loss_pulse,
  input  logic                       clear_busy,
  input  logic                       host_reload_request
);

  typedef struct packed {
    logic [LANES-1:0]           write_enable;
    logic [LANES*LANE_BITS-1:0] lane_number;
    logic                       restart_pulse;
  } outputs_t;

  outputs_t arm;
  outputs_t mutant;

  lunette_dsk_arm u_arm (
    .clk, .rst_n, .cfg_map_override, .lane_locked, .marker_lane, .marker_flag,
    .shift_valid, .lock_loss_pulse, .clear_busy, .host_reload_request,
    .write_enable  (arm.write_enable),
    .lane_number   (arm.lane_number),
    .restart_pulse (arm.restart_pulse)
  );

  lunette_dsk_arm_mutant u_mutant (
    .clk, .rst_n, .cfg_map_override, .lane_locked, .marker_lane, .marker_flag,
    .shift_valid, .lock_loss_pulse, .clear_busy, .host_reload_request,
    .write_enable  (mutant.write_enable),
    .lane_number   (mutant.lane_number),
    .restart_pulse (mutant.restart_pulse)
  );

  // The arm registers its reset, so the reset takes effect at the second
  // edge and the comparison starts after it
  logic [1:0] cycle = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign started = cycle == 2'd2;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // Both copies start from one free value of every register and take a
  // reset in the first two cycles. A register missing here starts apart and
  // fails the proof.
  always_comb begin
    if (!started) begin
      first_cycles_reset: assume (!rst_n);
    end
    if (cycle == 2'd0) begin
      same_start: assume (
          u_mutant.reset_n_q     == u_arm.reset_n_q &&
          u_mutant.u_host_reload_sync.stage1_q == u_arm.u_host_reload_sync.stage1_q &&
          u_mutant.u_host_reload_sync.stage2_q == u_arm.u_host_reload_sync.stage2_q &&
          u_mutant.map_ready_q   == u_arm.map_ready_q &&
          u_mutant.gap_q         == u_arm.gap_q &&
          u_mutant.armed_q       == u_arm.armed_q &&
          u_mutant.write_q       == u_arm.write_q &&
          u_mutant.number_q      == u_arm.number_q &&
          u_mutant.restart_pulse == u_arm.restart_pulse);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // The write enables are set only while the arm is up, and every start
  // loads the lane numbers in both copies, so the lane numbers are the only
  // registers that may differ and only while the arm is down
  always_ff @(posedge clk) begin
    if (started) begin
      same_registers: assert (
          u_mutant.reset_n_q     == u_arm.reset_n_q &&
          u_mutant.u_host_reload_sync.stage1_q == u_arm.u_host_reload_sync.stage1_q &&
          u_mutant.u_host_reload_sync.stage2_q == u_arm.u_host_reload_sync.stage2_q &&
          u_mutant.map_ready_q   == u_arm.map_ready_q &&
          u_mutant.gap_q         == u_arm.gap_q &&
          u_mutant.armed_q       == u_arm.armed_q &&
          u_mutant.write_q       == u_arm.write_q &&
          u_mutant.restart_pulse == u_arm.restart_pulse);
      same_number_while_armed: assert (!u_arm.armed_q || u_mutant.number_q == u_arm.number_q);
      writes_only_while_armed: assert (u_arm.write_q == '0 || u_arm.armed_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  if (DOWN_CYCLES == 0) begin : g_every_cycle

    always_ff @(posedge clk) begin
      if (started) begin
        outputs_equal: assert (mutant == arm);
      end
    end

  end
  else begin : g_while_writing

    // Lane numbers compared until the writes have been off for DOWN_CYCLES
    // cycles, with the lock tracker's behaviour assumed at the inputs. A lane
    // keeps its number while locked and loses its lock only with its lock
    // loss pulse, except at the edge where the line reset reaches the lanes
    // and the arm at once. The tracker's part is proved by lunette_dsk_lock_facts.
    logic [LANES-1:0]           locked_q;
    logic [LANES*LANE_BITS-1:0] marker_lane_q;
    logic                       reset_n_q;
    logic [LANES-1:0]           number_kept;
    logic [LANES-1:0]           lock_lost_with_pulse;

    always_ff @(posedge clk) begin
      locked_q      <= lane_locked;
      marker_lane_q <= marker_lane;
      reset_n_q     <= u_arm.reset_n_q;
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        number_kept[lane] = !locked_q[lane] || !reset_n_q ||
            marker_lane[lane*LANE_BITS +: LANE_BITS] == marker_lane_q[lane*LANE_BITS +: LANE_BITS];
        lock_lost_with_pulse[lane] = !locked_q[lane] || !reset_n_q || lane_locked[lane] || lock_loss_pulse[lane];
      end
    end

    always_comb begin
      if (cycle != 2'd0) begin
        lock_tracker: assume (&number_kept && &lock_lost_with_pulse);
      end
    end

    // Writes off in this cycle and the ones before it
    logic [7:0] down_q = 8'd0;
    logic [7:0] down;

    assign down = (arm.write_enable != '0) ? 8'd0 : (down_q == 8'hFF) ? down_q : down_q + 8'd1;

    always_ff @(posedge clk) begin
      down_q <= down;
    end

    // Set by a reset or an unlocked lane since the last start of the arm
    logic relock_q = 1'b1;
    logic loaded;

    assign loaded = u_arm.reset_n_q & u_arm.start;

    always_ff @(posedge clk) begin
      if (loaded) begin
        relock_q <= ~&lane_locked;
      end
      else begin
        relock_q <= relock_q | ~&lane_locked | ~u_arm.reset_n_q;
      end
    end

    // Without a relock the lanes still hold the numbers taken at the start.
    // After one the gap restarts, and it opens no sooner than the writes
    // have been off for as many cycles, since the arm drops with the lock.
    always_ff @(posedge clk) begin
      if (started) begin
        outputs_equal_while_writing: assert (
            mutant.write_enable == arm.write_enable &&
            mutant.restart_pulse == arm.restart_pulse &&
            (mutant.lane_number == arm.lane_number || down >= 8'(DOWN_CYCLES)));
        ready_after_lock: assert (!u_arm.map_ready_q || (&locked_q && reset_n_q));
        gap_bounded: assert (u_arm.gap_q <= 8'(CLUSTER_GAP));
        numbers_held: assert (relock_q ||
            (&locked_q && reset_n_q && marker_lane_q == u_arm.number_q));
        down_after_relock: assert (!relock_q || (!u_arm.armed_q && down_q >= u_arm.gap_q));
        apart_after_relock: assert (u_mutant.number_q == u_arm.number_q ||
            (relock_q && down_q >= 8'(CLUSTER_GAP + 1)));
      end
    end

  end

endmodule

// =============================================================================
// Lock tracker facts assumed at the arm's inputs
// =============================================================================

module lunette_dsk_lock_facts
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

  logic                 lane_locked;
  logic [LANE_BITS-1:0] marker_lane;
  logic                 lock_loss_pulse;

  lunette_dsk_lock u_tracker (
    .clk, .rst_n, .cfg_marker_period, .cfg_lock_count, .cfg_unlock_count, .cfg_loaded, .cfg_update,
    .window_valid, .stage_valid, .match_valid, .match, .match_group, .lane_field,
    .search_group     (),
    .evaluate         (),
    .offset           (),
    .marker_flag      (),
    .lane_locked      (lane_locked),
    .marker_lane      (marker_lane),
    .lock_loss_pulse  (lock_loss_pulse),
    .bad_marker_pulse ()
  );

  // Every register starts free, so the facts hold from any state
  logic                 started = 1'b0;
  logic                 locked_q;
  logic                 running_q;
  logic [LANE_BITS-1:0] marker_lane_q;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    locked_q      <= lane_locked;
    running_q     <= rst_n && cfg_loaded;
    marker_lane_q <= marker_lane;
  end

  always_comb begin
    if (started && locked_q && running_q) begin
      number_kept: assert (marker_lane == marker_lane_q);
      lock_lost_with_pulse: assert (lane_locked || lock_loss_pulse);
    end
  end

endmodule
