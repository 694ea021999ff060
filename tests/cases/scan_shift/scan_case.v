module scan_case (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire a0;
 wire a1;
 wire a1_inverted;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire c0;
 wire c1;
 wire low;
 wire gated_clk;
 wire scan_in0_buffered;

 BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]),
    .Y(scan_in0_buffered));
 SDFHx1_ASAP7_75t_R a_q0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in0_buffered),
    .QN(a0));
 INVx1_ASAP7_75t_R inverter0 (.A(a0),
    .Y(a1_inverted));
 SDFHx1_ASAP7_75t_L a_q1 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(a1_inverted),
    .QN(a1));
 SDFHx1_ASAP7_75t_SL a_q2 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R b_q0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 SDFHx1_ASAP7_75t_R b_q1 (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(b0),
    .QN(b1));
 SDFHx1_ASAP7_75t_R b_q2 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(b1),
    .QN(b2));

 SDFHx1_ASAP7_75t_R c_q0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c0));
 SDFHx1_ASAP7_75t_R c_q1 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(low),
    .QN(c1));

 assign scan_out[0] = a2;
 assign scan_out[1] = b2;
 assign scan_out[2] = c1;
endmodule
