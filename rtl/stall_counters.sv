// Wrapping 32-bit stall counters on clk.
module stall_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,
  input  logic        clear,
  input  logic        event_issue,
  input  logic        event_done,
  input  logic        event_l2_req,
  input  logic        event_fill,
  input  logic        event_rf_wr,
  input  logic        event_rf_rd,
  output logic [31:0] count_issue,
  output logic [31:0] count_done,
  output logic [31:0] count_l2_req,
  output logic [31:0] count_fill,
  output logic [31:0] count_rf_wr,
  output logic [31:0] count_rf_rd
);

  logic [5:0]  events;
  logic [31:0] counts [6];

  assign events = {event_rf_rd, event_rf_wr, event_fill, event_l2_req, event_done, event_issue};

  // SPLIT COUNTERS
  // Each counter is two 16-bit halves. A flag registered with the low half says that it
  // is all ones, so the high half steps in the same cycle as the low half wraps and the
  // carry never runs through all 32 bits in one cycle.
  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;
    logic        step;

    assign step = count_enable & events[c];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        low_q <= 16'd0;
        high_q <= 16'd0;
        low_full_q <= 1'b0;
      end else if (step) begin
        low_q <= low_q + 16'd1;
        low_full_q <= (low_q == 16'hfffe);
        if (low_full_q) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign counts[c] = {high_q, low_q};
  end

  assign count_issue = counts[0];
  assign count_done = counts[1];
  assign count_l2_req = counts[2];
  assign count_fill = counts[3];
  assign count_rf_wr = counts[4];
  assign count_rf_rd = counts[5];

endmodule
