// Sizes of the access that a micro-op word describes.
module uop_decode (
  input  logic [60:0] word,           // micro-op without its tag
  output logic        moves,          // makes L2 and register-file transfers
  output logic        store,
  output logic [1:0]  lognf,
  output logic [1:0]  eew,
  output logic [7:0]  vl,             // taken down to VLMAX
  output logic [4:0]  rows            // rows that hold bytes of the access, N
);

  localparam int VL_LSB = lsu_pkg::UOP_VL_LSB;
  localparam int LOGNF_LSB = lsu_pkg::UOP_LOGNF_LSB;
  localparam int EEW_LSB = lsu_pkg::UOP_EEW_LSB;

  logic [7:0]  vl_field;
  logic [7:0]  vlmax;
  logic [7:0]  field_bytes;          // at most 128
  logic [10:0] access_bytes;

  assign vl_field = word[VL_LSB +: 8];
  assign lognf = word[LOGNF_LSB +: 2];
  assign eew = word[EEW_LSB +: 2];
  assign store = word[lsu_pkg::UOP_STORE_BIT];
  assign moves = vl_field != 8'd0 && lognf != 2'd0;

  assign vlmax = 8'd128 >> eew;
  assign vl = (vl_field > vlmax) ? vlmax : vl_field;
  assign field_bytes = vl << eew;
  assign access_bytes = 11'(field_bytes) << lognf;
  assign rows = 5'((access_bytes + 11'd63) >> 6);

endmodule
