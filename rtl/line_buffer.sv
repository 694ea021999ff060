// Line buffer of aligned fill rows and the L2 read credits that guard it.
module line_buffer
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_enable,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic         slot_release,
  input  logic         fill_pop,
  output logic [511:0] fill_data,
  output logic         l2_rd_credit
);

  // WRITE PORT REGISTERS (E2, WRITE AT E3)
  logic         write_enable_q;
  logic [5:0]   write_pointer_q;
  logic [5:0]   write_address_q;
  logic [511:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q <= 1'b0;
      write_pointer_q <= 6'd0;
    end else begin
      write_enable_q <= write_valid;
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_address_q <= write_pointer_q;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_write
    logic        group_clk;
    logic [63:0] group_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_valid | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= write_data[64*g +: 64];
    end

    assign write_data_q[64*g +: 64] = group_q;
  end

  // READ PORT REGISTERS (D+1, READ AT D+2)
  logic       read_enable_q;
  logic       capture_q;
  logic [5:0] read_pointer_q;
  logic [5:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
      capture_q <= 1'b0;
      read_pointer_q <= 6'd0;
    end else begin
      read_enable_q <= fill_pop;
      capture_q <= read_enable_q;
      if (fill_pop) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_pointer_q;
  end

  // MACROS
  // Macro m holds bits 64m to 64m+63 of every row, so a row is one address in all eight.
  logic [511:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_bank
    sram_64x64_1r1w u_sram (
      .clk(clk),
      .read_enable(read_enable_q),
      .read_address(read_address_q),
      .read_data(read_data[64*m +: 64]),
      .write_enable(write_enable_q),
      .write_address(write_address_q),
      .write_data(write_data_q[64*m +: 64])
    );
  end

  // FILL DATA REGISTER (D+3)
  for (genvar g = 0; g < 8; g++) begin : g_fill
    logic        group_clk;
    logic [63:0] group_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(capture_q | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= read_data[64*g +: 64];
    end

    assign fill_data[64*g +: 64] = group_q;
  end

  // READ CREDITS
  // Every row slot is either free here, a credit held by the L2 slice, a line in flight
  // or a row waiting for its pop, so returned lines can never overflow the buffer.
  // The early reset gates only the credit register. In the one cycle in which it is low
  // and the logic is not yet in reset, a slot leaves the count without a credit, which
  // the reset that follows restores.
  logic [6:0] free_q;
  logic       credit_q;
  logic       send;

  assign send = free_q != 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= 7'(LINE_BUFFER_ROWS);
    end else begin
      free_q <= free_q - 7'(send) + 7'(read_enable_q) + 7'(slot_release);
    end
  end

  always_ff @(posedge clk) begin
    credit_q <= port_enable & send;
  end

  assign l2_rd_credit = credit_q;

  // CHECKS
  // The checks start once reset has been held for four edges. In a
  // gate-level simulation of the top this unit starts from random register
  // values, and its reset comes through the top's reset pipeline, which
  // shifts out random levels first.
  bit [2:0] reset_edges = 3'd0;
  bit checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // fill_pop, registered at D, reads the next row at D+2 into fill_data at D+3.
  a_fill_pop_to_data: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    $past(fill_pop && reset_n, 3) && $past(reset_n, 2) && $past(reset_n)
    |-> $past(read_enable_q, 2) && $past(read_address_q, 2) == $past(read_pointer_q, 3) && fill_data == $past(read_data));

  // The line-buffer rows are never over-counted. Written as a step from a counted state, so that a
  // random start before the first reset does not fire it.
  a_free_rows: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    $past(!reset_n) || $past(free_q <= 7'(LINE_BUFFER_ROWS)) |-> free_q <= 7'(LINE_BUFFER_ROWS));

endmodule
