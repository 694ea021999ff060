// Splits one 128-bit row of a slice into its even and odd elements.
module lane_unzip (
  input  logic [127:0] row,
  input  logic [1:0]   eew,
  output logic [127:0] split    // {odds, evens}
);

  logic [3:0][63:0] evens;
  logic [3:0][63:0] odds;

  // ONE SPLIT PER ELEMENT WIDTH
  for (genvar w = 0; w < 4; w++) begin : g_width
    localparam int BITS = 8 << w;
    localparam int PAIRS = 64 / BITS;
    for (genvar i = 0; i < PAIRS; i++) begin : g_pair
      assign evens[w][BITS*i +: BITS] = row[BITS*2*i +: BITS];
      assign odds[w][BITS*i +: BITS] = row[BITS*(2*i+1) +: BITS];
    end
  end

  assign split = {odds[eew], evens[eew]};

endmodule
