// =============================================================================
// lunette_dsk_clear_harness.sv : proof harness of the FIFO clear
// =============================================================================

module lunette_dsk_clear_harness
  import lunette_dsk_pkg::*;
#(
  parameter int LINE_EDGES_PER_HOST = 0,
  parameter int HOST_EDGES_PER_LINE = 0,
  parameter int RESET_CYCLES        = 16
) (
  input  logic             line_rst_n,
  input  logic             host_rst_n,
  input  logic             wr_en,
  input  logic [LANES-1:1] other_overflow,
  input  logic             restart_pulse,
  input  logic             skew_restart_pulse,
  input  logic             read_next
);

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] code);
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
      to_binary[bit_index] = ^(code >> bit_index);
    end
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic       line_clk;
  logic       host_clk;
  logic [2:0] line_run;
  logic [2:0] host_run;

  lunette_dsk_formal_clocks u_clocks (
    .line_edges_per_host (3'(LINE_EDGES_PER_HOST)),
    .host_edges_per_line (3'(HOST_EDGES_PER_LINE)),
    .line_clk            (line_clk),
    .host_clk            (host_clk),
    .line_run            (line_run),
    .host_run            (host_run)
  );

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                    overflow_pulse;
  logic                    clear_busy;
  logic                    line_pointer_clear;
  logic                    host_clear_busy;
  logic                    host_pointer_clear;
  logic                    restart_pulse_host;
  logic                    at_least_one;
  logic                    at_least_two;
  logic [POINTER_BITS-1:0] write_count;
  logic [WORD_BITS-1:0]    read_data;

  lunette_dsk_fifo u_fifo (
    .line_clk           (line_clk),
    .host_clk           (host_clk),
    .line_rst_n         (line_rst_n),
    .host_rst_n         (host_rst_n),
    .wr_en              (wr_en),
    .wr_data            ('0),
    .clear_busy         (clear_busy),
    .line_pointer_clear (line_pointer_clear),
    .overflow_pulse     (overflow_pulse),
    .host_clear_busy    (host_clear_busy),
    .host_pointer_clear (host_pointer_clear),
    .read_next          (read_next),
    .at_least_one       (at_least_one),
    .at_least_two       (at_least_two),
    .write_count        (write_count),
    .read_data          (read_data)
  );

  // Functional mode only
  lunette_dsk_fifo_clear u_clear (
    .line_clk           (line_clk),
    .host_clk           (host_clk),
    .line_rst_n         (line_rst_n),
    .host_rst_n         (host_rst_n),
    .test_mode          (1'b0),
    .overflow_pulse     ({other_overflow, overflow_pulse}),
    .restart_pulse      (restart_pulse),
    .clear_busy         (clear_busy),
    .line_pointer_clear (line_pointer_clear),
    .skew_restart_pulse (skew_restart_pulse),
    .host_clear_busy    (host_clear_busy),
    .host_pointer_clear (host_pointer_clear),
    .restart_pulse_host (restart_pulse_host)
  );

  // ===========================================================================
  // Late arrival
  // ===========================================================================

  // The proof script moves the driver of each synchronizer's d input onto a
  // published net below and drives d from the late model instead. The models
  // thus follow whatever the RTL feeds each synchronizer.
  logic [1:0]              line_phase_published;
  logic [1:0]              host_phase_published;
  logic                    host_request_published;
  logic                    line_taken_published;
  logic                    host_taken_published;
  logic [POINTER_BITS-1:0] write_published;
  logic [POINTER_BITS-1:0] read_published;

  // Each bit of a phase is late on its own
  logic [1:0]              line_phase_arrived;
  logic [1:0]              host_phase_arrived;
  logic [1:0]              line_phase_pending;
  logic [1:0]              host_phase_pending;
  logic                    host_request_arrived;
  logic [POINTER_BITS-1:0] write_arrived;
  logic [POINTER_BITS-1:0] read_arrived;

  for (genvar phase_bit = 0; phase_bit < 2; phase_bit++) begin : g_phase_late
    lunette_dsk_late_level u_line_phase_late (
      .clk     (host_clk),
      .d       (line_phase_published[phase_bit]),
      .arrived (line_phase_arrived[phase_bit]),
      .pending (line_phase_pending[phase_bit])
    );

    lunette_dsk_late_level u_host_phase_late (
      .clk     (line_clk),
      .d       (host_phase_published[phase_bit]),
      .arrived (host_phase_arrived[phase_bit]),
      .pending (host_phase_pending[phase_bit])
    );
  end

  lunette_dsk_late_level u_host_request_late (
    .clk     (line_clk),
    .d       (host_request_published),
    .arrived (host_request_arrived),
    .pending ()
  );

  // Each half's taken flag, into the other half's reset synchronizer
  logic line_taken_arrived;
  logic host_taken_arrived;

  lunette_dsk_late_level u_line_taken_late (
    .clk     (host_clk),
    .d       (line_taken_published),
    .arrived (line_taken_arrived),
    .pending ()
  );

  lunette_dsk_late_level u_host_taken_late (
    .clk     (line_clk),
    .d       (host_taken_published),
    .arrived (host_taken_arrived),
    .pending ()
  );

  // Write pointer, line to host
  logic       write_pending;
  logic       write_stepped;
  logic [1:0] write_edges;
  logic       write_stale;
  logic       write_value_stale;
  logic [1:0] write_value_edges;
  logic [1:0] write_far_reset_edges;

  lunette_dsk_late_gray u_write_late (
    .near_clk    (line_clk),
    .clear       (line_pointer_clear),
    .far_clk     (host_clk),
    .far_reset_n (u_fifo.host_reset_n_q),
    .d           (write_published),
    .arrived     (write_arrived),
    .pending     (write_pending),
    .stepped     (write_stepped),
    .edges       (write_edges),
    .stale       (write_stale),
    .value_edges (write_value_edges),
    .value_stale (write_value_stale),
    .reset_edges (write_far_reset_edges)
  );

  // Read pointer, host to line
  logic       read_pending;
  logic       read_stepped;
  logic [1:0] read_edges;
  logic       read_stale;
  logic       read_value_stale;
  logic [1:0] read_value_edges;

  lunette_dsk_late_gray u_read_late (
    .near_clk    (host_clk),
    .clear       (host_pointer_clear),
    .far_clk     (line_clk),
    .far_reset_n (u_fifo.line_reset_n_q),
    .d           (read_published),
    .arrived     (read_arrived),
    .pending     (read_pending),
    .stepped     (read_stepped),
    .edges       (read_edges),
    .stale       (read_stale),
    .value_edges (read_value_edges),
    .value_stale (read_value_stale),
    .reset_edges ()
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets are held at power-up until each side has taken three edges
  // of its own clock, which puts every register of both sides into its reset
  // value before either side runs
  logic [1:0] line_reset_edges_q = '0;
  logic [1:0] host_reset_edges_q = '0;
  logic       started;

  always_ff @(posedge line_clk) begin
    if (line_reset_edges_q != 2'd3) begin
      line_reset_edges_q <= line_reset_edges_q + 1'b1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_reset_edges_q != 2'd3) begin
      host_reset_edges_q <= host_reset_edges_q + 1'b1;
    end
  end

  assign started = (line_reset_edges_q == 2'd3) && (host_reset_edges_q == 2'd3);

  // Every later reset lasts at least RESET_CYCLES cycles of its own clock
  logic [4:0] line_reset_length_q = '0;
  logic [4:0] host_reset_length_q = '0;

  always_ff @(posedge line_clk) begin
    if (line_rst_n) begin
      line_reset_length_q <= '0;
    end else if (line_reset_length_q != 5'(RESET_CYCLES)) begin
      line_reset_length_q <= line_reset_length_q + 1'b1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_rst_n) begin
      host_reset_length_q <= '0;
    end else if (host_reset_length_q != 5'(RESET_CYCLES)) begin
      host_reset_length_q <= host_reset_length_q + 1'b1;
    end
  end

  always_comb begin
    power_up_reset: assume (started || (!line_rst_n && !host_rst_n));
    line_reset_length: assume (!started || line_reset_length_q == '0 || line_reset_length_q == 5'(RESET_CYCLES) || !line_rst_n);
    host_reset_length: assume (!started || host_reset_length_q == '0 || host_reset_length_q == 5'(RESET_CYCLES) || !host_rst_n);
  end

  // ===========================================================================
  // Read decision
  // ===========================================================================

  // As the deskew controller: a read needs its reset released, no clear, and
  // two words when a read was loaded at the last edge
  logic deskew_reset_n_q;
  logic read_enable_q;

  always_ff @(posedge host_clk) begin
    deskew_reset_n_q <= host_rst_n;
  end

  always_ff @(posedge host_clk) begin
    if (!deskew_reset_n_q) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_next;
    end
  end

  always_comb begin
    read_allowed: assume (!read_next ||
                          (deskew_reset_n_q && !host_clear_busy && (read_enable_q ? at_least_two : at_least_one)));
  end

  // ===========================================================================
  // Observed pointers
  // ===========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_done;
  logic [POINTER_BITS-1:0] occupancy;
  logic [POINTER_BITS-1:0] host_view;
  logic [POINTER_BITS:0]   line_view;

  assign write_pointer = u_fifo.write_pointer_q;
  assign read_pointer  = u_fifo.read_pointer_q;
  assign read_done     = read_pointer - POINTER_BITS'(u_fifo.read_enable_q);
  assign occupancy     = write_pointer - read_pointer;
  assign host_view     = to_binary(u_fifo.write_gray_host) - read_pointer;

  // Lag of each synchronizer stage behind its own pointer
  logic [POINTER_BITS-1:0] write_lag_arrived;
  logic [POINTER_BITS-1:0] write_lag_first;
  logic [POINTER_BITS-1:0] write_lag_second;
  logic [POINTER_BITS-1:0] read_lag_arrived;
  logic [POINTER_BITS-1:0] read_lag_first;
  logic [POINTER_BITS-1:0] read_lag_second;

  assign write_lag_arrived = write_pointer - to_binary(write_arrived);
  assign write_lag_first   = write_pointer - to_binary(u_fifo.u_write_pointer_sync.stage1_q);
  assign write_lag_second  = write_pointer - to_binary(u_fifo.u_write_pointer_sync.stage2_q);
  assign read_lag_arrived  = read_pointer - to_binary(read_arrived);
  assign read_lag_first    = read_pointer - to_binary(u_fifo.u_read_pointer_sync.stage1_q);
  assign read_lag_second   = read_pointer - to_binary(u_fifo.u_read_pointer_sync.stage2_q);

  // Line view as the occupancy plus the lag of the read pointer, one bit wider
  assign line_view = {1'b0, occupancy} + {1'b0, read_lag_second};

  // Chain gaps, each counted only while the copy is settled
  logic [POINTER_BITS-1:0] write_gap_arrived;
  logic [POINTER_BITS-1:0] write_gap_first;
  logic [POINTER_BITS-1:0] write_gap_second;
  logic [POINTER_BITS-1:0] read_gap_arrived;
  logic [POINTER_BITS-1:0] read_gap_first;
  logic [POINTER_BITS-1:0] read_gap_second;
  logic [POINTER_BITS-1:0] write_oldest;
  logic [POINTER_BITS-1:0] read_oldest;
  logic [POINTER_BITS-1:0] ring_read;
  logic [POINTER_BITS-1:0] ring_write;
  logic [POINTER_BITS-1:0] ring_top;
  logic [9:0]              write_span;
  logic [9:0]              read_span;

  // A pointer copy in flight may still show the code before the latest step,
  // so the chain counts the older one
  logic [POINTER_BITS-1:0] write_arrived_oldest;
  logic [POINTER_BITS-1:0] read_arrived_oldest;

  assign write_arrived_oldest = write_pointer - POINTER_BITS'(write_pending);
  assign read_arrived_oldest  = read_done - POINTER_BITS'(read_pending);

  assign write_gap_arrived = write_edges != 2'd0 ? write_pointer - write_arrived_oldest : '0;
  assign write_gap_first   = write_edges >= 2'd2 ? write_arrived_oldest - to_binary(u_fifo.u_write_pointer_sync.stage1_q) : '0;
  assign write_gap_second  = write_edges == 2'd3 ? to_binary(u_fifo.u_write_pointer_sync.stage1_q) -
                                                   to_binary(u_fifo.u_write_pointer_sync.stage2_q) : '0;
  assign read_gap_arrived  = read_edges != 2'd0 ? read_done - read_arrived_oldest : '0;
  assign read_gap_first    = read_edges >= 2'd2 ? read_arrived_oldest - to_binary(u_fifo.u_read_pointer_sync.stage1_q) : '0;
  assign read_gap_second   = read_edges == 2'd3 ? to_binary(u_fifo.u_read_pointer_sync.stage1_q) -
                                                  to_binary(u_fifo.u_read_pointer_sync.stage2_q) : '0;

  assign write_oldest = write_edges == 2'd3 ? to_binary(u_fifo.u_write_pointer_sync.stage2_q) :
                        write_edges == 2'd2 ? to_binary(u_fifo.u_write_pointer_sync.stage1_q) :
                        write_edges == 2'd1 ? write_arrived_oldest : write_pointer;
  assign read_oldest = read_edges == 2'd3 ? to_binary(u_fifo.u_read_pointer_sync.stage2_q) :
                       read_edges == 2'd2 ? to_binary(u_fifo.u_read_pointer_sync.stage1_q) :
                       read_edges == 2'd1 ? read_arrived_oldest : read_done;
  assign ring_read     = read_pointer - read_oldest;
  assign ring_write    = write_oldest - read_oldest;
  assign ring_top      = write_pointer - read_oldest;

  assign write_span = 10'(write_gap_arrived) + 10'(write_gap_first) + 10'(write_gap_second);
  assign read_span  = 10'(read_gap_arrived) + 10'(read_gap_first) + 10'(read_gap_second);

  // A pointer is fresh from its clear until its first step. A pointer clear
  // counts only once the power-up reset has reached the clear's registers.
  logic write_fresh_q = 1'b0;
  logic read_fresh_q  = 1'b0;

  always_ff @(posedge line_clk) begin
    if (line_pointer_clear && line_reset_edges_q == 2'd3) begin
      write_fresh_q <= 1'b1;
    end else if (u_fifo.write_accept) begin
      write_fresh_q <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_pointer_clear && host_reset_edges_q == 2'd3) begin
      read_fresh_q <= 1'b1;
    end else if (read_next) begin
      read_fresh_q <= 1'b0;
    end
  end

  // Pointers take no reset and are known once zeroed after start-up
  logic write_known_q = 1'b0;
  logic read_known_q  = 1'b0;
  logic line_busy_q;
  logic host_busy_q;
  logic line_resumes;
  logic host_resumes;

  always_ff @(posedge line_clk) begin
    if (line_pointer_clear && started) begin
      write_known_q <= 1'b1;
    end
    line_busy_q <= clear_busy;
  end

  always_ff @(posedge host_clk) begin
    if (host_pointer_clear && started) begin
      read_known_q <= 1'b1;
    end
    host_busy_q <= host_clear_busy;
  end

  assign line_resumes = line_busy_q && !clear_busy;
  assign host_resumes = host_busy_q && !host_clear_busy;

  // ===========================================================================
  // Handshake properties
  // ===========================================================================

  always_comb begin
    late_arrival_wired: assert (u_clear.u_line_phase_sync.d == line_phase_arrived &&
                                u_clear.u_host_phase_sync.d == host_phase_arrived &&
                                u_clear.u_host_request_sync.d == host_request_arrived &&
                                u_fifo.u_write_pointer_sync.d == write_arrived &&
                                u_fifo.u_read_pointer_sync.d == read_arrived &&
                                u_clear.u_line_reset_sync.partner_taken == host_taken_arrived &&
                                u_clear.u_host_reset_sync.partner_taken == line_taken_arrived);

    if (started) begin

      // Gray copies
      if (write_known_q) begin
        write_gray_coherent: assert (u_fifo.write_gray_q == to_gray(write_pointer));
      end
      if (read_known_q) begin
        read_gray_coherent: assert (u_fifo.read_gray_q == to_gray(read_pointer) &&
                                    u_fifo.read_gray_next_q == to_gray(read_pointer + 1'b1) &&
                                    u_fifo.freed_gray_q == to_gray(read_done));
      end

      // No pointer from before the clear
      if (!host_clear_busy) begin
        host_write_pointer_fresh: assert (!write_stale);
      end
      if (!clear_busy) begin
        line_read_pointer_fresh: assert (!read_stale);
      end
      if (!clear_busy || !host_clear_busy) begin
        pointers_cleared: assert (write_known_q && read_known_q);
      end

      // Each pointer is zeroed only while the far side ignores it
      if (line_pointer_clear) begin
        write_zeroed_while_host_busy: assert (host_clear_busy);
      end
      if (host_pointer_clear) begin
        read_zeroed_while_line_busy: assert (clear_busy);
      end

      // Only a clear that changes the pointer counts here, so these follow
      // from the two above
      if (!host_clear_busy) begin
        host_write_value_fresh: assert (!write_value_stale);
      end
      if (!clear_busy) begin
        line_read_value_fresh: assert (!read_value_stale);
      end

      // Resume from zero
      if (line_resumes) begin
        line_resumes_at_zero: assert (write_pointer == '0 && u_fifo.write_gray_q == '0 && read_pointer == '0 &&
                                      u_fifo.u_read_pointer_sync.stage1_q == '0 &&
                                      u_fifo.u_read_pointer_sync.stage2_q == '0 &&
                                      u_fifo.u_write_pointer_sync.stage1_q == '0 &&
                                      u_fifo.u_write_pointer_sync.stage2_q == '0);
      end
      if (host_resumes) begin
        host_resumes_at_zero: assert (read_pointer == '0 && u_fifo.read_gray_q == '0 && u_fifo.freed_gray_q == '0 &&
                                      u_fifo.read_gray_next_q == to_gray(POINTER_BITS'(1)) &&
                                      write_pointer <= POINTER_BITS'(FIFO_DEPTH) &&
                                      u_fifo.u_write_pointer_sync.stage1_q == '0 &&
                                      u_fifo.u_write_pointer_sync.stage2_q == '0);
      end

    end
  end

  // ===========================================================================
  // Pointer properties
  // ===========================================================================

  always_comb begin
    if (!started) begin
      known_after_start: assert (!write_known_q && !read_known_q);
    end else begin
      read_after_start: assert (!u_fifo.read_enable_q || (write_known_q && read_known_q));
    end

    // Lemmas: bounded clock ratio
    line_run_bounded: assert (LINE_EDGES_PER_HOST == 0 || line_run <= 3'(LINE_EDGES_PER_HOST));
    host_run_bounded: assert (HOST_EDGES_PER_LINE == 0 || host_run <= 3'(HOST_EDGES_PER_LINE));

    // Lemma: the start-up counters stop at three edges, with the reset
    // registers low until then
    reset_edges_in_range: assert ((line_reset_edges_q == '0 || started || !u_fifo.line_reset_n_q) &&
                                  (host_reset_edges_q == '0 || started || !u_fifo.host_reset_n_q));

    // Lemma: the power-up reset passes the clear's reset synchronizers and
    // reaches its registers at the third edge of each side
    if (!started) begin
      power_up_clear: assert ((line_reset_edges_q == '0 || !u_clear.u_line_reset_sync.stage3_q) &&
                              (line_reset_edges_q < 2'd2 || !u_clear.u_line_reset_sync.stage4_q) &&
                              (line_reset_edges_q != 2'd3 ||
                               (u_clear.line_phase_q == 2'b00 && u_clear.line_pending_q && !u_clear.line_clearing_q &&
                                u_clear.line_busy_q)) &&
                              (host_reset_edges_q == '0 || !u_clear.u_host_reset_sync.stage3_q) &&
                              (host_reset_edges_q < 2'd2 || !u_fifo.read_enable_q) &&
                              (host_reset_edges_q < 2'd2 || !u_clear.u_host_reset_sync.stage4_q) &&
                              (host_reset_edges_q != 2'd3 ||
                               (u_clear.host_phase_q == 2'b00 && u_clear.host_busy_q && !u_clear.host_pointer_clear_q)));
    end

    // Lemma: a pointer is zeroed only while its own side is busy, once the
    // power-up reset has reached the clear
    pointer_clear_while_busy: assert ((line_reset_edges_q != 2'd3 || !line_pointer_clear || clear_busy) &&
                                      (host_reset_edges_q != 2'd3 || !host_pointer_clear || host_clear_busy));

    // Lemma: the busy registers of the clear follow its phases
    clear_registers_agree: assert ((line_reset_edges_q != 2'd3 ||
                                    ((!u_clear.line_clearing_q || u_clear.line_phase_q == 2'b01) &&
                                     u_clear.line_busy_q == (u_clear.line_pending_q || u_clear.line_phase_q[0]))) &&
                                   (host_reset_edges_q != 2'd3 ||
                                    (u_clear.host_pointer_clear_q == (u_clear.host_phase_q == 2'b01) &&
                                     (u_clear.host_phase_q != 2'b01 || u_clear.host_busy_q))));

    // Lemmas: from the host's entry into a clear of its own to its resume,
    // the read pointer is being zeroed or fresh, and the write pointer is
    // fresh while the line side shows CLEARED
    host_zeroing: assert (host_reset_edges_q != 2'd3 || !u_clear.host_busy_q || u_clear.host_need_q ||
                          read_fresh_q || host_pointer_clear);
    line_zeroing: assert (line_reset_edges_q != 2'd3 || u_clear.line_phase_q != 2'b11 || write_fresh_q);

    // Lemma: copies of a reset register agree after one edge
    reset_copies_agree: assert (host_reset_edges_q == '0 || (deskew_reset_n_q == u_fifo.host_reset_n_q &&
                                                             read_enable_q == u_fifo.read_enable_q));

    // Lemma: a clear that changes a pointer restarts both edge counts
    value_edges_ahead: assert ((host_reset_edges_q != 2'd3 || !write_known_q || write_value_edges >= write_edges) &&
                               (line_reset_edges_q != 2'd3 || !read_known_q || read_value_edges >= read_edges));

    // Lemmas: a fresh pointer and its settled copies are zero
    if (write_fresh_q) begin
      write_fresh: assert (write_pointer == '0 && u_fifo.write_gray_q == '0 && (write_edges == 2'd0 || !write_pending) && write_span == '0);
    end
    if (read_fresh_q) begin
      read_fresh: assert (read_pointer == '0 && u_fifo.read_gray_q == '0 && u_fifo.read_gray_next_q == 8'd1 && u_fifo.freed_gray_q == '0 &&
                          !u_fifo.read_enable_q &&
                          (read_edges == 2'd0 || !read_pending) && read_span == '0);
    end
    if (started) begin

      // Neither pointer passes the other
      if (!clear_busy || !host_clear_busy) begin
        occupancy_in_range: assert (occupancy <= POINTER_BITS'(FIFO_DEPTH));
      end
      if (!host_clear_busy) begin
        host_view_behind: assert (host_view <= occupancy);
      end
      // The host counts a word only once the SRAM has written it
      if (write_known_q) begin
        published_after_write: assert (write_published == to_gray(write_pointer));
      end
      // The line side counts a slot as free only once the SRAM has read it
      if (read_known_q) begin
        published_after_read: assert (read_published == to_gray(read_done));
      end
      if (!clear_busy) begin
        line_view_ahead: assert (line_view <= (POINTER_BITS+1)'(FIFO_DEPTH));
        line_frees_after_read: assert (line_view >= {1'b0, occupancy} + (POINTER_BITS+1)'(u_fifo.read_enable_q));
      end
      if (read_next) begin
        no_underflow: assert (occupancy != '0 && occupancy <= POINTER_BITS'(FIFO_DEPTH));
      end
      if (u_fifo.write_accept) begin
        no_overflow: assert (occupancy < POINTER_BITS'(FIFO_DEPTH));
        no_overwrite: assert ({1'b0, occupancy} + (POINTER_BITS+1)'(u_fifo.read_enable_q) < (POINTER_BITS+1)'(FIFO_DEPTH));
      end

      // Lemmas: each pointer and its copies form a chain, oldest copy first.
      // A copy joins the chain once enough far edges have passed since the
      // latest clear or far reset. The gaps add up to at most one FIFO
      // depth, for each pointer alone and for the whole ring while either
      // side runs.
      if (write_known_q && write_edges != 2'd0) begin
        write_arrived_in_order: assert (!write_pending || write_stepped);
      end
      if (read_known_q && read_edges != 2'd0) begin
        read_arrived_in_order: assert (!read_pending || read_stepped);
      end
      if (write_known_q) begin
        write_chain: assert (write_span <= 10'(FIFO_DEPTH));
      end
      if (read_known_q) begin
        read_chain: assert (read_span + 10'(u_fifo.read_enable_q) <= 10'(FIFO_DEPTH));
      end
      if (write_known_q && read_known_q && (!clear_busy || !host_clear_busy)) begin
        ring_read_first: assert (ring_read <= ring_write);
        ring_write_next: assert (ring_write <= ring_top);
        ring_within_depth: assert (ring_top <= POINTER_BITS'(FIFO_DEPTH));
      end
      if (!clear_busy) begin
        line_copies_settled: assert (read_edges == 2'd3 && (write_edges == 2'd3 || write_edges == write_far_reset_edges));
      end
      if (!host_clear_busy) begin
        host_copies_settled: assert (write_edges == 2'd3);
      end

      // Lemma: registered flags trail the host view
      if (!host_clear_busy) begin
        host_flags_behind: assert ((!u_fifo.at_least_one_q || host_view >= (u_fifo.read_enable_q ? 8'd0 : 8'd1)) &&
                                   (!u_fifo.at_least_two_q || host_view >= (u_fifo.read_enable_q ? 8'd1 : 8'd2)));
      end

    end

    // Each phase, request and taken flag crosses from its own register. These
    // fold to constants on the RTL and stay last in this block, because the
    // optimizer merges constant checks of the same rank in two blocks, which
    // the counts of the proof script would then report.
    published_line_phase: assert (line_phase_published == u_clear.line_phase_q);
    published_host_phase: assert (host_phase_published == u_clear.host_phase_q);
    published_host_request: assert (host_request_published == u_clear.host_request_q);
    published_line_taken: assert (line_taken_published == u_clear.u_line_reset_sync.stage2_q);
    published_host_taken: assert (host_taken_published == u_clear.u_host_reset_sync.stage2_q);
  end

endmodule
