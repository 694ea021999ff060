// Busy and ready bits of the 64 staging rows.
module scoreboard (
  input  logic            clk,
  input  logic            rst_q_n,
  input  logic [63:0]     busy_set,
  input  logic [63:0]     busy_clear,
  input  logic [2:0][63:0] ready_set,      // one vector per owning context
  input  logic [63:0]     ready_clear,
  output logic [63:0]     busy,
  output logic [2:0][63:0] ready
);

  // A row's owner is the context whose ready vector may hold it, so owner and
  // ready are kept together as one ready bit per context.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      busy <= '0;
      ready <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
      for (int c = 0; c < lsu_pkg::CONTEXTS; c++) begin
        ready[c] <= (ready[c] & ~ready_clear) | ready_set[c];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q_n) begin
      assert ((busy & busy_set) == 64'd0);
      assert ((busy_clear & ~busy) == 64'd0);
    end
  end

endmodule
