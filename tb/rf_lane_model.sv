`timescale 1ns / 1ps

module rf_lane_model (
  input  logic         clk,
  input  logic         rst_n,
  input  int           lane,
  input  logic [63:0]  seed,
  input  int           write_stall_percent,
  input  logic         write_hold,             // ready low while set
  input  int           read_gap_percent,
  input  logic         read_hold,              // no store beat while set
  input  logic         offer,                  // every input active while rst_n is low
  input  logic         rf_wr_valid,
  output logic         rf_wr_ready,
  input  logic [127:0] rf_wr_data,
  input  logic [15:0]  rf_wr_strb,
  output logic         rf_rd_valid,
  input  logic         rf_rd_ready,
  output logic [127:0] rf_rd_data
);

  import lsu_model::*;

  lsu_random random;
  bit presenting;
  bit presenting_taken;  // taken at the rising edge, dropped at the falling edge
  logic [127:0] beat_data;
  logic ready_q;
  logic last_valid;
  logic last_ready;
  logic [127:0] last_data;
  logic [15:0] last_strobe;

  initial begin
    random = new(seed ^ 64'(lane * 977 + 31));
    presenting = 1'b0;
    presenting_taken = 1'b0;
    beat_data = '0;
    ready_q = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    last_strobe = '0;
  end

  // During reset with offer set, a beat is presented on the valid input and the ready is held high.
  assign rf_rd_valid = (offer && !rst_n) ? 1'b1 : presenting;
  assign rf_rd_data = (offer && !rst_n) ? {4{32'hDEAD_0000 | 32'(lane)}} : beat_data;
  assign rf_wr_ready = offer ? 1'b1 : ready_q;

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    if (!rst_n) begin
      presenting_taken = 1'b1;
      last_valid = 1'b0;
      end else begin
      if (rf_wr_valid === 1'b1 && rf_wr_ready) begin
        board.check_writeback(lane, rf_wr_data, rf_wr_strb);
      end
      if (last_valid && !last_ready && (rf_wr_valid !== 1'b1 || rf_wr_data !== last_data ||
                                        rf_wr_strb !== last_strobe)) begin
        board.error($sformatf("lane %0d write-back beat changed or dropped before it was taken", lane));
      end
      last_valid = (rf_wr_valid === 1'b1);
      last_ready = rf_wr_ready;
      last_data = rf_wr_data;
      last_strobe = rf_wr_strb;
      if (rf_rd_valid && rf_rd_ready === 1'b1) begin
        if (!presenting) begin
          board.error($sformatf("lane %0d took a store beat that the register file did not send", lane));
        end
        presenting_taken = 1'b1;
      end
    end
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (presenting_taken) begin
      presenting = 1'b0;
      presenting_taken = 1'b0;
    end
    ready_q <= rst_n && !write_hold && !random.percent(write_stall_percent);
    if (rst_n && !presenting && !read_hold && board.has_store_beat(lane) &&
        !random.percent(read_gap_percent)) begin
      beat_data = board.take_store_beat(lane);
      presenting = 1'b1;
    end
  end

endmodule
