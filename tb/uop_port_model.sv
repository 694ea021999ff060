`timescale 1ns / 1ps

module uop_port_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] seed,
  input  int          issue_gap_percent,
  input  logic        issue_hold,              // no micro-op while set
  input  int          done_stall_percent,
  input  logic        done_hold,               // uop_done_ready low while set
  input  logic        offer,                   // every input active while rst_n is low
  input  logic [63:0] offer_word,
  output longint      issued,
  output logic        issue_pending,
  output longint      last_done_cycle,
  output logic        uop_issue_valid,
  input  logic        uop_issue_ready,
  output logic [63:0] uop_issue_data,
  input  logic        uop_done_valid,
  output logic        uop_done_ready,
  input  logic [63:0] uop_done_data
);

  import lsu_model::*;

  lsu_random random;
  bit presenting;
  bit presenting_taken;  // taken at the rising edge, dropped at the falling edge
  logic [63:0] word;
  logic ready_q;
  logic last_valid;
  logic last_ready;
  logic [63:0] last_data;

  initial begin
    random = new(seed ^ 64'h0F0F);
    presenting = 1'b0;
    presenting_taken = 1'b0;
    word = '0;
    ready_q = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    issued = 0;
    last_done_cycle = 0;
  end

  assign issue_pending = presenting;
  assign uop_issue_valid = (offer && !rst_n) ? 1'b1 : presenting;
  assign uop_issue_data = (offer && !rst_n) ? offer_word : word;
  assign uop_done_ready = offer ? 1'b1 : ready_q;

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    if (!rst_n) begin
      // The issuer's port is in reset: the micro-op on offer is dropped.
      presenting_taken = 1'b1;
      last_valid = 1'b0;
    end else begin
      if (presenting && uop_issue_ready === 1'b1) begin
        board.accept(word);
        issued++;
        presenting_taken = 1'b1;
      end
      if (uop_issue_ready !== 1'b0 && uop_issue_ready !== 1'b1) begin
        board.error("uop_issue_ready is unknown");
      end
      if (last_valid && !last_ready && (uop_done_valid !== 1'b1 || uop_done_data !== last_data)) begin
        board.error("completion changed or dropped before it was taken");
      end
      if (uop_done_valid === 1'b1 && uop_done_ready) begin
        board.check_done(uop_done_data);
        last_done_cycle = board.cycle;
      end
      last_valid = (uop_done_valid === 1'b1);
      last_ready = uop_done_ready;
      last_data = uop_done_data;
    end
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (presenting_taken) begin
      presenting = 1'b0;
      presenting_taken = 1'b0;
    end
    ready_q <= rst_n && !done_hold && !random.percent(done_stall_percent);
    if (rst_n && !presenting && !issue_hold && board.to_issue.size() != 0 &&
        !random.percent(issue_gap_percent)) begin
      word = board.to_issue.pop_front();
      presenting = 1'b1;
    end
  end

endmodule
