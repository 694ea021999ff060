module lane_slice (clk,
    in_data,
    scan_en,
    scan_in,
    out_data,
    scan_out);
 input clk;
 input in_data;
 input scan_en;
 input scan_in;
 output out_data;
 output scan_out;

 wire clock;
 wire data;
 wire eco_held_late;
 wire eco_held_n;
 wire gated;
 wire held;
 wire spare_lane_slice_g00_low;
 wire spare_lane_slice_g01_low;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock));
 SDFHx1_ASAP7_75t_R data_q (.CLK(clock), .D(gated), .SE(scan_en), .SI(scan_in), .QN(held));
 FILLER_ASAP7_75t_R filler_0 ();
 NAND2xp5_ASAP7_75t_R gate (.A(data), .B(held), .Y(gated));
 BUFx2_ASAP7_75t_R in_buffer (.A(in_data), .Y(data));
 INVx2_ASAP7_75t_R out_inverter (.A(eco_held_late), .Y(out_data));
 BUFx2_ASAP7_75t_R scan_buffer (.A(held), .Y(scan_out));
 SDFHx1_ASAP7_75t_R spare_lane_slice_g00_dff_0 (.CLK(spare_lane_slice_g00_low), .D(spare_lane_slice_g00_low), .SE(spare_lane_slice_g00_low), .SI(spare_lane_slice_g00_low), .QN());
 INVx2_ASAP7_75t_L spare_lane_slice_g00_inv_x2 (.A(spare_lane_slice_g00_low), .Y());
 TIELOx1_ASAP7_75t_R spare_lane_slice_g00_tie (.L(spare_lane_slice_g00_low));
 TIELOx1_ASAP7_75t_R spare_lane_slice_g00_tielo ();
 SDFHx1_ASAP7_75t_R spare_lane_slice_g01_dff_0 (.CLK(clock), .D(eco_held_n), .SE(spare_lane_slice_g01_low), .SI(spare_lane_slice_g01_low), .QN(eco_held_late));
 INVx2_ASAP7_75t_L spare_lane_slice_g01_inv_x2 (.A(held), .Y(eco_held_n));
 TIELOx1_ASAP7_75t_R spare_lane_slice_g01_tie (.L(spare_lane_slice_g01_low));
 TIELOx1_ASAP7_75t_R spare_lane_slice_g01_tielo ();
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
