// Byte rotator for 512-bit lines, split over two register stages.
module byte_rotator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] data_in,
  input  logic [5:0]   amount,
  output logic [511:0] data_out
);

  // ROTATE BY 32, 16 AND 8 BYTES
  logic [511:0] rotate_32;
  logic [511:0] rotate_16;
  logic [511:0] rotate_8;

  assign rotate_32 = amount[5] ? {data_in[255:0], data_in[511:256]} : data_in;
  assign rotate_16 = amount[4] ? {rotate_32[127:0], rotate_32[511:128]} : rotate_32;
  assign rotate_8 = amount[3] ? {rotate_16[63:0], rotate_16[511:64]} : rotate_16;

  // STAGE REGISTER
  logic [511:0] stage_q;
  logic [2:0]   amount_q;

  for (genvar g = 0; g < 8; g++) begin : g_stage
    logic        group_clk;
    logic [63:0] group_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(load | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= rotate_8[64*g +: 64];
    end

    assign stage_q[64*g +: 64] = group_q;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      amount_q <= amount[2:0];
    end
  end

  // ROTATE BY 4, 2 AND 1 BYTES
  logic [511:0] rotate_4;
  logic [511:0] rotate_2;

  assign rotate_4 = amount_q[2] ? {stage_q[31:0], stage_q[511:32]} : stage_q;
  assign rotate_2 = amount_q[1] ? {rotate_4[15:0], rotate_4[511:16]} : rotate_4;
  assign data_out = amount_q[0] ? {rotate_2[7:0], rotate_2[511:8]} : rotate_2;

endmodule
