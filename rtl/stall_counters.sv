// Saturating, writable 32-bit stall counters on clk.
module stall_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,
  input  logic        clear,
  input  logic [5:0]  write_select,     // one bit a counter, for a whole axi_aclk cycle
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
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
  // carry never runs through all 32 bits in one cycle. The flag with an all-ones high half
  // also marks a saturated counter, which then stops.
  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;
    logic        saturated;
    logic        step;
    logic [15:0] low_written;
    logic [15:0] high_written;

    assign saturated = low_full_q & (&high_q);
    assign step = count_enable & events[c] & ~saturated;

    // BYTE-LANE WRITE
    assign low_written[7:0] = write_strobe[0] ? write_data[7:0] : low_q[7:0];
    assign low_written[15:8] = write_strobe[1] ? write_data[15:8] : low_q[15:8];
    assign high_written[7:0] = write_strobe[2] ? write_data[23:16] : high_q[7:0];
    assign high_written[15:8] = write_strobe[3] ? write_data[31:24] : high_q[15:8];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        low_q <= 16'd0;
        high_q <= 16'd0;
        low_full_q <= 1'b0;
      end else if (write_select[c]) begin
        low_q <= low_written;
        high_q <= high_written;
        low_full_q <= &low_written;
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
