module lane_slice (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_R buffer0 (.A(a),
    .Y(y));
 fakeregfile_64x64 macro0 ();
endmodule
