// =============================================================================
// lunette_dsk_crossbar.sv : lane crossbar, output register and map status
// =============================================================================

module lunette_dsk_crossbar
  import lunette_dsk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Register file words, physical lane order
  input  logic [LANES*WORD_BITS-1:0] read_data,
  input  logic                       data_valid,
  input  logic                       discard,

  // Map
  input  logic [LANES*LANE_BITS-1:0] captured_map,
  input  logic                       map_captured,
  input  logic                       cfg_map_override,
  input  logic                       cfg_xy_swap,
  input  logic [LANES*LANE_BITS-1:0] cfg_lane_map,

  // Port and status
  output logic [LANES*WORD_BITS-1:0] host_data,
  output logic                       host_valid,
  output logic                       word_pulse,
  output logic [26:0]                map_status
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ===========================================================================
  // Select
  // ===========================================================================

  logic [LANES*LANE_BITS-1:0] active_map;
  logic [LANES-1:0]           source_hit [LANES];
  logic [LANES-1:0]           select_q   [LANES];

  assign active_map = cfg_map_override ? cfg_lane_map : captured_map;

  always_comb begin
    for (int logical = 0; logical < LANES; logical++) begin
      for (int physical = 0; physical < LANES; physical++) begin
        source_hit[logical][physical] = active_map[physical*LANE_BITS +: LANE_BITS] == LANE_BITS'(logical);
      end
    end
  end

  // X/Y swap exchanges logical lanes j and j^4
  always_ff @(posedge clk) begin
    for (int logical = 0; logical < LANES; logical++) begin
      select_q[logical] <= source_hit[LANE_BITS'(logical) ^ {cfg_xy_swap, 2'b00}];
    end
  end

  // ===========================================================================
  // Crossbar and output registers
  // ===========================================================================

  logic [WORD_BITS-1:0]       crossbar_word [LANES];
  logic [LANES*WORD_BITS-1:0] crossbar_q;
  logic                       crossbar_valid_q;
  logic [LANES*WORD_BITS-1:0] host_data_q;
  logic                       host_valid_q;

  // A map that is not a permutation ORs the lanes that share a number and
  // leaves missing numbers at zero. The status reports it as a map error.
  always_comb begin
    for (int logical = 0; logical < LANES; logical++) begin
      crossbar_word[logical] = '0;
      for (int physical = 0; physical < LANES; physical++) begin
        crossbar_word[logical] = crossbar_word[logical] | ({WORD_BITS{select_q[logical][physical]}} & read_data[physical*WORD_BITS +: WORD_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int logical = 0; logical < LANES; logical++) begin
      crossbar_q[logical*WORD_BITS +: WORD_BITS] <= crossbar_word[logical];
    end
    host_data_q <= crossbar_q;
  end

  // The output valid also takes the port reset, so it is low from the first
  // edge of a host reset
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      crossbar_valid_q <= 1'b0;
    end else begin
      crossbar_valid_q <= data_valid & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n_q) begin
      host_valid_q <= 1'b0;
    end else begin
      host_valid_q <= crossbar_valid_q & ~discard;
    end
  end

  assign host_data  = host_data_q;
  assign host_valid = host_valid_q;
  assign word_pulse = host_valid_q;

  // ===========================================================================
  // Map status
  // ===========================================================================

  logic [LANES*LANE_BITS-1:0] identity_map;
  logic [LANES-1:0]           number_present;
  logic                       map_error;
  logic                       lane_swap;
  logic                       xy_swap;
  logic [26:0]                map_status_q;

  always_comb begin
    for (int physical = 0; physical < LANES; physical++) begin
      identity_map[physical*LANE_BITS +: LANE_BITS] = LANE_BITS'(physical);
    end
  end

  always_comb begin
    number_present = '0;
    xy_swap        = 1'b1;
    for (int physical = 0; physical < LANES; physical++) begin
      number_present = number_present | (LANES'(1) << captured_map[physical*LANE_BITS +: LANE_BITS]);
      xy_swap        = xy_swap & (captured_map[physical*LANE_BITS + 2] == (physical < 4));
    end
  end

  assign map_error = ~&number_present;
  assign lane_swap = captured_map != identity_map;

  always_ff @(posedge clk) begin
    if (!reset_n_q || !map_captured) begin
      map_status_q <= '0;
    end else begin
      map_status_q <= {map_error, xy_swap, lane_swap, captured_map};
    end
  end

  assign map_status = map_status_q;

endmodule
