module memory_port (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_R buffer0 (.A(a),
    .Y(y));
endmodule
