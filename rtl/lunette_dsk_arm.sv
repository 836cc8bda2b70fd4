// =============================================================================
// lunette_dsk_arm.sv : common write start of all lanes
// =============================================================================

module lunette_dsk_arm
  import lunette_dsk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cfg_map_override,

  input  logic [LANES-1:0]             lane_locked,
  input  logic [LANES*LANE_BITS-1:0]   marker_lane,
  input  logic [LANES-1:0]             marker_flag,
  input  logic [LANES-1:0]             shift_valid,
  input  logic [LANES-1:0]             lock_loss_pulse,
  input  logic                         clear_busy,
  input  logic                         host_reload_request,

  output logic [LANES-1:0]             write_enable,
  output logic [LANES*LANE_BITS-1:0]   lane_number,
  output logic                         restart_pulse
);

  localparam int GAP_BITS = $clog2(CLUSTER_GAP) + 1;

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Lane map
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] number_seen;
  logic             map_ready_q;

  always_comb begin
    number_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      number_seen[marker_lane[lane*LANE_BITS +: LANE_BITS]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      map_ready_q <= 1'b0;
    end
    else begin
      map_ready_q <= (&lane_locked) & ((&number_seen) | cfg_map_override);
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster gap
  // ---------------------------------------------------------------------------

  logic                any_flag;
  logic                any_valid;
  logic [GAP_BITS-1:0] gap_q;
  logic                gap_open;

  assign any_flag  = |marker_flag;
  assign any_valid = |shift_valid;
  assign gap_open  = gap_q[GAP_BITS-1];

  // The gap also restarts while a lane is unlocked. A lane that locks on the
  // marker that found it (lock count 1) gives no flag for that marker, so the
  // arm would else rise in the middle of its cluster.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      gap_q <= '0;
    end
    else if (any_flag || !(&lane_locked)) begin
      gap_q <= '0;
    end
    else if (any_valid && !gap_open) begin
      gap_q <= gap_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Host configuration
  // ---------------------------------------------------------------------------

  // The host port requests its configuration from a host reset until the ring
  // has delivered it, and the common read waits for that load. The arm waits
  // for it too, so no lane writes before the read may start, and a read starts
  // only from an arm raised with the host configuration loaded. The host reset
  // that raises the request also starts a clear, which drops the arm.
  logic host_reload_sync;

  lunette_dsk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_host_reload_sync (
    .clk   (clk),
    .rst_n (reset_n_q),
    .d     (host_reload_request),
    .q     (host_reload_sync)
  );

  // ---------------------------------------------------------------------------
  // Arm
  // ---------------------------------------------------------------------------

  logic                       armed_q;
  logic                       lock_lost;
  logic                       start;
  logic                       stop;
  logic [LANES-1:0]           write_q;
  logic [LANES*LANE_BITS-1:0] number_q;

  assign lock_lost = |lock_loss_pulse;
  assign stop      = clear_busy | lock_lost;
  assign start     = ~armed_q & ~host_reload_sync & map_ready_q & any_flag & gap_open & ~stop;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      armed_q       <= 1'b0;
      write_q       <= '0;
      number_q      <= '0;
      restart_pulse <= 1'b0;
    end
    else begin
      restart_pulse <= armed_q & lock_lost;

      if (stop) begin
        armed_q <= 1'b0;
        write_q <= '0;
      end
      else if (armed_q || start) begin
        armed_q <= 1'b1;
        write_q <= write_q | marker_flag;
      end

      if (start) begin
        number_q <= marker_lane;
      end
    end
  end

  assign write_enable = write_q;
  assign lane_number  = number_q;

endmodule
