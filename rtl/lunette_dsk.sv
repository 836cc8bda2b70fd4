// =============================================================================
// lunette_dsk.sv : lane deskew and alignment-lock engine
// =============================================================================

module lunette_dsk
  import lunette_dsk_pkg::*;
(
  input  logic                       line_clk,
  input  logic                       host_clk,
  input  logic                       ring_clk,
  input  logic                       scan_clk,

  input  logic                       line_rst_n,
  input  logic                       host_rst_n,
  input  logic                       ring_rst_n,

  input  logic [LANES*WORD_BITS-1:0] line_data,
  input  logic [LANES-1:0]           line_valid,

  output logic [LANES*WORD_BITS-1:0] host_data,
  output logic                       host_valid,
  output logic [LANES-1:0]           host_lock,

  input  logic                       ring_in_valid,
  input  logic [FLIT_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [FLIT_BITS-1:0]       ring_out_data,
  input  logic [3:0]                 ring_node_id,

  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // ===========================================================================
  // Clock controllers
  // ===========================================================================

  logic line_core_clk;
  logic host_core_clk;
  logic ring_core_clk;

  lunette_dsk_occ u_line_occ (
    .pll_clk   (line_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (line_core_clk)
  );

  lunette_dsk_occ u_host_occ (
    .pll_clk   (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (host_core_clk)
  );

  lunette_dsk_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_core_clk)
  );

  // Chains are stitched after placement, each ending through a gate on scan_en
  assign scan_out = '0;

  // ===========================================================================
  // Signals between units
  // ===========================================================================

  // Line configuration
  logic [WORD_BITS-1:0]          cfg_pattern;
  logic [15:0]                   cfg_marker_period;
  logic [6:0]                    cfg_error_threshold;
  logic [3:0]                    cfg_lock_count;
  logic [3:0]                    cfg_unlock_count;
  logic                          cfg_line_map_override;
  logic                          cfg_line_loaded;
  logic                          cfg_line_update;

  // Host configuration
  logic                          cfg_host_map_override;
  logic                          cfg_xy_swap;
  logic [LANES*LANE_BITS-1:0]    cfg_host_lane_map;
  logic                          cfg_host_loaded;

  // Lanes
  logic [LANES-1:0]              lane_marker_flag;
  logic [LANES-1:0]              lane_shift_valid;
  logic [LANES*LANE_BITS-1:0]    lane_marker_lane;
  logic [LANES-1:0]              lane_write_enable;
  logic [LANES-1:0]              lane_wr_en;
  logic [LANES*WORD_BITS-1:0]    lane_wr_data;
  logic [LANES-1:0]              lane_locked;
  logic [LANES*LANE_BITS-1:0]    lane_number;
  logic [LANES-1:0]              lock_loss_pulse;
  logic [LANES-1:0]              bad_marker_pulse;
  logic                          restart_pulse;

  // FIFOs and clear handshake
  logic [LANES-1:0]              overflow_pulse;
  logic                          clear_busy;
  logic                          line_pointer_clear;
  logic                          host_clear_busy;
  logic                          host_pointer_clear;
  logic                          skew_restart_pulse;
  logic                          restart_pulse_host;
  logic                          read_next;
  logic [LANES-1:0]              at_least_one;
  logic [LANES-1:0]              at_least_two;
  logic [LANES*POINTER_BITS-1:0] write_count;
  logic [LANES*WORD_BITS-1:0]    fifo_read_data;

  // Deskew and crossbar
  logic                          data_valid;
  logic                          discard;
  logic [LANES*LANE_BITS-1:0]    captured_map;
  logic                          map_captured;
  logic                          reading;
  logic                          word_pulse;
  logic [26:0]                   map_status;

  // Ring transfers
  logic                          ring_line_config_request;
  logic                          ring_line_config_acknowledge;
  logic                          ring_line_reload_request;
  logic                          ring_host_config_request;
  logic                          ring_host_config_acknowledge;
  logic                          ring_host_reload_request;
  logic                          ring_snapshot_request;
  logic                          ring_line_snapshot_acknowledge;
  logic                          ring_host_snapshot_acknowledge;
  logic [WORD_BITS-1:0]          line_held_pattern;
  logic [15:0]                   line_held_marker_period;
  logic [6:0]                    line_held_error_threshold;
  logic [3:0]                    line_held_lock_count;
  logic [3:0]                    line_held_unlock_count;
  logic                          line_held_map_override;
  logic                          host_held_map_override;
  logic                          host_held_xy_swap;
  logic [LANES*LANE_BITS-1:0]    host_held_lane_map;
  logic [LANES-1:0]              snap_overflow;
  logic [15:0]                   snap_lock_losses;
  logic [15:0]                   snap_restarts;
  logic [LANES*16-1:0]           snap_bad_markers;
  logic [26:0]                   snap_map_status;
  logic [31:0]                   snap_words;

  // ===========================================================================
  // Lanes
  // ===========================================================================

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    logic                        lane_rst_n;
    logic [WORD_BITS-1:0]        window_current;
    logic [WORD_BITS-1:0]        window_previous;
    logic                        window_valid;
    logic [5:0]                  offset;
    logic [GROUP_BITS-1:0]       search_group;
    logic                        window_evaluate;
    logic [1:0]                  stage_valid;
    logic                        match_valid;
    logic [SEARCH_OFFSETS-1:0]   match;
    logic [GROUP_BITS-1:0]       match_group;
    logic [SEARCH_OFFSETS+4:0]   lane_field;

    lunette_dsk_lane_front u_front (
      .clk             (line_core_clk),
      .rst_n           (line_rst_n),
      .line_data_p     (line_data[i*WORD_BITS +: WORD_BITS]),
      .line_valid_p    (line_valid[i]),
      .offset          (offset),
      .write_enable    (lane_write_enable[i]),
      .lane_rst_n      (lane_rst_n),
      .window_current  (window_current),
      .window_previous (window_previous),
      .window_valid    (window_valid),
      .shift_valid     (lane_shift_valid[i]),
      .wr_data         (lane_wr_data[i*WORD_BITS +: WORD_BITS]),
      .wr_en           (lane_wr_en[i])
    );

    lunette_dsk_correlator u_correlator (
      .clk                 (line_core_clk),
      .rst_n               (lane_rst_n),
      .scan_en             (scan_en),
      .cfg_pattern         (cfg_pattern),
      .cfg_error_threshold (cfg_error_threshold),
      .cfg_update          (cfg_line_update),
      .window_current      (window_current),
      .window_previous     (window_previous),
      .window_valid        (window_valid),
      .window_evaluate     (window_evaluate),
      .search_group        (search_group),
      .stage_valid         (stage_valid),
      .match_valid         (match_valid),
      .match               (match),
      .match_group         (match_group),
      .lane_field          (lane_field)
    );

    lunette_dsk_lock u_lock (
      .clk               (line_core_clk),
      .rst_n             (lane_rst_n),
      .cfg_marker_period (cfg_marker_period),
      .cfg_lock_count    (cfg_lock_count),
      .cfg_unlock_count  (cfg_unlock_count),
      .cfg_loaded        (cfg_line_loaded),
      .cfg_update        (cfg_line_update),
      .window_valid      (window_valid),
      .stage_valid       (stage_valid),
      .match_valid       (match_valid),
      .match             (match),
      .match_group       (match_group),
      .lane_field        (lane_field),
      .search_group      (search_group),
      .evaluate          (window_evaluate),
      .offset            (offset),
      .marker_flag       (lane_marker_flag[i]),
      .lane_locked       (lane_locked[i]),
      .marker_lane       (lane_marker_lane[i*LANE_BITS +: LANE_BITS]),
      .lock_loss_pulse   (lock_loss_pulse[i]),
      .bad_marker_pulse  (bad_marker_pulse[i])
    );
  end

  lunette_dsk_arm u_arm (
    .clk                 (line_core_clk),
    .rst_n               (line_rst_n),
    .cfg_map_override    (cfg_line_map_override),
    .lane_locked         (lane_locked),
    .marker_lane         (lane_marker_lane),
    .marker_flag         (lane_marker_flag),
    .shift_valid         (lane_shift_valid),
    .lock_loss_pulse     (lock_loss_pulse),
    .clear_busy          (clear_busy),
    .host_reload_request (ring_host_reload_request),
    .write_enable        (lane_write_enable),
    .lane_number         (lane_number),
    .restart_pulse       (restart_pulse)
  );

  // ===========================================================================
  // Lane FIFOs and clear handshake
  // ===========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : u_fifo
    lunette_dsk_fifo u_lane_fifo (
      .line_clk           (line_core_clk),
      .host_clk           (host_core_clk),
      .line_rst_n         (line_rst_n),
      .host_rst_n         (host_rst_n),
      .wr_en              (lane_wr_en[lane]),
      .wr_data            (lane_wr_data[lane*WORD_BITS +: WORD_BITS]),
      .clear_busy         (clear_busy),
      .line_pointer_clear (line_pointer_clear),
      .overflow_pulse     (overflow_pulse[lane]),
      .host_clear_busy    (host_clear_busy),
      .host_pointer_clear (host_pointer_clear),
      .read_next          (read_next),
      .at_least_one       (at_least_one[lane]),
      .at_least_two       (at_least_two[lane]),
      .write_count        (write_count[lane*POINTER_BITS +: POINTER_BITS]),
      .read_data          (fifo_read_data[lane*WORD_BITS +: WORD_BITS])
    );
  end

  lunette_dsk_fifo_clear u_fifo_clear (
    .line_clk           (line_core_clk),
    .host_clk           (host_core_clk),
    .line_rst_n         (line_rst_n),
    .host_rst_n         (host_rst_n),
    .test_mode          (test_mode),
    .overflow_pulse     (overflow_pulse),
    .restart_pulse      (restart_pulse),
    .clear_busy         (clear_busy),
    .line_pointer_clear (line_pointer_clear),
    .skew_restart_pulse (skew_restart_pulse),
    .host_clear_busy    (host_clear_busy),
    .host_pointer_clear (host_pointer_clear),
    .restart_pulse_host (restart_pulse_host)
  );

  // ===========================================================================
  // Deskew controller and crossbar
  // ===========================================================================

  lunette_dsk_deskew u_deskew (
    .clk                (host_core_clk),
    .rst_n              (host_rst_n),
    .at_least_one       (at_least_one),
    .at_least_two       (at_least_two),
    .write_count        (write_count),
    .read_next          (read_next),
    .host_clear_busy    (host_clear_busy),
    .cfg_loaded         (cfg_host_loaded),
    .skew_restart_pulse (skew_restart_pulse),
    .lane_locked        (lane_locked),
    .lane_number        (lane_number),
    .data_valid         (data_valid),
    .discard            (discard),
    .captured_map       (captured_map),
    .map_captured       (map_captured),
    .reading            (reading),
    .host_lock          (host_lock)
  );

  lunette_dsk_crossbar u_crossbar (
    .clk              (host_core_clk),
    .rst_n            (host_rst_n),
    .read_data        (fifo_read_data),
    .data_valid       (data_valid),
    .discard          (discard),
    .captured_map     (captured_map),
    .map_captured     (map_captured),
    .cfg_map_override (cfg_host_map_override),
    .cfg_xy_swap      (cfg_xy_swap),
    .cfg_lane_map     (cfg_host_lane_map),
    .host_data        (host_data),
    .host_valid       (host_valid),
    .word_pulse       (word_pulse),
    .map_status       (map_status)
  );

  // ===========================================================================
  // Register ring node
  // ===========================================================================

  lunette_dsk_ring u_ring (
    .clk                       (ring_core_clk),
    .rst_n                     (ring_rst_n),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_node_id              (ring_node_id),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .lane_locked               (lane_locked),
    .reading                   (reading),
    .line_config_request       (ring_line_config_request),
    .line_config_acknowledge   (ring_line_config_acknowledge),
    .line_reload_request       (ring_line_reload_request),
    .line_held_pattern         (line_held_pattern),
    .line_held_marker_period   (line_held_marker_period),
    .line_held_error_threshold (line_held_error_threshold),
    .line_held_lock_count      (line_held_lock_count),
    .line_held_unlock_count    (line_held_unlock_count),
    .line_held_map_override    (line_held_map_override),
    .host_config_request       (ring_host_config_request),
    .host_config_acknowledge   (ring_host_config_acknowledge),
    .host_reload_request       (ring_host_reload_request),
    .host_held_map_override    (host_held_map_override),
    .host_held_xy_swap         (host_held_xy_swap),
    .host_held_lane_map        (host_held_lane_map),
    .snapshot_request          (ring_snapshot_request),
    .line_snapshot_acknowledge (ring_line_snapshot_acknowledge),
    .host_snapshot_acknowledge (ring_host_snapshot_acknowledge),
    .snap_overflow             (snap_overflow),
    .snap_lock_losses          (snap_lock_losses),
    .snap_bad_markers          (snap_bad_markers),
    .snap_map_status           (snap_map_status),
    .snap_restarts             (snap_restarts),
    .snap_words                (snap_words)
  );

  lunette_dsk_ring_line_port u_ring_line_port (
    .clk                  (line_core_clk),
    .rst_n                (line_rst_n),
    .config_request       (ring_line_config_request),
    .config_acknowledge   (ring_line_config_acknowledge),
    .reload_request       (ring_line_reload_request),
    .held_pattern         (line_held_pattern),
    .held_marker_period   (line_held_marker_period),
    .held_error_threshold (line_held_error_threshold),
    .held_lock_count      (line_held_lock_count),
    .held_unlock_count    (line_held_unlock_count),
    .held_map_override    (line_held_map_override),
    .cfg_pattern          (cfg_pattern),
    .cfg_marker_period    (cfg_marker_period),
    .cfg_error_threshold  (cfg_error_threshold),
    .cfg_lock_count       (cfg_lock_count),
    .cfg_unlock_count     (cfg_unlock_count),
    .cfg_map_override     (cfg_line_map_override),
    .cfg_loaded           (cfg_line_loaded),
    .cfg_update           (cfg_line_update),
    .lock_loss_pulse      (lock_loss_pulse),
    .bad_marker_pulse     (bad_marker_pulse),
    .overflow_pulse       (overflow_pulse),
    .snapshot_request     (ring_snapshot_request),
    .snapshot_acknowledge (ring_line_snapshot_acknowledge),
    .snap_overflow        (snap_overflow),
    .snap_lock_losses     (snap_lock_losses),
    .snap_bad_markers     (snap_bad_markers)
  );

  lunette_dsk_ring_host_port u_ring_host_port (
    .clk                  (host_core_clk),
    .rst_n                (host_rst_n),
    .config_request       (ring_host_config_request),
    .config_acknowledge   (ring_host_config_acknowledge),
    .reload_request       (ring_host_reload_request),
    .held_map_override    (host_held_map_override),
    .held_xy_swap         (host_held_xy_swap),
    .held_lane_map        (host_held_lane_map),
    .cfg_map_override     (cfg_host_map_override),
    .cfg_xy_swap          (cfg_xy_swap),
    .cfg_lane_map         (cfg_host_lane_map),
    .cfg_loaded           (cfg_host_loaded),
    .restart_pulse_host   (restart_pulse_host),
    .word_pulse           (word_pulse),
    .map_status           (map_status),
    .snapshot_request     (ring_snapshot_request),
    .snapshot_acknowledge (ring_host_snapshot_acknowledge),
    .snap_map_status      (snap_map_status),
    .snap_restarts        (snap_restarts),
    .snap_words           (snap_words)
  );

endmodule
