`timescale 1ns / 1ps

module l2_slice_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,
  input  int           latency,                // cycles from a read request to its line
  input  int           latency_spread,         // extra random cycles, answers stay in order
  input  int           send_gap_percent,
  input  logic         send_hold,              // no line sent while set
  input  int           request_stall_percent,
  input  logic         request_hold,           // l2_req_ready low while set
  input  logic         offer,                  // every input active while rst_n is low
  input  int           read_limit,             // most read requests the unit may have outstanding
  output int           lines_in_flight,
  output int           credits,
  output int           outstanding,
  output longint       credit_wait_cycles,     // cycles with a line due and no credit
  input  logic         l2_rd_credit,
  output logic         l2_rd_valid,
  output logic [511:0] l2_rd_data,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_write,
  input  logic [41:0]  l2_req_addr,
  input  logic [511:0] l2_req_wdata,
  input  logic [63:0]  l2_req_wmask
);

  import lsu_model::*;

  lsu_random random;
  lsu_random noise;
  longint due [$];
  logic [511:0] lines [$];
  lsu_access owners [$];
  lsu_access sending_owner;
  bit sending;
  bit sending_taken;  // taken at the rising edge, dropped at the falling edge
  logic [511:0] send_data;
  logic [511:0] idle_data;
  logic ready_q;
  logic last_valid;
  logic last_ready;
  logic last_write;
  logic [41:0] last_addr;
  logic [511:0] last_wdata;
  logic [63:0] last_wmask;

  initial begin
    random = new(seed ^ 64'h4C32);
    noise = new(seed ^ 64'h1D1E);
    sending = 1'b0;
    sending_taken = 1'b0;
    send_data = '0;
    idle_data = '0;
    ready_q = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_write = 1'b0;
    last_addr = '0;
    last_wdata = '0;
    last_wmask = '0;
    credits = 0;
    outstanding = 0;
    lines_in_flight = 0;
    credit_wait_cycles = 0;
    sending_owner = null;
  end

  assign l2_rd_valid = (offer && !rst_n) ? 1'b1 : sending;
  // Between lines the bus carries fresh noise each cycle, because l2_rd_data is defined only with l2_rd_valid.
  assign l2_rd_data = (offer && !rst_n) ? {16{32'hBAD0_11FE}} : (sending ? send_data : idle_data);
  assign l2_req_ready = offer ? 1'b1 : ready_q;

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    lsu_access owner;
    if (!rst_n) begin
      // The port to the unit is in reset: credits go to zero and lines in flight are dropped.
      due.delete();
      lines.delete();
      owners.delete();
      sending_taken = 1'b1;
      credits = 0;
      outstanding = 0;
      last_valid = 1'b0;
    end else begin
      // credits and delivered lines
      if (l2_rd_credit === 1'b1) begin
        credits++;
        if (credits > LINE_BUFFER_ROWS) begin
          board.error($sformatf("L2 slice holds %0d credits, more than the %0d line-buffer rows", credits,
                                LINE_BUFFER_ROWS));
        end
      end
      if (l2_rd_credit !== 1'b0 && l2_rd_credit !== 1'b1) begin
        board.error("l2_rd_credit is unknown");
      end
      if (sending) begin
        outstanding--;
        if (sending_owner != null) begin
          sending_owner.last_line_cycle = board.cycle;
        end
        sending_taken = 1'b1;
      end
      if (due.size() != 0 && due[0] <= board.cycle && credits == 0) begin
        credit_wait_cycles++;
      end

      // requests
      if (last_valid && !last_ready && (l2_req_valid !== 1'b1 || l2_req_write !== last_write ||
                                        l2_req_addr !== last_addr ||
                                        (last_write && (l2_req_wdata !== last_wdata ||
                                                        l2_req_wmask !== last_wmask)))) begin
        board.error("L2 request changed or dropped before it was taken");
      end
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        if (board.verbose) begin
          $display("cycle %0d L2 %s line %h mask %h, %0d credits, %0d outstanding", board.cycle,
                   l2_req_write ? "write" : "read", l2_req_addr, l2_req_wmask, credits, outstanding);
        end
        if (l2_req_write) begin
          board.check_write_request(l2_req_addr, l2_req_wdata, l2_req_wmask);
          board.l2_memory.write_line(l2_req_addr, l2_req_wdata, l2_req_wmask);
        end else begin
          if (outstanding >= read_limit) begin
            board.error($sformatf("read request for line %h with %0d outstanding, limit %0d", l2_req_addr,
                                  outstanding, read_limit));
          end
          owner = board.check_read_request(l2_req_addr);
          due.push_back(board.cycle + latency + random.below(latency_spread + 1));
          lines.push_back(board.l2_memory.read_line(l2_req_addr));
          owners.push_back(owner);
          outstanding++;
        end
      end
      last_valid = (l2_req_valid === 1'b1);
      last_ready = l2_req_ready;
      last_write = l2_req_write;
      last_addr = l2_req_addr;
      last_wdata = l2_req_wdata;
      last_wmask = l2_req_wmask;
    end
    lines_in_flight = due.size() + int'(sending);
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (sending_taken) begin
      sending = 1'b0;
      sending_taken = 1'b0;
    end
    ready_q <= rst_n && !request_hold && !random.percent(request_stall_percent);
    if (rst_n && !send_hold && due.size() != 0 && due[0] <= board.cycle && credits > 0 &&
        !random.percent(send_gap_percent)) begin
      void'(due.pop_front());
      send_data = lines.pop_front();
      sending_owner = owners.pop_front();
      credits--;
      sending = 1'b1;
    end
    if (!sending) begin
      idle_data = noise.next512();
    end
    lines_in_flight = due.size() + int'(sending);
  end

endmodule
