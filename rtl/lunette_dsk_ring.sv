// =============================================================================
// lunette_dsk_ring.sv : register ring node and configuration transfer
// =============================================================================

module lunette_dsk_ring
  import lunette_dsk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Ring
  input  logic                   ring_in_valid,
  input  logic [FLIT_BITS-1:0]   ring_in_data,
  input  logic [3:0]             ring_node_id,
  output logic                   ring_out_valid,
  output logic [FLIT_BITS-1:0]   ring_out_data,

  // Live status
  input  logic [LANES-1:0]       lane_locked,
  input  logic                   reading,

  // Line configuration
  output logic                   line_config_request,
  input  logic                   line_config_acknowledge,
  input  logic                   line_reload_request,
  output logic [WORD_BITS-1:0]   line_held_pattern,
  output logic [15:0]            line_held_marker_period,
  output logic [6:0]             line_held_error_threshold,
  output logic [3:0]             line_held_lock_count,
  output logic [3:0]             line_held_unlock_count,
  output logic                   line_held_map_override,

  // Host configuration
  output logic                   host_config_request,
  input  logic                   host_config_acknowledge,
  input  logic                   host_reload_request,
  output logic                   host_held_map_override,
  output logic                   host_held_xy_swap,
  output logic [LANES*3-1:0]     host_held_lane_map,

  // Snapshot
  output logic                   snapshot_request,
  input  logic                   line_snapshot_acknowledge,
  input  logic                   host_snapshot_acknowledge,
  input  logic [LANES-1:0]       snap_overflow,
  input  logic [15:0]            snap_lock_losses,
  input  logic [LANES*16-1:0]    snap_bad_markers,
  input  logic [26:0]            snap_map_status,
  input  logic [15:0]            snap_restarts,
  input  logic [31:0]            snap_words
);

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_HOLD,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_START,
    SNAPSHOT_REQUEST,
    SNAPSHOT_RELEASE
  } snapshot_state_t;

  logic                 flit_write;
  logic                 flit_acknowledged;
  logic [3:0]           flit_node;
  logic [7:0]           flit_address;
  logic [31:0]          flit_data;
  logic                 perform;
  logic                 write_strobe;
  logic [31:0]          read_data;
  logic [31:0]          snapshot_data;
  logic                 snapshot_readable;

  logic [1:0]           control_q;
  logic [WORD_BITS-1:0] pattern_q;
  logic [15:0]          marker_period_q;
  logic [6:0]           error_threshold_q;
  logic [3:0]           lock_count_q;
  logic [3:0]           unlock_count_q;
  logic [LANES*3-1:0]   lane_map_q;

  logic [LANES-1:0]     lane_locked_sync;
  logic                 reading_sync;
  logic                 line_acknowledge_sync;
  logic                 host_acknowledge_sync;
  logic                 line_snapshot_acknowledge_sync;
  logic                 host_snapshot_acknowledge_sync;
  logic                 line_reload_sync;
  logic                 host_reload_sync;

  logic                 line_write;
  logic                 host_write;
  logic                 line_pending_q;
  logic                 host_pending_q;
  logic                 line_start;
  logic                 host_start;
  transfer_state_t      line_state_q;
  transfer_state_t      host_state_q;
  logic                 transfer_busy;

  logic                 snapshot_write;
  logic                 snapshot_all_acknowledged;
  logic                 snapshot_none_acknowledged;
  logic                 snapshot_valid_q;
  snapshot_state_t      snapshot_state_q;

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------

  assign flit_write        = ring_in_data[FLIT_WRITE];
  assign flit_acknowledged = ring_in_data[FLIT_ACK];
  assign flit_node         = ring_in_data[FLIT_NODE_LSB +: 4];
  assign flit_address      = ring_in_data[FLIT_ADDR_LSB +: 8];
  assign flit_data         = ring_in_data[31:0];

  assign perform      = ring_in_valid & ~flit_acknowledged & (flit_node == ring_node_id);
  assign write_strobe = perform & flit_write;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q         <= 2'b00;
      pattern_q         <= RESET_PATTERN;
      marker_period_q   <= RESET_MARKER_PERIOD;
      error_threshold_q <= RESET_ERROR_THRESHOLD;
      lock_count_q      <= RESET_LOCK_COUNT;
      unlock_count_q    <= RESET_UNLOCK_COUNT;
      lane_map_q        <= RESET_LANE_MAP;
    end
    else if (write_strobe) begin
      case (flit_address)
        ADDR_CONTROL:       control_q          <= flit_data[1:0];
        ADDR_PATTERN_LO:    pattern_q[31:0]    <= flit_data;
        ADDR_PATTERN_HI:    pattern_q[63:32]   <= flit_data;
        ADDR_MARKER_PERIOD: marker_period_q    <= flit_data[15:0];
        ADDR_THRESHOLDS: begin
          error_threshold_q <= flit_data[6:0];
          lock_count_q      <= flit_data[11:8];
          unlock_count_q    <= flit_data[15:12];
        end
        ADDR_LANE_MAP:      lane_map_q         <= flit_data[23:0];
        default:            ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Held copies of the fast domains are sampled only while no snapshot is in
  // flight, and only after one has completed since the ring reset.
  assign snapshot_readable = snapshot_valid_q & (snapshot_state_q == SNAPSHOT_IDLE);

  always_comb begin
    snapshot_data = 32'd0;
    case (flit_address)
      ADDR_SNAP_MAP:      snapshot_data = {5'd0, snap_map_status};
      ADDR_SNAP_OVERFLOW: snapshot_data = {24'd0, snap_overflow};
      ADDR_SNAP_EVENTS:   snapshot_data = {snap_lock_losses, snap_restarts};
      ADDR_SNAP_WORDS:    snapshot_data = snap_words;
      default: begin
        if (flit_address[7:3] == ADDR_SNAP_BAD_BASE[7:3]) begin
          snapshot_data = {16'd0, snap_bad_markers[flit_address[2:0]*16 +: 16]};
        end
      end
    endcase
  end

  always_comb begin
    read_data = snapshot_data & {32{snapshot_readable}};
    case (flit_address)
      ADDR_ID:            read_data = BLOCK_ID;
      ADDR_CONTROL:       read_data = {30'd0, control_q};
      ADDR_PATTERN_LO:    read_data = pattern_q[31:0];
      ADDR_PATTERN_HI:    read_data = pattern_q[63:32];
      ADDR_MARKER_PERIOD: read_data = {16'd0, marker_period_q};
      ADDR_THRESHOLDS:    read_data = {16'd0, unlock_count_q, lock_count_q, 1'b0, error_threshold_q};
      ADDR_LANE_MAP:      read_data = {8'd0, lane_map_q};
      ADDR_SNAPSHOT:      read_data = {31'd0, snapshot_state_q != SNAPSHOT_IDLE};
      ADDR_STATUS:        read_data = {22'd0, transfer_busy, reading_sync, lane_locked_sync};
      default:            ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Flit output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
    else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= '0;
      end
      else if (perform) begin
        ring_out_data <= {flit_write, 1'b1, ring_in_data[45:32], flit_write ? flit_data : read_data};
      end
      else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  lunette_dsk_sync #(
    .WIDTH       (LANES + 1),
    .RESET_VALUE ({(LANES + 1){1'b0}})
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({reading, lane_locked}),
    .q     ({reading_sync, lane_locked_sync})
  );

  // Acknowledges reset high so that no handshake starts before the fast
  // domains are seen to have dropped theirs.
  lunette_dsk_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b1111)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({host_snapshot_acknowledge,      line_snapshot_acknowledge,
             host_config_acknowledge,        line_config_acknowledge}),
    .q     ({host_snapshot_acknowledge_sync, line_snapshot_acknowledge_sync,
             host_acknowledge_sync,          line_acknowledge_sync})
  );

  lunette_dsk_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_reload_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({host_reload_request, line_reload_request}),
    .q     ({host_reload_sync,    line_reload_sync})
  );

  // ---------------------------------------------------------------------------
  // Pending flags
  // ---------------------------------------------------------------------------

  assign line_write = write_strobe & (flit_address == ADDR_CONTROL       ||
                                      flit_address == ADDR_PATTERN_LO    ||
                                      flit_address == ADDR_PATTERN_HI    ||
                                      flit_address == ADDR_MARKER_PERIOD ||
                                      flit_address == ADDR_THRESHOLDS);

  assign host_write = write_strobe & (flit_address == ADDR_CONTROL ||
                                      flit_address == ADDR_LANE_MAP);

  assign line_start = rst_n & line_pending_q & (line_state_q == TRANSFER_IDLE) & ~line_acknowledge_sync;
  assign host_start = rst_n & host_pending_q & (host_state_q == TRANSFER_IDLE) & ~host_acknowledge_sync;

  // A reload request is served by the next transfer to start, so it is taken
  // only while idle. A write in the start cycle leaves the flag set, because
  // the held copy takes the value from before that write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending_q <= 1'b1;
      host_pending_q <= 1'b1;
    end
    else begin
      if (line_start) begin
        line_pending_q <= line_write;
      end
      else if (line_write || (line_reload_sync && line_state_q == TRANSFER_IDLE)) begin
        line_pending_q <= 1'b1;
      end

      if (host_start) begin
        host_pending_q <= host_write;
      end
      else if (host_write || (host_reload_sync && host_state_q == TRANSFER_IDLE)) begin
        host_pending_q <= 1'b1;
      end
    end
  end

  assign transfer_busy = line_pending_q | host_pending_q |
                         (line_state_q != TRANSFER_IDLE) | (host_state_q != TRANSFER_IDLE);

  // ---------------------------------------------------------------------------
  // Line configuration transfer
  // ---------------------------------------------------------------------------

  // Held registers change only at a start, one cycle before the request rises
  // and after the previous acknowledge has fallen, so they carry no reset.
  always_ff @(posedge clk) begin
    if (line_start) begin
      line_held_pattern         <= pattern_q;
      line_held_marker_period   <= marker_period_q;
      line_held_error_threshold <= error_threshold_q;
      line_held_lock_count      <= lock_count_q;
      line_held_unlock_count    <= unlock_count_q;
      line_held_map_override    <= control_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state_q        <= TRANSFER_IDLE;
      line_config_request <= 1'b0;
    end
    else begin
      case (line_state_q)
        TRANSFER_IDLE:    if (line_start)             line_state_q <= TRANSFER_HOLD;
        TRANSFER_HOLD:                                line_state_q <= TRANSFER_REQUEST;
        TRANSFER_REQUEST: if (line_acknowledge_sync)  line_state_q <= TRANSFER_RELEASE;
        TRANSFER_RELEASE: if (!line_acknowledge_sync) line_state_q <= TRANSFER_IDLE;
      endcase
      line_config_request <= (line_state_q == TRANSFER_HOLD) |
                             (line_state_q == TRANSFER_REQUEST & ~line_acknowledge_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Host configuration transfer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (host_start) begin
      host_held_map_override <= control_q[0];
      host_held_xy_swap      <= control_q[1];
      host_held_lane_map     <= lane_map_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state_q        <= TRANSFER_IDLE;
      host_config_request <= 1'b0;
    end
    else begin
      case (host_state_q)
        TRANSFER_IDLE:    if (host_start)             host_state_q <= TRANSFER_HOLD;
        TRANSFER_HOLD:                                host_state_q <= TRANSFER_REQUEST;
        TRANSFER_REQUEST: if (host_acknowledge_sync)  host_state_q <= TRANSFER_RELEASE;
        TRANSFER_RELEASE: if (!host_acknowledge_sync) host_state_q <= TRANSFER_IDLE;
      endcase
      host_config_request <= (host_state_q == TRANSFER_HOLD) |
                             (host_state_q == TRANSFER_REQUEST & ~host_acknowledge_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot master
  // ---------------------------------------------------------------------------

  assign snapshot_write             = write_strobe & (flit_address == ADDR_SNAPSHOT);
  assign snapshot_all_acknowledged  = line_snapshot_acknowledge_sync & host_snapshot_acknowledge_sync;
  assign snapshot_none_acknowledged = ~line_snapshot_acknowledge_sync & ~host_snapshot_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_state_q <= SNAPSHOT_IDLE;
      snapshot_request <= 1'b0;
      snapshot_valid_q <= 1'b0;
    end
    else begin
      case (snapshot_state_q)
        SNAPSHOT_IDLE:    if (snapshot_write)             snapshot_state_q <= SNAPSHOT_START;
        SNAPSHOT_START:   if (snapshot_none_acknowledged) snapshot_state_q <= SNAPSHOT_REQUEST;
        SNAPSHOT_REQUEST: if (snapshot_all_acknowledged)  snapshot_state_q <= SNAPSHOT_RELEASE;
        SNAPSHOT_RELEASE: if (snapshot_none_acknowledged) snapshot_state_q <= SNAPSHOT_IDLE;
      endcase
      snapshot_request <= (snapshot_state_q == SNAPSHOT_START & snapshot_none_acknowledged) |
                          (snapshot_state_q == SNAPSHOT_REQUEST & ~snapshot_all_acknowledged);
      if (snapshot_state_q == SNAPSHOT_RELEASE && snapshot_none_acknowledged) begin
        snapshot_valid_q <= 1'b1;
      end
    end
  end

endmodule
