// =============================================================================
// lunette_dsk_lane_front.sv : lane input register and barrel shifter
// =============================================================================

module lunette_dsk_lane_front
  import lunette_dsk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [WORD_BITS-1:0]   line_data_p,
  input  logic                   line_valid_p,

  input  logic [5:0]             offset,
  input  logic                   write_enable,

  output logic                   lane_rst_n,
  output logic [WORD_BITS-1:0]   window_current,
  output logic [WORD_BITS-1:0]   window_previous,
  output logic                   window_valid,
  output logic                   shift_valid,

  output logic [WORD_BITS-1:0]   wr_data,
  output logic                   wr_en
);

  localparam int COARSE_BITS = WORD_BITS + 7;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The port reset qualifies the valid directly, so that the word presented
  // in the first cycle after release is taken like any other.
  logic [WORD_BITS-1:0] current_q;
  logic [WORD_BITS-1:0] previous_q;
  logic                 current_valid_q;
  logic                 previous_valid_q;
  logic                 window_valid_q;
  logic                 reset_n_q;

  always_ff @(posedge clk) begin
    current_q       <= line_data_p;
    current_valid_q <= line_valid_p & rst_n;
    reset_n_q       <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (current_valid_q) begin
      previous_q <= current_q;
    end
  end

  // The previous word keeps no reset and still holds the last word taken
  // before a reset. A window is therefore valid only once the reset has been
  // followed by a valid word, so no window joins words from both sides of it.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      previous_valid_q <= 1'b0;
    end
    else if (current_valid_q) begin
      previous_valid_q <= 1'b1;
    end
  end

  // Equals current_valid_q & previous_valid_q, taken as a register of its own
  // so that the window's valid reaches the correlator straight from a flop
  always_ff @(posedge clk) begin
    window_valid_q <= line_valid_p & rst_n & reset_n_q & (previous_valid_q | current_valid_q);
  end

  assign lane_rst_n      = reset_n_q;
  assign window_current  = current_q;
  assign window_previous = previous_q;
  assign window_valid    = window_valid_q;

  // ---------------------------------------------------------------------------
  // Shift by whole bytes
  // ---------------------------------------------------------------------------

  logic [2*WORD_BITS-1:0] window;
  logic [6:0]             coarse_start;
  logic [COARSE_BITS-1:0] coarse_q;
  logic                   coarse_valid_q;

  assign window       = {current_q, previous_q};
  assign coarse_start = {1'b0, offset[5:3], 3'b000};

  always_ff @(posedge clk) begin
    coarse_valid_q <= window_valid;
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      coarse_q <= window[coarse_start +: COARSE_BITS];
    end
  end

  assign shift_valid = coarse_valid_q;

  // ---------------------------------------------------------------------------
  // Shift by bits
  // ---------------------------------------------------------------------------

  logic [6:0]           fine_start;
  logic [WORD_BITS-1:0] aligned_q;
  logic                 aligned_valid_q;

  assign fine_start = {4'b0000, offset[2:0]};

  always_ff @(posedge clk) begin
    aligned_valid_q <= coarse_valid_q;
  end

  always_ff @(posedge clk) begin
    if (coarse_valid_q) begin
      aligned_q <= coarse_q[fine_start +: WORD_BITS];
    end
  end

  assign wr_data = aligned_q;
  assign wr_en   = aligned_valid_q & write_enable;

endmodule
