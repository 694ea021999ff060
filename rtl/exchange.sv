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

  // CONTROL REGISTERS
  logic       sel_unzip_first_q;
  logic       sel_unzip_second_q;
  logic       sel_zip_first_q;
  logic       sel_zip_second_q;
  logic [1:0] sel_eew_q;
  logic       cap_unzip_first_q;
  logic       cap_unzip_second_q;
  logic       cap_zip_first_q;
  logic       cap_zip_second_q;
  logic [1:0] cap_eew_q;
  logic       cap_store_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sel_unzip_first_q <= 1'b0;
      sel_unzip_second_q <= 1'b0;
      sel_zip_first_q <= 1'b0;
      sel_zip_second_q <= 1'b0;
      cap_unzip_first_q <= 1'b0;
      cap_unzip_second_q <= 1'b0;
      cap_zip_first_q <= 1'b0;
      cap_zip_second_q <= 1'b0;
      cap_store_q <= 1'b0;
    end else begin
      sel_unzip_first_q <= bus_unzip_first;
      sel_unzip_second_q <= bus_unzip_second;
      sel_zip_first_q <= bus_zip_first;
      sel_zip_second_q <= bus_zip_second;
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

  // HOLD AND ZIP REGISTERS
  // hold_a and hold_b sit below source slice i, zip_even and zip_high below
  // destination slice i, so no more than 128 bits cross a cut between slices.
  logic [3:0][127:0] hold_a;
  logic [3:0][63:0]  hold_b;
  logic [3:0][127:0] zip_high;
  logic [3:0][127:0] zip_first;

  for (genvar i = 0; i < 4; i++) begin : g_hold
    localparam int LOW = i >> 1;          // source slice of this part of row 2j
    localparam int HIGH = 2 + (i >> 1);   // source slice of this part of row 2j+1
    localparam int HALF = 64 * (i & 1);

    logic              hold_a_clk;
    logic              hold_b_clk;
    logic              zip_even_clk;
    logic              zip_high_clk;
    logic [127:0]      hold_a_q;
    logic [63:0]       hold_b_q;
    logic [127:0]      zip_even_q;
    logic [127:0]      zip_high_q;
    logic [127:0]      zip_high_next;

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

    element_zip u_zip_high (
      .evens(zip_even_q[127:64]),
      .odds(slice_data[HIGH][HALF +: 64]),
      .eew(cap_eew_q),
      .zipped(zip_high_next)
    );

    always_ff @(posedge hold_a_clk) begin
      hold_a_q <= slice_data[i];
    end

    always_ff @(posedge hold_b_clk) begin
      hold_b_q <= slice_data[i][127:64];
    end

    always_ff @(posedge zip_even_clk) begin
      zip_even_q <= {slice_data[HIGH][HALF +: 64], slice_data[LOW][HALF +: 64]};
    end

    always_ff @(posedge zip_high_clk) begin
      zip_high_q <= zip_high_next;
    end

    element_zip u_zip_first (
      .evens(zip_even_q[63:0]),
      .odds(slice_data[LOW][HALF +: 64]),
      .eew(sel_eew_q),
      .zipped(zip_first[i])
    );

    assign hold_a[i] = hold_a_q;
    assign hold_b[i] = hold_b_q;
    assign zip_high[i] = zip_high_q;
  end

  // WRITE BUSES
  // Each slice holds {odds, evens} of its row after the local unzip. The evens
  // of row 2k go to slices 0 and 1, those of row 2k+1 to slices 2 and 3.
  logic [3:0][127:0] unzip_first;
  logic [3:0][127:0] unzip_second;

  assign unzip_first[0] = {hold_a[1][63:0], hold_a[0][63:0]};
  assign unzip_first[1] = {hold_a[3][63:0], hold_a[2][63:0]};
  assign unzip_first[2] = {slice_data[1][63:0], slice_data[0][63:0]};
  assign unzip_first[3] = {slice_data[3][63:0], slice_data[2][63:0]};
  assign unzip_second[0] = {hold_a[1][127:64], hold_a[0][127:64]};
  assign unzip_second[1] = {hold_a[3][127:64], hold_a[2][127:64]};
  assign unzip_second[2] = {hold_b[1], hold_b[0]};
  assign unzip_second[3] = {hold_b[3], hold_b[2]};

  for (genvar d = 0; d < 4; d++) begin : g_bus
    always_comb begin
      if (sel_unzip_first_q) begin
        write_data[d] = unzip_first[d];
      end else if (sel_unzip_second_q) begin
        write_data[d] = unzip_second[d];
      end else if (sel_zip_first_q) begin
        write_data[d] = zip_first[d];
      end else if (sel_zip_second_q) begin
        write_data[d] = zip_high[d];
      end else begin
        write_data[d] = fill_data[128*d +: 128];
      end
    end
  end

  // STORE REGISTER
  for (genvar i = 0; i < 4; i++) begin : g_store
    logic         store_clk;
    logic [127:0] store_q;

    clock_gate u_store_gate (
      .clk(clk),
      .enable(cap_store_q || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_q <= slice_data[i];
    end

    assign st_data[128*i +: 128] = store_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= cap_store_q;
    end
  end

endmodule
