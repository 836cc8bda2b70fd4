// =============================================================================
// lunette_dsk_fifo.sv : two-clock lane FIFO with Gray pointers
// =============================================================================

module lunette_dsk_fifo
  import lunette_dsk_pkg::*;
(
  input  logic                    line_clk,
  input  logic                    host_clk,
  input  logic                    line_rst_n,
  input  logic                    host_rst_n,

  // Line side
  input  logic                    wr_en,
  input  logic [WORD_BITS-1:0]    wr_data,
  input  logic                    clear_busy,
  input  logic                    line_pointer_clear,
  output logic                    overflow_pulse,

  // Host side
  input  logic                    host_clear_busy,
  input  logic                    host_pointer_clear,
  input  logic                    read_next,
  output logic                    at_least_one,
  output logic                    at_least_two,
  output logic [POINTER_BITS-1:0] write_count,
  output logic [WORD_BITS-1:0]    read_data
);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // ===========================================================================
  // Line side
  // ===========================================================================

  logic                    line_reset_n_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_plus_one;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] freed_gray_q;
  logic [POINTER_BITS-1:0] read_gray_line;
  logic                    full;
  logic                    write_accept;
  logic                    overflow_q;

  always_ff @(posedge line_clk) begin
    line_reset_n_q <= line_rst_n;
  end

  lunette_dsk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (line_clk),
    .rst_n (line_reset_n_q),
    .d     (freed_gray_q),
    .q     (read_gray_line)
  );

  // Writer view: full when the pointers differ by exactly the depth
  assign full         = write_gray_q == {~read_gray_line[7:6], read_gray_line[5:0]};
  assign write_accept = wr_en & ~full & ~clear_busy;

  assign write_pointer_plus_one = write_pointer_q + 1'b1;

  // The pointers take no reset. They hold through a reset and are cleared by
  // the clear handshake only once the host side ignores them, so the host
  // never samples a jump of several Gray bits.
  always_ff @(posedge line_clk) begin
    if (line_pointer_clear) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_plus_one;
      write_gray_q    <= to_gray(write_pointer_plus_one);
    end
  end

  // Overflow drops the word
  always_ff @(posedge line_clk) begin
    if (!line_reset_n_q) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= wr_en & full & ~clear_busy;
    end
  end

  assign overflow_pulse = overflow_q;

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic                      read_enable_q;
  logic [FIFO_ADDR_BITS-1:0] read_address_q;

  lunette_dsk_sram u_sram (
    .line_clk      (line_clk),
    .host_clk      (host_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer_q[FIFO_ADDR_BITS-1:0]),
    .write_data    (wr_data),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // ===========================================================================
  // Host side
  // ===========================================================================

  logic                    host_reset_n_q;
  logic [POINTER_BITS-1:0] write_gray_host;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_plus_two;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_gray_next_q;
  logic                    has_one;
  logic                    has_two;
  logic                    at_least_one_q;
  logic                    at_least_two_q;

  always_ff @(posedge host_clk) begin
    host_reset_n_q <= host_rst_n;
  end

  lunette_dsk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (host_clk),
    .rst_n (host_reset_n_q),
    .d     (write_gray_q),
    .q     (write_gray_host)
  );

  // Synchronized write count in binary
  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
      write_count[bit_index] = ^(write_gray_host >> bit_index);
    end
  end

  // Read pointer, address and enable
  assign read_pointer_plus_two = read_pointer_q + POINTER_BITS'(2);

  always_ff @(posedge host_clk) begin
    if (host_pointer_clear) begin
      read_pointer_q   <= '0;
      read_gray_q      <= '0;
      read_gray_next_q <= to_gray(POINTER_BITS'(1));
    end else if (read_next) begin
      read_pointer_q   <= read_pointer_q + 1'b1;
      read_gray_q      <= read_gray_next_q;
      read_gray_next_q <= to_gray(read_pointer_plus_two);
    end
  end

  always_ff @(posedge host_clk) begin
    read_enable_q  <= read_next;
    read_address_q <= read_pointer_q[FIFO_ADDR_BITS-1:0];
  end

  // The writer sees the read pointer one edge late, at the edge on which the
  // SRAM reads the slot, so a slot counts as free only once it has been read
  always_ff @(posedge host_clk) begin
    if (host_pointer_clear) begin
      freed_gray_q <= '0;
    end else begin
      freed_gray_q <= read_gray_q;
    end
  end

  // Host view: the flags compare the synchronized write pointer with the read
  // pointer and its successor in Gray code. They miss the read loaded at the
  // same edge, which the deskew controller allows for.
  assign has_one = write_gray_host != read_gray_q;
  assign has_two = has_one & (write_gray_host != read_gray_next_q);

  always_ff @(posedge host_clk) begin
    at_least_one_q <= ~host_clear_busy & has_one;
    at_least_two_q <= ~host_clear_busy & has_two;
  end

  assign at_least_one = at_least_one_q;
  assign at_least_two = at_least_two_q;

endmodule
