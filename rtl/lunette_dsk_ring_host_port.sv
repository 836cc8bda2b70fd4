// =============================================================================
// lunette_dsk_ring_host_port.sv : host-domain end of the ring node
// =============================================================================

module lunette_dsk_ring_host_port
  import lunette_dsk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration transfer
  input  logic                 config_request,
  output logic                 config_acknowledge,
  output logic                 reload_request,
  input  logic                 held_map_override,
  input  logic                 held_xy_swap,
  input  logic [LANES*3-1:0]   held_lane_map,

  // Configuration
  output logic                 cfg_map_override,
  output logic                 cfg_xy_swap,
  output logic [LANES*3-1:0]   cfg_lane_map,
  output logic                 cfg_loaded,

  // Events and status
  input  logic                 restart_pulse_host,
  input  logic                 word_pulse,
  input  logic [26:0]          map_status,

  // Snapshot
  input  logic                 snapshot_request,
  output logic                 snapshot_acknowledge,
  output logic [26:0]          snap_map_status,
  output logic [15:0]          snap_restarts,
  output logic [31:0]          snap_words
);

  logic        rst_n_q;
  logic        config_request_sync;
  logic        snapshot_request_sync;
  logic        config_load;
  logic        snapshot_capture;

  logic        restart_q;
  logic        word_q;
  logic [15:0] restarts_q;
  logic [31:0] words_q;

  // ---------------------------------------------------------------------------
  // Reset and request synchronizers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  lunette_dsk_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_q),
    .d     ({snapshot_request,      config_request}),
    .q     ({snapshot_request_sync, config_request_sync})
  );

  // ---------------------------------------------------------------------------
  // Configuration load
  // ---------------------------------------------------------------------------

  assign config_load = config_request_sync & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      config_acknowledge <= 1'b0;
      reload_request     <= 1'b1;
      cfg_map_override   <= 1'b0;
      cfg_xy_swap        <= 1'b0;
      cfg_lane_map       <= RESET_LANE_MAP;
    end
    else begin
      config_acknowledge <= config_request_sync;
      if (config_load) begin
        reload_request   <= 1'b0;
        cfg_map_override <= held_map_override;
        cfg_xy_swap      <= held_xy_swap;
        cfg_lane_map     <= held_lane_map;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Restarts saturate, words wrap
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      restart_q  <= 1'b0;
      word_q     <= 1'b0;
      restarts_q <= 16'd0;
      words_q    <= 32'd0;
    end
    else begin
      restart_q <= restart_pulse_host;
      word_q    <= word_pulse;
      if (restart_q && restarts_q != 16'hFFFF) begin
        restarts_q <= restarts_q + 16'd1;
      end
      if (word_q) begin
        words_q <= words_q + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  assign snapshot_capture = snapshot_request_sync & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      snapshot_acknowledge <= 1'b0;
    end
    else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // Held copies change only while the request is up, so they carry no reset
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snap_map_status <= map_status;
      snap_restarts   <= restarts_q;
      snap_words      <= words_q;
    end
  end

  assign cfg_loaded = ~reload_request;

endmodule
