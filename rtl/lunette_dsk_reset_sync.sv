// =============================================================================
// lunette_dsk_reset_sync.sv : reset synchronizer of one half of the FIFO clear
// =============================================================================

module lunette_dsk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_taken,
  output logic taken,
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;
  logic partner1_q;
  logic partner2_q;

  // Catch flops, cleared at once also while clk is stopped. The second one
  // rises once the reset is released and holds the half's logic, so it also
  // tells the other half that this half has taken the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage2_q | (stage1_q & ~stage3_q & ~stage4_q);
    end
  end

  // The caught reset falls at any phase of clk, and the other half's taken
  // flag at any phase of its own clock, so each passes two plain flops first
  always_ff @(posedge clk) begin
    stage3_q   <= stage2_q;
    stage4_q   <= stage3_q;
    partner1_q <= partner_taken;
    partner2_q <= partner1_q;
  end

  assign taken   = stage2_q;
  assign reset_n = stage4_q & partner2_q;

endmodule
