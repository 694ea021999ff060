// Cross-slice part of the unzip and zip passes, the write buses and the store register.
module exchange (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][127:0] slice_data,          // output registers of the slices
  input  logic [511:0]      fill_data,
  input  logic              bus_unzip_first,     // write-bus source for the next cycle
  input  logic              bus_unzip_second,
  input  logic              bus_zip_first,
  input  logic              bus_zip_second,
  input  logic [1:0]        bus_eew,
  input  logic              hold_unzip_first,    // hold captures one cycle later
  input  logic              hold_unzip_second,
  input  logic              hold_zip_first,
  input  logic              hold_zip_second,
  input  logic [1:0]        hold_eew,
  input  logic              store_capture,
  output logic [3:0][127:0] write_data,
  output logic              st_valid,
  output logic [511:0]      st_data
);

  // RESET
  logic rst_early_n;
  logic rst_q_n;

  assign rst_early_n = rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_early_n;
  end

  // TRUNKS
  // Only the trunks join the cells, so that no more than 128 wires cross the
  // middle cut in each direction and 64 the outer ones, which the band's
  // tracks can take. The cut nets are kept so that synthesis cannot fold a
  // cell's pass-through mux into its neighbour's logic, which would put both
  // mux inputs on the cut.
  logic [3:0][127:0] east_in;
  logic [3:0][127:0] west_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][127:0] east_out;
  logic [3:0][127:0] west_out;
  // verilator lint_on UNUSEDSIGNAL
  (* keep *) logic [63:0]  east_0_1;    // across the cut between slices 0 and 1
  (* keep *) logic [127:0] east_1_2;
  (* keep *) logic [63:0]  east_2_3;
  (* keep *) logic [63:0]  west_1_0;
  (* keep *) logic [127:0] west_2_1;
  (* keep *) logic [63:0]  west_3_2;

  assign east_0_1 = east_out[0][63:0];
  assign east_1_2 = east_out[1];
  assign east_2_3 = east_out[2][63:0];
  assign west_1_0 = west_out[1][63:0];
  assign west_2_1 = west_out[2];
  assign west_3_2 = west_out[3][63:0];

  assign east_in[0] = '0;
  assign east_in[1] = {64'd0, east_0_1};
  assign east_in[2] = east_1_2;
  assign east_in[3] = {64'd0, east_2_3};
  assign west_in[0] = {64'd0, west_1_0};
  assign west_in[1] = west_2_1;
  assign west_in[2] = {64'd0, west_3_2};
  assign west_in[3] = '0;

  // BAND CELLS
  for (genvar p = 0; p < 4; p++) begin : g_cell
    band_cell #(
      .POSITION(p)
    ) u_cell (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .slice_data(slice_data[p]),
      .fill_data(fill_data[128*p +: 128]),
      .bus_unzip_first(bus_unzip_first),
      .bus_unzip_second(bus_unzip_second),
      .bus_zip_first(bus_zip_first),
      .bus_zip_second(bus_zip_second),
      .bus_eew(bus_eew),
      .hold_unzip_first(hold_unzip_first),
      .hold_unzip_second(hold_unzip_second),
      .hold_zip_first(hold_zip_first),
      .hold_zip_second(hold_zip_second),
      .hold_eew(hold_eew),
      .store_capture(store_capture),
      .east_in(east_in[p]),
      .west_in(west_in[p]),
      .east_out(east_out[p]),
      .west_out(west_out[p]),
      .write_data(write_data[p]),
      .store_data(st_data[128*p +: 128])
    );
  end

  // STORE VALID
  logic cap_store_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cap_store_q <= 1'b0;
    end else begin
      cap_store_q <= store_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= cap_store_q;
    end
  end

  // CHECKS
  // A trunk carries one pass at a time. Zip rows use it in the two cycles
  // after hold_zip_first, unzip rows in the two cycles after bus_unzip_first.
  // The check waits for a known reset, so that it holds from random starts.
  a_trunk_one_pass: assert property (@(posedge clk) disable iff (rst_early_n !== 1'b1 || rst_q_n !== 1'b1)
    !((bus_unzip_first || bus_unzip_second) && (hold_zip_first || bus_zip_first)));

endmodule
