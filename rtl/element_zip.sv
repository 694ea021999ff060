// Interleaves two 64-bit halves element by element: element 2i from evens, 2i+1 from odds.
module element_zip (
  input  logic [63:0]  evens,
  input  logic [63:0]  odds,
  input  logic [1:0]   eew,
  output logic [127:0] zipped
);

  logic [3:0][127:0] by_width;

  for (genvar w = 0; w < 4; w++) begin : g_width
    localparam int BITS = 8 << w;
    localparam int PAIRS = 64 / BITS;
    for (genvar i = 0; i < PAIRS; i++) begin : g_pair
      assign by_width[w][BITS*2*i +: BITS] = evens[BITS*i +: BITS];
      assign by_width[w][BITS*(2*i+1) +: BITS] = odds[BITS*i +: BITS];
    end
  end

  assign zipped = by_width[eew];

endmodule
