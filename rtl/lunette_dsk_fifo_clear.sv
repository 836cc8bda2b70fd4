// =============================================================================
// lunette_dsk_fifo_clear.sv : clear handshake of the lane FIFOs
// =============================================================================

module lunette_dsk_fifo_clear
  import lunette_dsk_pkg::*;
(
  input  logic             line_clk,
  input  logic             host_clk,
  input  logic             line_rst_n,
  input  logic             host_rst_n,
  input  logic             test_mode,

  // Line side
  input  logic [LANES-1:0] overflow_pulse,
  input  logic             restart_pulse,
  output logic             clear_busy,
  output logic             line_pointer_clear,

  // Host side
  input  logic             skew_restart_pulse,
  output logic             host_clear_busy,
  output logic             host_pointer_clear,
  output logic             restart_pulse_host
);

  // The line side steps a two-bit Gray phase and the host side copies it.
  // Each step changes one bit and waits until the copy has come back, so the
  // far side never has two steps in flight.
  localparam logic [1:0] PHASE_IDLE    = 2'b00;
  localparam logic [1:0] PHASE_REQUEST = 2'b01;
  localparam logic [1:0] PHASE_CLEARED = 2'b11;
  localparam logic [1:0] PHASE_RELEASE = 2'b10;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A reset of either side resets both halves of the handshake. Each half
  // catches it at once but takes it only at edges of its own clock, so it
  // may still take a step or two on what it saw before. Neither half leaves
  // the reset before the other has taken it, so no half acts on a phase from
  // before the reset. test_mode selects nothing here, because the catch
  // flops take the reset ports in every mode.
  logic either_reset_n;
  logic line_taken;
  logic host_taken;
  logic line_reset_n;
  logic host_reset_n;

  assign either_reset_n = line_rst_n & host_rst_n;

  lunette_dsk_reset_sync u_line_reset_sync (
    .clk           (line_clk),
    .rst_n         (either_reset_n),
    .partner_taken (host_taken),
    .taken         (line_taken),
    .reset_n       (line_reset_n)
  );

  lunette_dsk_reset_sync u_host_reset_sync (
    .clk           (host_clk),
    .rst_n         (either_reset_n),
    .partner_taken (line_taken),
    .taken         (host_taken),
    .reset_n       (host_reset_n)
  );

  // ===========================================================================
  // Line side: leader
  // ===========================================================================

  logic [1:0] line_phase_q;
  logic [1:0] line_phase_next;
  logic       line_pending_q;
  logic       line_pending_next;
  logic       line_clearing_q;
  logic       line_clearing_next;
  logic       line_busy_q;
  logic       line_cause;
  logic [1:0] host_phase_line;
  logic       host_request_line;
  logic [1:0] host_phase_q;
  logic       host_request_q;

  lunette_dsk_sync #(
    .WIDTH (2)
  ) u_host_phase_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n),
    .d     (host_phase_q),
    .q     (host_phase_line)
  );

  lunette_dsk_sync u_host_request_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n),
    .d     (host_request_q),
    .q     (host_request_line)
  );

  assign line_cause = (|overflow_pulse) | restart_pulse;

  // Phase steps
  always_comb begin
    line_phase_next    = line_phase_q;
    line_clearing_next = 1'b0;
    case (line_phase_q)
      PHASE_IDLE: begin
        if ((line_pending_q || line_cause || host_request_line) && host_phase_line == PHASE_IDLE) begin
          line_phase_next = PHASE_REQUEST;
        end
      end
      PHASE_REQUEST: begin
        if (line_clearing_q) begin
          line_phase_next = PHASE_CLEARED;
        end else if (host_phase_line == PHASE_REQUEST) begin
          line_clearing_next = 1'b1;
        end
      end
      PHASE_CLEARED: begin
        if (host_phase_line == PHASE_CLEARED) begin
          line_phase_next = PHASE_RELEASE;
        end
      end
      default: begin
        if (host_phase_line == PHASE_RELEASE) begin
          line_phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  // A cause while the write pointers may be in use waits for the next
  // request. One that arrives after they were zeroed joins the clear.
  always_comb begin
    line_pending_next = line_pending_q;
    if (line_phase_next == PHASE_REQUEST && line_phase_q == PHASE_IDLE) begin
      line_pending_next = 1'b0;
    end else if (line_cause && (line_phase_q == PHASE_IDLE || line_phase_q == PHASE_RELEASE)) begin
      line_pending_next = 1'b1;
    end
  end

  // Pending and busy reset to asserted
  always_ff @(posedge line_clk) begin
    if (!line_reset_n) begin
      line_phase_q    <= PHASE_IDLE;
      line_pending_q  <= 1'b1;
      line_clearing_q <= 1'b0;
      line_busy_q     <= 1'b1;
    end else begin
      line_phase_q    <= line_phase_next;
      line_pending_q  <= line_pending_next;
      line_clearing_q <= line_clearing_next;
      line_busy_q     <= line_pending_next || line_phase_next == PHASE_REQUEST || line_phase_next == PHASE_CLEARED;
    end
  end

  // Busy from the edge at which each FIFO's own reset register resets its
  // read pointer synchronizer, one edge before the registers above reset
  assign clear_busy         = line_busy_q | ~line_reset_n;
  assign line_pointer_clear = line_clearing_q;

  // ===========================================================================
  // Host side: follower
  // ===========================================================================

  logic [1:0] line_phase_host;
  logic       host_enters_request;
  logic       host_enters_cleared;
  logic       host_need_q;
  logic       host_need_next;
  logic       host_busy_q;
  logic       host_busy_next;
  logic       host_pointer_clear_q;
  logic       restart_q;

  lunette_dsk_sync #(
    .WIDTH (2)
  ) u_line_phase_sync (
    .clk   (host_clk),
    .rst_n (host_reset_n),
    .d     (line_phase_q),
    .q     (line_phase_host)
  );

  // The host copies every phase that it sees. Entering the request zeroes the
  // read pointers, and entering the cleared phase ends the clear unless a
  // host cause still waits for a request of its own.
  assign host_enters_request = (line_phase_host == PHASE_REQUEST) && (host_phase_q != PHASE_REQUEST);
  assign host_enters_cleared = (line_phase_host == PHASE_CLEARED) && (host_phase_q != PHASE_CLEARED);

  always_comb begin
    host_need_next = host_need_q;
    host_busy_next = host_busy_q;
    if (host_enters_request) begin
      host_need_next = 1'b0;
      host_busy_next = 1'b1;
    end else if (skew_restart_pulse) begin
      host_need_next = 1'b1;
      host_busy_next = 1'b1;
    end else if (host_enters_cleared && !host_need_q) begin
      host_busy_next = 1'b0;
    end
  end

  // Need, request and busy reset to asserted
  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      host_phase_q         <= PHASE_IDLE;
      host_need_q          <= 1'b1;
      host_request_q       <= 1'b1;
      host_busy_q          <= 1'b1;
      host_pointer_clear_q <= 1'b0;
      restart_q            <= 1'b0;
    end else begin
      host_phase_q         <= line_phase_host;
      host_need_q          <= host_need_next;
      host_request_q       <= host_need_next;
      host_busy_q          <= host_busy_next;
      host_pointer_clear_q <= line_phase_host == PHASE_REQUEST;
      restart_q            <= !host_busy_q && host_busy_next;
    end
  end

  assign host_clear_busy    = host_busy_q | ~host_reset_n;
  assign host_pointer_clear = host_pointer_clear_q;
  assign restart_pulse_host = restart_q;

endmodule
