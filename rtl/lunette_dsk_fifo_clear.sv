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

  // Line cycles of a zero write pointer before the request falls. Four line
  // cycles (3.56 ns) cover the three host cycles that the host needs to take
  // the zero through its synchronizer before it sees the request fall.
  localparam int HOLD_CYCLES   = 4;

  // Host cycles between the request falling and the host using the write
  // pointer again
  localparam int SETTLE_CYCLES = 3;

  // ===========================================================================
  // Line side: requester
  // ===========================================================================

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_REQUEST,
    LINE_HOLD,
    LINE_RELEASE
  } line_state_t;

  logic        line_reset_n_q;
  line_state_t line_state_q;
  line_state_t line_state_next;
  logic [2:0]  hold_count_q;
  logic        hold_done;
  logic        line_cause;
  logic        line_request_q;
  logic        line_busy_q;
  logic        line_pointer_clear_q;
  logic        acknowledge_line;
  logic        host_request_line;
  logic        host_acknowledge_q;
  logic        host_request_q;

  always_ff @(posedge line_clk) begin
    line_reset_n_q <= line_rst_n;
  end

  lunette_dsk_sync u_acknowledge_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n_q),
    .d     (host_acknowledge_q),
    .q     (acknowledge_line)
  );

  lunette_dsk_sync u_host_request_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n_q),
    .d     (host_request_q),
    .q     (host_request_line)
  );

  assign line_cause = (|overflow_pulse) | restart_pulse;
  assign hold_done  = hold_count_q == 3'(HOLD_CYCLES);

  // The write pointers are cleared on entering the hold, which needs the
  // acknowledge, so the host already ignores them. The hold counts only
  // consecutive cycles of acknowledge, because a stale acknowledge from the
  // previous clear lasts at most three line cycles.
  always_comb begin
    line_state_next = line_state_q;
    case (line_state_q)
      LINE_IDLE: begin
        if (line_cause || host_request_line) begin
          line_state_next = LINE_REQUEST;
        end
      end
      LINE_REQUEST: begin
        if (acknowledge_line) begin
          line_state_next = LINE_HOLD;
        end
      end
      LINE_HOLD: begin
        if (!acknowledge_line) begin
          line_state_next = LINE_REQUEST;
        end else if (hold_done && !host_request_line) begin
          line_state_next = LINE_RELEASE;
        end
      end
      default: begin
        if (host_request_line) begin
          line_state_next = LINE_REQUEST;
        end else if (!acknowledge_line) begin
          line_state_next = LINE_IDLE;
        end
      end
    endcase
  end

  // Request and busy reset to asserted
  always_ff @(posedge line_clk) begin
    if (!line_reset_n_q) begin
      line_state_q         <= LINE_REQUEST;
      line_request_q       <= 1'b1;
      line_busy_q          <= 1'b1;
      line_pointer_clear_q <= 1'b0;
      hold_count_q         <= '0;
    end else begin
      line_state_q         <= line_state_next;
      line_request_q       <= (line_state_next == LINE_REQUEST) || (line_state_next == LINE_HOLD);
      line_busy_q          <= line_state_next != LINE_IDLE;
      line_pointer_clear_q <= line_state_next == LINE_HOLD;
      if (line_state_q != LINE_HOLD || line_state_next != LINE_HOLD) begin
        hold_count_q <= '0;
      end else if (!hold_done) begin
        hold_count_q <= hold_count_q + 1'b1;
      end
    end
  end

  assign clear_busy         = line_busy_q;
  assign line_pointer_clear = line_pointer_clear_q;

  // ===========================================================================
  // Host side: acknowledger
  // ===========================================================================

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_ACKNOWLEDGE,
    HOST_SETTLE
  } host_state_t;

  logic        host_reset_n_q;
  host_state_t host_state_q;
  host_state_t host_state_next;
  logic [1:0]  settle_count_q;
  logic        settle_done;
  logic        request_host;
  logic        host_busy_q;
  logic        host_pointer_clear_q;
  logic        restart_q;

  always_ff @(posedge host_clk) begin
    host_reset_n_q <= host_rst_n;
  end

  lunette_dsk_sync u_request_sync (
    .clk   (host_clk),
    .rst_n (host_reset_n_q),
    .d     (line_request_q),
    .q     (request_host)
  );

  assign settle_done = settle_count_q == 2'(SETTLE_CYCLES - 1);

  // A host cause raises its own request with the acknowledge, since the host
  // already ignores the write pointers. The read pointers are cleared only
  // once the request is seen, because only then does the line side ignore
  // them.
  always_comb begin
    host_state_next = host_state_q;
    case (host_state_q)
      HOST_IDLE: begin
        if (request_host) begin
          host_state_next = HOST_ACKNOWLEDGE;
        end else if (skew_restart_pulse) begin
          host_state_next = HOST_WAIT;
        end
      end
      HOST_WAIT: begin
        if (request_host) begin
          host_state_next = HOST_ACKNOWLEDGE;
        end
      end
      HOST_ACKNOWLEDGE: begin
        if (!request_host) begin
          host_state_next = HOST_SETTLE;
        end
      end
      default: begin
        if (request_host) begin
          host_state_next = HOST_ACKNOWLEDGE;
        end else if (settle_done) begin
          host_state_next = HOST_IDLE;
        end
      end
    endcase
  end

  // Acknowledge, request and busy reset to asserted
  always_ff @(posedge host_clk) begin
    if (!host_reset_n_q) begin
      host_state_q         <= HOST_WAIT;
      host_acknowledge_q   <= 1'b1;
      host_request_q       <= 1'b1;
      host_busy_q          <= 1'b1;
      host_pointer_clear_q <= 1'b0;
      restart_q            <= 1'b0;
      settle_count_q       <= '0;
    end else begin
      host_state_q         <= host_state_next;
      host_acknowledge_q   <= (host_state_next == HOST_WAIT) || (host_state_next == HOST_ACKNOWLEDGE);
      host_request_q       <= host_state_next == HOST_WAIT;
      host_busy_q          <= host_state_next != HOST_IDLE;
      host_pointer_clear_q <= host_state_next == HOST_ACKNOWLEDGE;
      restart_q            <= (host_state_q == HOST_IDLE) && (host_state_next != HOST_IDLE);
      if (host_state_q != HOST_SETTLE || host_state_next != HOST_SETTLE) begin
        settle_count_q <= '0;
      end else begin
        settle_count_q <= settle_count_q + 1'b1;
      end
    end
  end

  assign host_clear_busy    = host_busy_q;
  assign host_pointer_clear = host_pointer_clear_q;
  assign restart_pulse_host = restart_q;

endmodule
