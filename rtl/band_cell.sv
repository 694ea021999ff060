// Part of the exchange below slice POSITION: its hold, zip and store registers, write bus and trunk muxes.
module band_cell #(
  parameter int POSITION = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] slice_data,          // output register of the slice above
  input  logic [127:0] fill_data,
  input  logic         bus_unzip_first,     // write-bus source for the next cycle
  input  logic         bus_unzip_second,
  input  logic         bus_zip_first,
  input  logic         bus_zip_second,
  input  logic [1:0]   bus_eew,
  input  logic         hold_unzip_first,    // hold captures one cycle later
  input  logic         hold_unzip_second,
  input  logic         hold_zip_first,
  input  logic         hold_zip_second,
  input  logic [1:0]   hold_eew,
  input  logic         store_capture,
  // The end cells and the 64-bit cuts leave part of the trunk inputs unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] east_in,             // trunk segment from the west neighbour
  input  logic [127:0] west_in,             // trunk segment from the east neighbour
  // verilator lint_on UNUSEDSIGNAL
  output logic [127:0] east_out,
  output logic [127:0] west_out,
  output logic [127:0] write_data,
  output logic [127:0] store_data
);

  // RESET
  logic rst_early_n;
  logic rst_q_n;

  assign rst_early_n = rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_early_n;
  end

  // CONTROL REGISTERS
  // Each cell keeps its own copy of the schedule, so no select crosses the band.
  logic       sel_unzip_q;           // write bus takes the unzip row
  logic       sel_unzip_second_q;    // sources send odds and hold_b
  logic       sel_zip_first_q;
  logic       sel_zip_second_q;
  logic       sel_trunk_zip_q;       // trunks carry zip rows
  logic [1:0] sel_eew_q;
  logic       cap_unzip_first_q;
  logic       cap_unzip_second_q;
  logic       cap_zip_first_q;
  logic       cap_zip_second_q;
  logic [1:0] cap_eew_q;
  logic       cap_store_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sel_unzip_q <= 1'b0;
      sel_unzip_second_q <= 1'b0;
      sel_zip_first_q <= 1'b0;
      sel_zip_second_q <= 1'b0;
      sel_trunk_zip_q <= 1'b0;
      cap_unzip_first_q <= 1'b0;
      cap_unzip_second_q <= 1'b0;
      cap_zip_first_q <= 1'b0;
      cap_zip_second_q <= 1'b0;
      cap_store_q <= 1'b0;
    end else begin
      sel_unzip_q <= bus_unzip_first || bus_unzip_second;
      sel_unzip_second_q <= bus_unzip_second;
      sel_zip_first_q <= bus_zip_first;
      sel_zip_second_q <= bus_zip_second;
      sel_trunk_zip_q <= hold_zip_first || bus_zip_first;
      cap_unzip_first_q <= hold_unzip_first;
      cap_unzip_second_q <= hold_unzip_second;
      cap_zip_first_q <= hold_zip_first;
      cap_zip_second_q <= hold_zip_second;
      cap_store_q <= store_capture;
    end
  end

  always_ff @(posedge clk) begin
    sel_eew_q <= bus_eew;
    cap_eew_q <= hold_eew;
  end

  // CLOCK GATES
  logic hold_a_clk;
  logic hold_b_clk;
  logic zip_even_clk;
  logic zip_high_clk;
  logic store_clk;

  clock_gate u_hold_a_gate (
    .clk(clk),
    .enable(cap_unzip_first_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(hold_a_clk)
  );

  clock_gate u_hold_b_gate (
    .clk(clk),
    .enable(cap_unzip_second_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(hold_b_clk)
  );

  clock_gate u_zip_even_gate (
    .clk(clk),
    .enable(cap_zip_first_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(zip_even_clk)
  );

  clock_gate u_zip_high_gate (
    .clk(clk),
    .enable(cap_zip_second_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(zip_high_clk)
  );

  clock_gate u_store_gate (
    .clk(clk),
    .enable(cap_store_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  // SOURCE SIDE
  // hold_a keeps row 2k, whose evens and then odds go to slices 0 and 1.
  // Slices 2 and 3 take the evens of row 2k+1 from the output register, then its odds from hold_b.
  logic [127:0] hold_a_q;
  logic [63:0]  hold_b_q;
  logic [63:0]  unzip_a;
  logic [63:0]  unzip_b;

  always_ff @(posedge hold_a_clk) begin
    hold_a_q <= slice_data;
  end

  always_ff @(posedge hold_b_clk) begin
    hold_b_q <= slice_data[127:64];
  end

  assign unzip_a = sel_unzip_second_q ? hold_a_q[127:64] : hold_a_q[63:0];
  assign unzip_b = sel_unzip_second_q ? hold_b_q : slice_data[63:0];

  // TRUNKS
  // Each segment leaving the cell either continues the one entering it or
  // carries this slice's own data, so that only what moves in a cycle
  // crosses a cut. Unzip rows use the trunks in cycles G+4 and G+5, zip rows
  // in G+3 and G+4.
  logic [127:0] unzip_row;    // write bus of an unzip pass
  logic [63:0]  zip_lower;    // half from slice POSITION/2, for row 2j
  logic [63:0]  zip_upper;    // half from slice 2+POSITION/2, for row 2j+1

  if (POSITION == 0) begin : g_west_end
    assign east_out[63:0] = sel_trunk_zip_q ? slice_data[127:64] : unzip_b;
    assign east_out[127:64] = '0;
    assign west_out = '0;
    assign unzip_row = {west_in[63:0], unzip_a};
    assign zip_lower = slice_data[63:0];
    assign zip_upper = west_in[63:0];
  end else if (POSITION == 1) begin : g_west_inner
    assign east_out[63:0] = sel_trunk_zip_q ? slice_data[63:0] : east_in[63:0];
    assign east_out[127:64] = sel_trunk_zip_q ? slice_data[127:64] : unzip_b;
    assign west_out[63:0] = sel_trunk_zip_q ? west_in[63:0] : unzip_a;
    assign west_out[127:64] = '0;
    assign unzip_row = west_in;
    assign zip_lower = east_in[63:0];
    assign zip_upper = west_in[127:64];
  end else if (POSITION == 2) begin : g_east_inner
    assign east_out[63:0] = sel_trunk_zip_q ? east_in[127:64] : unzip_b;
    assign east_out[127:64] = '0;
    assign west_out[63:0] = sel_trunk_zip_q ? slice_data[63:0] : unzip_a;
    assign west_out[127:64] = sel_trunk_zip_q ? slice_data[127:64] : west_in[63:0];
    assign unzip_row = east_in;
    assign zip_lower = east_in[63:0];
    assign zip_upper = west_in[63:0];
  end else begin : g_east_end
    assign east_out = '0;
    assign west_out[63:0] = sel_trunk_zip_q ? slice_data[63:0] : unzip_a;
    assign west_out[127:64] = '0;
    assign unzip_row = {unzip_b, east_in[63:0]};
    assign zip_lower = east_in[63:0];
    assign zip_upper = slice_data[127:64];
  end

  // ZIP REGISTERS
  // zip_even takes the evens of both sources at G+4, a cycle before the odds arrive.
  logic [127:0] zip_even_q;
  logic [127:0] zip_high_q;
  logic [127:0] zip_first;
  logic [127:0] zip_high_next;

  always_ff @(posedge zip_even_clk) begin
    zip_even_q <= {zip_upper, zip_lower};
  end

  element_zip u_zip_first (
    .evens(zip_even_q[63:0]),
    .odds(zip_lower),
    .eew(sel_eew_q),
    .zipped(zip_first)
  );

  element_zip u_zip_high (
    .evens(zip_even_q[127:64]),
    .odds(zip_upper),
    .eew(cap_eew_q),
    .zipped(zip_high_next)
  );

  always_ff @(posedge zip_high_clk) begin
    zip_high_q <= zip_high_next;
  end

  // WRITE BUS
  always_comb begin
    if (sel_unzip_q) begin
      write_data = unzip_row;
    end else if (sel_zip_first_q) begin
      write_data = zip_first;
    end else if (sel_zip_second_q) begin
      write_data = zip_high_q;
    end else begin
      write_data = fill_data;
    end
  end

  // STORE REGISTER
  logic [127:0] store_q;

  always_ff @(posedge store_clk) begin
    store_q <= slice_data;
  end

  assign store_data = store_q;

endmodule
