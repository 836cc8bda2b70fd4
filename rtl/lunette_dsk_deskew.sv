// =============================================================================
// lunette_dsk_deskew.sv : common read start and per-cycle read decision
// =============================================================================

module lunette_dsk_deskew
  import lunette_dsk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Lane FIFOs
  input  logic [LANES-1:0]              at_least_one,
  input  logic [LANES-1:0]              at_least_two,
  input  logic [LANES*POINTER_BITS-1:0] write_count,
  output logic                          read_next,

  // Clear handshake and configuration
  input  logic                          host_clear_busy,
  input  logic                          cfg_loaded,
  output logic                          skew_restart_pulse,

  // Line-domain lane state
  input  logic [LANES-1:0]              lane_locked,
  input  logic [LANES*LANE_BITS-1:0]    lane_number,

  // Crossbar
  output logic                          data_valid,
  output logic                          discard,
  output logic [LANES*LANE_BITS-1:0]    captured_map,
  output logic                          map_captured,

  // Status and port
  output logic                          reading,
  output logic [LANES-1:0]              host_lock
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ===========================================================================
  // Read decision
  // ===========================================================================

  logic read_enable_q;
  logic data_valid_q;
  logic started_q;
  logic restart_hold_q;
  logic skew_failed;
  logic read_allowed;
  logic read_start;

  // A read loaded at the last edge is not yet in the flags, so while reading
  // every lane needs two words
  assign read_allowed = reset_n_q & cfg_loaded & ~host_clear_busy & ~skew_failed & ~restart_hold_q;
  assign read_next    = read_allowed & (read_enable_q ? (&at_least_two) : (&at_least_one));
  assign read_start   = read_next & ~started_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_enable_q <= 1'b0;
      data_valid_q  <= 1'b0;
      started_q     <= 1'b0;
    end else begin
      read_enable_q <= read_next;
      data_valid_q  <= read_enable_q & ~skew_failed;
      if (host_clear_busy || skew_failed) begin
        started_q <= 1'b0;
      end else if (read_next) begin
        started_q <= 1'b1;
      end
    end
  end

  assign data_valid = data_valid_q;
  assign reading    = started_q;

  // ===========================================================================
  // Lane map
  // ===========================================================================

  // The lane numbers are line-domain registers that hold from the arm, which
  // precedes the first write. The first read follows that write through the
  // write pointer synchronizers, so the numbers are stable when captured.
  logic [LANES*LANE_BITS-1:0] captured_map_q;
  logic                       map_captured_q;

  always_ff @(posedge clk) begin
    if (read_start) begin
      captured_map_q <= lane_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      map_captured_q <= 1'b0;
    end else if (read_start) begin
      map_captured_q <= 1'b1;
    end
  end

  assign captured_map = captured_map_q;
  assign map_captured = map_captured_q;

  // ===========================================================================
  // Skew check
  // ===========================================================================

  // The synchronized write counts are registered, their maximum and minimum
  // are taken over two stages, and the verdict compares both maxima with both
  // minima. It lines up with the first read two edges after that read is
  // loaded. The three reads issued before it are dropped on the way to the
  // output register if the check fails.
  logic [POINTER_BITS-1:0] lane_count_q    [LANES];
  logic [POINTER_BITS-1:0] pair_max_q      [4];
  logic [POINTER_BITS-1:0] pair_min_q      [4];
  logic [POINTER_BITS-1:0] quad_max_q      [2];
  logic [POINTER_BITS-1:0] quad_min_q      [2];
  logic [POINTER_BITS:0]   quad_difference [4];
  logic [3:0]              quad_over;
  logic                    skew_over_q;
  logic [2:0]              start_delay_q;
  logic                    restart_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count_q[lane] <= write_count[lane*POINTER_BITS +: POINTER_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (lane_count_q[2*pair] > lane_count_q[2*pair+1]) begin
        pair_max_q[pair] <= lane_count_q[2*pair];
        pair_min_q[pair] <= lane_count_q[2*pair+1];
      end else begin
        pair_max_q[pair] <= lane_count_q[2*pair+1];
        pair_min_q[pair] <= lane_count_q[2*pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_max_q[2*quad] > pair_max_q[2*quad+1]) begin
        quad_max_q[quad] <= pair_max_q[2*quad];
      end else begin
        quad_max_q[quad] <= pair_max_q[2*quad+1];
      end
      if (pair_min_q[2*quad] < pair_min_q[2*quad+1]) begin
        quad_min_q[quad] <= pair_min_q[2*quad];
      end else begin
        quad_min_q[quad] <= pair_min_q[2*quad+1];
      end
    end
  end

  // The maximum of one half can lie below the minimum of the other, so the
  // differences carry a sign bit. Counts at the start are at most the depth.
  always_comb begin
    for (int high = 0; high < 2; high++) begin
      for (int low = 0; low < 2; low++) begin
        quad_difference[2*high+low] = {1'b0, quad_max_q[high]} - {1'b0, quad_min_q[low]};
        quad_over[2*high+low]       = ~quad_difference[2*high+low][POINTER_BITS] & (quad_difference[2*high+low][POINTER_BITS-1:0] > POINTER_BITS'(SKEW_CHECK_WORDS));
      end
    end
  end

  always_ff @(posedge clk) begin
    skew_over_q <= |quad_over;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      start_delay_q <= '0;
    end else begin
      start_delay_q <= {start_delay_q[1:0], read_start};
    end
  end

  assign skew_failed = start_delay_q[2] & skew_over_q;

  // Reads stop from the verdict until the clear has started
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      restart_hold_q <= 1'b0;
      restart_q      <= 1'b0;
    end else begin
      restart_hold_q <= (restart_hold_q | skew_failed) & ~host_clear_busy;
      restart_q      <= skew_failed;
    end
  end

  assign discard            = skew_failed;
  assign skew_restart_pulse = restart_q;

  // ===========================================================================
  // Lock flags
  // ===========================================================================

  lunette_dsk_sync #(
    .WIDTH (LANES)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_locked),
    .q     (host_lock)
  );

endmodule
